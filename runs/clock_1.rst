Clock trees for release 1.2
===========================

The block has two clock trees of its own. The top's ``clk`` tree is a
hand-placed trunk (feed, hub, one chain to each tile's ``clk`` pin and one
branch to each spine group and the output stage) with the builder's trees
(``clkbuf_*``) below the branches' taps, and ``apb_pclk`` has a feed of its
own beside it. Every tile carries its own tree from its ``clk`` pin. This
record holds the trees of release 1.1, as the baseline against which release
1.2's are measured with the same command.

Baseline: release 1.1
---------------------

Every table below was made by one command on release 1.1's release
layouts, the build of the release run on a clean checkout of 763e315, with
the scripts of this commit::

    make clock-record BUILD=<release 1.1 build> CLOCK_RECORD_OUT=<folder>

It ran in 71 s with 4 threads and ended with a PASS line from each script.
``BUILD`` defaults to ``build``. Arrivals are late at SS and early at FF, as
setup and hold read them, in ps from the clock port, in the ``func`` mode,
with the 5% derate of the constraints.

On a build without the top's ``mlse_top.spef`` the same command stopped at
its first script with ``FAIL clock_record_top: missing
.../mlse_top/mlse_top.spef`` and exit status 2.

Top: trunk by branch
~~~~~~~~~~~~~~~~~~~~

``scripts/clock_record_top.tcl`` reads the routed ``7_eco.odb`` with
``mlse_top.spef`` and each tile by its Liberty view of the corner, one
corner a session. It walks the tree from both clock ports and stops with a
FAIL line unless each ``clock_*`` cell falls into exactly one branch. Wire
is the routed length of the branch's nets in the database, by layer (layers
under 1 um of pin access left out). The end is the tile's ``clk`` pin for a
chain, the hub's input for the feed, and the mean over the branch's
registers for the others. The tap is the arrival at the pins below the
branch's last trunk net.

.. list-table::
   :header-rows: 1
   :widths: 16 9 7 9 27 8 8 8 8

   * - branch
     - repeaters
     - pads
     - wire (um)
     - layers (um)
     - tap SS
     - end SS
     - tap FF
     - end FF
   * - feed
     - 3
     - 0
     - 184.1
     - M6 166, M4 17
     - 
     - 96.5
     - 
     - 53.4
   * - hub
     - 1
     - 0
     - 230.6
     - M6 105, M7 83, M4 27, M5 14
     - 
     - 137.8
     - 
     - 72.7
   * - ``u_tile_0``
     - 7
     - 7
     - 64.9
     - M5 40, M4 13, M2 5, M3 4, M6 3
     - 
     - 420.7
     - 
     - 216.9
   * - ``u_tile_1`` to ``_14``
     - 7 each
     - 1 to 7
     - 52.7 to 285.0
     - mostly M5 to M7
     - 
     - 412.9 to 419.6
     - 
     - 212.0 to 219.6
   * - ``u_tile_15``
     - 7
     - 0
     - 340.3
     - M6 170, M7 140, M5 21, M4 9
     - 
     - 414.7
     - 
     - 216.3
   * - vertical
     - 4
     - 9
     - 221.6
     - M7 152, M6 52, M2 7, M5 6, M4 4
     - 487.0
     - 602.6
     - 253.3
     - 314.9
   * - corner
     - 1
     - 17
     - 15.9
     - M2 14, M3 2
     - 504.2
     - 602.4
     - 256.1
     - 304.5
   * - horizontal
     - 3
     - 15
     - 95.7
     - M6 53, M4 19, M2 13, M5 4, M3 4, M7 3
     - 508.8
     - 602.2
     - 261.1
     - 307.6
   * - adaptation
     - 3
     - 13
     - 116.1
     - M7 98, M2 10, M5 3, M6 2, M4 2
     - 493.1
     - 600.9
     - 255.3
     - 308.3
   * - spine
     - 3
     - 15
     - 91.1
     - M6 39, M7 34, M2 11, M5 4, M4 2
     - 517.4
     - 600.5
     - 263.6
     - 304.9
   * - output
     - 3
     - 15
     - 155.8
     - M7 104, M6 33, M5 8, M2 6, M3 3
     - 546.3
     - 601.4
     - 284.9
     - 312.7
   * - ``apb_pclk``
     - 3
     - 0
     - 235.6
     - M6 209, M7 22, M5 4
     - 107.8
     - 209.8
     - 61.8
     - 113.8
   * - total
     - 136
     - 142
     - 4,291.6
     - 
     - 
     - 
     - 
     - 

The 16 chains are listed by tile in ``trunk.SS.tsv`` and ``trunk.FF.tsv``
of the output folder. The tile pins sit within 7.8 ps of each other at SS
(412.9 to 420.7 ps) and 7.6 ps at FF. Of the 562 ps that the top's ``clk``
registers see at SS, the feed and hub take 138 ps, a chain takes about 280
ps to the tile pins, and the spine's branches reach their taps at 487 to 546
ps with their pads and leave about 55 to 115 ps to the builder's trees. The
pads are the balancing cost: 142 of the 278 trunk cells are pads, 84 of
them in the spine's and output's branches, which wait one tile insertion
(187 ps) longer than the tile pins. The chain to the nearest tiles
(``u_tile_0`` and ``u_tile_6``, 53 to 65 um) carries seven pads where the
farthest (``u_tile_15``, 340 um) carries none.

Top: trees below the taps
~~~~~~~~~~~~~~~~~~~~~~~~~

Same script and sessions. Levels count ``clkbuf_*`` buffers from the tap.

.. list-table::
   :header-rows: 1
   :widths: 16 10 8 10 28 10 18 18

   * - branch
     - buffers
     - levels
     - wire (um)
     - layers (um)
     - registers
     - SS mean (min to max)
     - FF mean (min to max)
   * - vertical
     - 26
     - 3
     - 800.7
     - M7 309, M3 238, M2 114, M6 50, M5 48, M4 42
     - 400
     - 602.6 (597.4 to 606.9)
     - 314.9 (311.2 to 319.0)
   * - corner
     - 29
     - 3
     - 974.7
     - M3 337, M2 253, M4 177, M6 78, M5 76, M7 53
     - 808
     - 602.4 (596.3 to 608.9)
     - 304.5 (301.9 to 308.2)
   * - horizontal
     - 23
     - 3
     - 601.3
     - M2 180, M3 169, M6 138, M4 85, M7 19, M5 10
     - 400
     - 602.2 (600.0 to 605.8)
     - 307.6 (304.8 to 310.6)
   * - adaptation
     - 34
     - 3
     - 1,809.8
     - M3 642, M2 352, M4 332, M6 189, M7 173, M5 122
     - 803
     - 600.9 (591.2 to 609.4)
     - 308.3 (304.9 to 310.8)
   * - spine
     - 21
     - 3
     - 493.4
     - M3 167, M4 126, M2 87, M5 53, M6 42, M7 18
     - 311
     - 600.5 (597.1 to 603.0)
     - 304.9 (303.0 to 306.5)
   * - output
     - 7
     - 2
     - 154.0
     - M2 72, M3 49, M5 15, M4 9, M7 7, M6 2
     - 145
     - 601.4 (600.4 to 602.3)
     - 312.7 (311.9 to 313.3)
   * - ``apb_pclk``
     - 23
     - 3
     - 648.5
     - M3 195, M6 135, M2 119, M4 91, M7 57, M5 51
     - 343
     - 209.8 (202.6 to 217.1)
     - 113.8 (109.3 to 118.5)

All six ``clk`` branches end within 2.1 ps of each other in mean at SS
(600.5 to 602.6 ps), and their registers spread over 18 ps at most
(adaptation). Note that the builder's trees run more than half their wire on
M2 and M3, below the clock layers M4 to M7 that the flow's routing settings
name for the clock; the trunk keeps to M4 to M7 apart from its pin access.

Tile tree
~~~~~~~~~

``scripts/clock_record_tile.tcl`` reads ``mlse_tile`` ``6_final.odb`` with
``6_final.spef``, one corner a session. The root is ``clkbuf_0_clk``
(BUFx12f) and the tree has 7 levels of buffers and clock gates. Port
registers are those behind the ``smp_*``, ``lvl_*``, ``cfg_*``, ``llr_*``
and ``adp_*`` pins (``rst`` and the scan pins reach nearly every flop).

.. list-table::
   :header-rows: 1
   :widths: 8 10 10 30 12 15 15

   * - level
     - buffers
     - ICGx2
     - masters
     - wire (um)
     - input SS (mean)
     - input FF (mean)
   * - 1
     - 1
     - 0
     - BUFx12f
     - 33.2
     - 6.0
     - 2.5
   * - 2
     - 1
     - 0
     - BUFx12f
     - 64.1
     - 31.2
     - 15.8
   * - 3
     - 3
     - 0
     - BUFx12f 3
     - 189.1
     - 58.7
     - 30.5
   * - 4
     - 18
     - 0
     - BUFx12f 14, BUFx6f 4
     - 320.1
     - 90.9
     - 47.2
   * - 5
     - 28
     - 48
     - BUFx12f 9, BUFx6f 18, BUFx4 1
     - 739.6
     - 120.0
     - 61.8
   * - 6
     - 139
     - 96
     - BUFx12f 56, BUFx6f 83
     - 4,991.3
     - 152.5
     - 77.8
   * - 7
     - 293
     - 0
     - BUFx12f 101, BUFx6f 192
     - 7,855.3
     - 172.2
     - 86.8

The 144 clock gates sit at the leaves of the ungated tree, each driven by a
``clkbuf_leaf_*`` buffer, and each drives a small tree of its own:

==========================================  =====  =====  =========  ======  ======
gates                                       level  count  registers  CLK SS  CLK FF
==========================================  =====  =====  =========  ======  ======
``u_capture.g_octet[*].u_gate.u_cell``      5      32     56 each    116.8   59.1
``u_alpha_store.g_entry[*].u_gate.u_cell``  5      16     48 each    122.0   63.6
``u_llr_store.g_entry[*].u_gate.u_cell``    6      96     12 each    153.1   78.3
==========================================  =====  =====  =========  ======  ======

==============  =====  ======  ======================  ====================
registers       count  levels  SS mean (min to max)    FF mean (min to max)
==============  =====  ======  ======================  ====================
port registers  434    6       193.4 (188.1 to 198.0)  96.8 (93.0 to 99.6)
internal        5,479  6, 7    197.6 (188.2 to 206.2)  99.2 (92.8 to 104.5)
==============  =====  ======  ======================  ====================

The port registers hang at level 6 of the ungated tree and are clocked
4.2 ps (SS) and 2.4 ps (FF) ahead of the internal ones on average. The 3,712
gated registers sit one or two levels below their gates. The wire doubles
from each level to the next below level 4, and more than half of it is in the
last level.

Flat clock paths
~~~~~~~~~~~~~~~~

``scripts/clock_record_flat.tcl`` loads the block flat as the flat timing
check does (``scripts/flat_timing_load.tcl``: both netlists, the tile's
sign-off parasitics read once for each placement with ``read_spef -path``,
the top's sign-off parasitics of the same corner) and takes the worst 100
setup paths at SS and the worst 100 hold paths at FF, one per endpoint. For
each it finds the last pin that the launch and capture clock paths share.
The derate's share is measured by timing the same pins again with the
derate set to 1.0. The credit is the timer's clock reconvergence pessimism
removal. It includes the derate on the common part and the timer's own
early and late spread at that pin, which is there without the derate as
well. What OCV took after pessimism removal is therefore the derate on the
uncommon parts (OCV column).

=====================  ======================  ======================
figure (ps)            setup, SS               hold, FF
=====================  ======================  ======================
slack                  46.0 (38.6 to 48.2)     10.7 (10.4 to 11.1)
launch clock arrival   603.8 (597.8 to 611.1)  310.0 (305.0 to 315.8)
capture clock arrival  520.6 (514.7 to 528.2)  357.8 (349.6 to 364.3)
common part            488.1 (137.8 to 610.1)  274.0 (254.5 to 295.0)
uncommon, launch       115.7 (0.4 to 469.4)    36.1 (18.5 to 51.5)
uncommon, capture      95.4 (1.5 to 402.0)     45.5 (27.6 to 65.9)
credit                 62.8 (17.9 to 83.6)     38.4 (34.5 to 42.6)
derate on whole paths  56.2 (55.7 to 56.9)     33.4 (32.7 to 33.9)
derate in the credit   45.6 (12.9 to 56.8)     29.3 (27.2 to 31.6)
OCV after the credit   10.5 (0.1 to 43.5)      4.1 (2.3 to 5.8)
=====================  ======================  ======================

Figures are mean (min to max). Capture arrivals are early at SS and late at
FF. Worst 10 setup paths at SS:

====  =====  =================================================  =================================  ======  ======  ======  ====
rank  slack  launch to capture                                  common pin                         common  credit  derate  OCV
====  =====  =================================================  =================================  ======  ======  ======  ====
1     38.6   ``u_adapt.kernel[1]`` to ``root[45]``              ``clock_hub/Y``                    137.8   17.9    56.3    43.4
2     40.9   ``u_adapt.kernel[1]`` to ``root[23]``              ``clock_hub/Y``                    137.8   17.9    56.3    43.4
3     42.0   ``u_adapt.kernel[1]`` to ``root[50]``              ``clock_hub/Y``                    137.8   17.9    56.3    43.4
4     42.8   ``u_adapt.kernel[24]`` to ``root[54]``             ``clock_hub/Y``                    137.8   17.9    56.3    43.4
5     43.5   ``u_adapt.kernel[1]`` to ``root[51]``              ``clock_hub/Y``                    137.8   17.9    56.3    43.4
6     43.8   ``u_adapt.kernel[1]`` to ``root[48]``              ``clock_hub/Y``                    137.8   17.9    56.3    43.4
7     44.9   ``u_tile_2`` ``back_levels[56]`` to ``gamma[95]``  ``u_tile_2/clkbuf_2_0__f_clk/Y``   496.1   63.0    55.9    9.5
8     44.9   the same in ``u_tile_12``                          ``u_tile_12/clkbuf_2_0__f_clk/Y``  495.1   63.6    55.8    9.5
9     44.9   the same in ``u_tile_14``                          ``u_tile_14/clkbuf_2_0__f_clk/Y``  494.8   62.9    55.8    9.5
10    44.9   the same in ``u_tile_9``                           ``u_tile_9/clkbuf_2_0__f_clk/Y``   499.4   62.1    56.3    9.5
====  =====  =================================================  =================================  ======  ======  ======  ====

``root[*]`` stands for ``u_dist.u_root.root[*]``, and the tile paths run
from ``u_ctrl.back_levels[56]`` to ``u_backward_bm.gamma[95]``. The 10
worst hold paths at FF are one path in each of ten tiles, from
``u_llr_store.llr_data[0]`` to the scan input of ``llr_data[55]``, all at
10.4 ps, with the common part ending at ``clkbuf_3_3__f_clk/Y`` inside the
tile (271.7 to 278.1 ps), a credit of 37.2 to 38.3 ps, derate 32.8 to 33.4
ps and 3.7 ps of OCV each. The full lists are ``flat/paths.setup.tsv`` and
``flat/paths.hold.tsv`` of the output folder.

Of the worst 100 setup paths, 92 stay inside a tile and share 81% of their
clock (488 of 604 ps on average), so OCV takes about 10 ps from them. The
other 8, from the adaptation unit to the root stage, share only the feed
and the hub (138 ps) and lose 43 ps to OCV, four times as much, which makes
them the worst paths of the block. Every worst hold path stays inside a
tile and shares 88% of its clock.

Top cells and hold buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/cell_makeup.tcl`` (run by the same target in OpenROAD) needed no
change for release 1.1's names and ended ``PASS cell_makeup: every component
of 3_place, 4_cts, 5_route, 7_eco is in exactly one class``. The top's own
cells are 36,937 in ``7_eco``, 5,472.2 um2:

=================================  =============  =============  =======  =====  ==========
class                              3_place        4_cts          5_route  7_eco  area (um2)
=================================  =============  =============  =======  =====  ==========
synthesized registers              3,210          3,210          3,210    3,210  1,192.3
synthesized logic                  6,811          6,811          6,656    6,656  603.5
port buffers ``input*``            184            184            184      184    15.2
port buffers ``output*``           153            153            153      153    12.6
tie cells                          2              2              2        2      0.1
clock trunk ``clock_*``            0              240            240      278    35.2
clock tree ``clkbuf_*``            0              163            163      163    27.8
hold repair ``hold*``              0              1,325          2,708    3,412  277.2
setup repair ``rebuffer*``         8,586          8,620          8,614    8,614  1,447.3
setup repair ``remap*``            1,676          1,676          2,069    2,069  210.7
slew repair ``load_slew*``         5,017          4,999          4,999    4,999  818.3
wire repair ``max_length*``        610            610            610      610    63.6
tile pin repeaters                 6,578          6,578          6,578    6,578  767.4
slew repeaters ``slew_repeater*``  0              0              0        9      1.0
top's cells                        32,827 34,571  36,186 36,937  5,472.2
=================================  =============  =============  =======  =====  ==========

Hold repair names its buffers ``hold<number>`` in every stage, and the
stage that added one is the first of the ``4_cts``, ``5_route`` and
``7_eco`` DEFs that holds its name (1,325, 1,383 and 704, as the stages'
logs count them). ``scripts/clock_record_hold.tcl`` traces each hold
buffer's output forward to its endpoints and its input back to its start
points, with the tiles by their SS view. A buffer whose endpoints are all
scan inputs (a flop's ``SI``, a tile's ``scan_in`` or ``scan_out``) is a
scan link. Otherwise a start or end in the ``apb_pclk`` domain or at an APB
port makes it APB, an end at a tile input makes it top to tile, a start at
a tile output tile to top, a port at either end ports, and the rest lie
inside the spine. 25 buffers that reach both scan and functional endpoints
are classed by the functional ones.

================  =====  =======  =====  =====
path class        4_cts  5_route  7_eco  total
================  =====  =======  =====  =====
scan links        95     115      252    462
top to tile       0      0        0      0
tile to top       26     566      44     636
inside the spine  179    700      93     972
APB               0      1        3      4
ports             1,025  1        312    1,338
total             1,325  1,383    704    3,412
================  =====  =======  =====  =====

The ports' minimum delays ask for the most hold buffers (1,338, nearly all
in the clock and ECO stages), then the paths inside the spine (972) and the
paths from the tiles into the spine (636, most of them added after
routing). No path into a tile needed one, because the tiles' port
registers are clocked one tile insertion after the tile pins, as late as
the spine's registers. The 462 scan links are the shift paths that hold
repair sees with ``scan_en`` left free.

Clock power
~~~~~~~~~~~

``scripts/clock_power.py`` sums the sign-off's own per-instance power at TT
on the workload (``signoff/mlse_top/power/instances.tsv`` and
``signoff/mlse_tile/power/instances.tsv`` of the build, internal, switching
and leakage). The top's tree is every instance named ``clock_*`` (repeaters
and pads) or ``clkbuf_*``, and every ICG cell (none in the top). A tile's
tree is its 483 ``clkbuf_*`` buffers and 144 ICGx2 gates. The registers'
clock pins are not counted, though the switching of the nets that reach
them is.

=====================  ======  ==========
clock network          cells   power (mW)
=====================  ======  ==========
top trunk repeaters    136     0.986
top trunk pads         142     0.302
top ``clkbuf_*``       163     1.800
top, total             441     3.088
one tile ``clkbuf_*``  483     1.696
one tile, ICGx2        144     0.067
one tile, total        627     1.762
16 tiles               10,032  28.20
=====================  ======  ==========

The block draws 226.7 mW (24.76 mW in the top's own cells and 12.62 mW in
each tile, the sum that the script checks), so the clock networks take
31.3 mW, 13.8%. The top's tree is 12.5% of the top's own power, and a tile's
14.0% of the tile's.

Not measured
~~~~~~~~~~~~

The arrivals at the top's branches were read with ``mlse_top.spef`` and the
tiles' Liberty views, not with the sign-off's own top parasitics, which the
flat table reads. No shift-mode path was examined, and the data paths'
share of the derate is not in the flat table. The registers' clock-pin
power is left out of the clock power.

Floor
-----

This section is measured separately.
