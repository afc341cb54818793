Clock trees for release 1.2
===========================

The block has two clock trees of its own. The top's ``clk`` tree is a
hand-placed trunk (feed, hub, one branch to each tile's ``clk`` pin and one
to each spine group and the output stage) with the builder's trees
(``clkbuf_*``) below the branches' taps, and ``apb_pclk`` has a feed of its
own beside it. Every tile carries its own tree from its ``clk`` pin. This
record holds the trees of release 1.1 as the baseline, the floor that the
outline allows, the attempts that led to release 1.2's trees and those
trees, measured with the same command.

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

The least insertion that the outline allows is the longest route from the
``clk`` pin to a tile's ``clk`` pin through the channels, at the best stage
delay of the kit's clock buffers, plus the least insertion that the tile's
floorplan allows for its registers.

The longest route runs from the pin on the left edge (0.0, 185.7 um) along
the channel between the second and third tile rows and the horizontal arm
to the channel beside ``u_tile_15`` (x = 371.1 um), and down it to the pin
(376.1, 46.8 um): 371.1 + 139.0 + 5.0 = 515.1 um. The hub's position at the
spine's inner corner lies on that route, so the tree's root costs no wire.

``scripts/clock_stage_delay.tcl`` times four repeaters in a row at each
spacing on the placed top, at SS, with the wires priced on the trunk's
layers (placement estimate), and takes the middle stage:

==============  =====  =====  =====  =====  =====  =====
ps per um       40     60     80     100    120    140
==============  =====  =====  =====  =====  =====  =====
BUFx8, LVT      1.088  0.814  0.683  0.612  0.567  0.535
BUFx12f, LVT    0.769  0.580  0.492  0.447  0.424  0.409
BUFx16f, LVT    0.849  0.626  0.522  0.468  0.440  0.425
BUFx24, LVT     1.006  0.736  0.609  0.539  0.526  0.535
BUFx12f, SLVT   0.673  0.509  0.432  0.392  0.368  0.355
BUFx16f, SLVT   0.807  0.593  0.489  0.431  0.398  0.378
BUFx24, SLVT    1.022  0.736  0.596  0.516  0.465  0.434
==============  =====  =====  =====  =====  =====  =====

The best is the SLVT BUFx12f at 140 um, 0.355 ps/um with 67 ps of slew, so
the route costs 515.1 x 0.355 = 183 ps. The port's edge reaches the first
repeater 7 ps after the pin, and a last repeater beside the tile's pin, which
the tile's root needs for a sharp edge, takes about 30 ps, so the top's part
of the floor is about 220 ps at SS.

The tile's 5,913 registers need 223 leaf cells at a fanout of 28 (19 below
a gate), more than one cell can drive, so the least tree is a root, one
level of region buffers or gates and the leaves. With the stage delays
measured in the tile's tree at SS (the pin's wire 13 ps, root 33 ps, region
30 ps, leaf 26 ps), that is about 102 ps. The floor for the tiles' port
registers, and so for the top's, which are padded to them, is about
322 ps at SS. Release 1.1 stood at 562 ps, 240 ps above it.

Attempts
--------

Each attempt was judged on the flow's own figures (placement estimate at
the tree stage, the router's extraction at 5_route, sign-off's extraction
in the ECO) and built through the ECO unless it was stopped. Arrivals are
late at SS, hold cells are the top's ``hold<N>`` cells.

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - run
     - change and reason
     - result
   * - A
     - Tile pins on branches of equal wire: a repeater beside the hub, three
       wires of 109 um (hub to farthest pin over three), a repeater at the
       pin; groups on branches of the same shape. The ECO's pad balance of
       release 1.1 (pads after the branch's last repeater).
     - Tile pins 302 to 305 ps at the tree stage (367 to 373 in release
       1.1), but 300 to 328 ps once routed: the router led some branch
       wires 15 to 39 um round the spine. In the ECO one pad on
       ``u_tile_0``'s branch was legalized far off and was worth 70 ps, and
       the balance swung it. Without the repeater at the pin its slew was
       119 ps; the feed's last repeater as the hub, 90 um from the
       branches, made the pins 22 ps later. Stopped.
   * - B
     - A, with the kit's delay cells for hold repair (as in the tile) and
       the ECO's pads ahead of the last repeater.
     - 2,827 hold cells (ports 1,023, tile to top 688, spine 667, scan
       444). The ECO's aim rose with every round.
   * - C
     - B, trunk nets kept to M6 and M7, the ECO balance by sizing only, and
       the tile's new tree (LVT, flat insertion taken as 133 ps).
     - Fewer detours (tile pins 290 to 322 ps routed). Setup +8.6 ps at
       7_eco: the worst paths, adaptation to root, cross two group
       branches that share only the hub, and sizing had cut long-wire
       repeaters to BUFx4f (72 ps stages). Hold cells 2,020.
   * - D, E
     - One shared spine trunk with the shared pads and two-wire group
       branches; long-wire repeaters kept at BUFx8 or larger; a balance
       after global routing with pads ahead of the last repeater.
     - Setup +41.3 ps at the tree stage. Pads at the tile pins were
       legalized 140 um away (the channels there are full of the pins'
       repeaters), with tile pins at 320 to 492 ps (D). With the pads
       beside the hub (E): setup +21.2 ps, 1,254 hold cells, port
       registers at 485.0 ps.
   * - F
     - E with SLVT trunk repeaters, SLVT clock gates in the tile, the
       tile's insertion measured flat (123.7 ps), and the ECO's setup
       repair at 45 ps in hand (+21.2 ps left four paths of the adaptation
       group).
     - Tile pins 245 ps at the tree stage (288 with LVT), port registers
       433.8 ps, setup +53.1 ps, 1,201 hold cells; but the corner group
       31 ps early after the ECO, beyond what sizing reaches.
   * - G
     - The tile's hold repaired again on extracted wires after detailed
       routing (+9.75 ps at FF before).
     - Tile hold +12.1 ps at FF, setup +65.2 ps, 24,124 cells.
   * - H
     - F, G and pads beside the hub in the ECO's first round.
     - The hub's rows were full by then: two pads of ``u_tile_3`` landed
       20 um off and its pin ended 57 ps late.
   * - I
     - The ECO sizes only, in rounds until the branches lie within 4 ps.
     - Tile pins 302.9 to 305.6 ps, the spine group 7.7 ps early, setup
       +47.4 ps, hold +11.9 ps, 1,065 hold cells, port registers about
       428 ps.
   * - J, K
     - The aim taken from the tile pins alone, so that the tiles are not
       padded to a group (I gave nearly every tile branch one or two
       pads); K also kept the groups' pads.
     - Aim 10 ps lower, but the groups came out 20 ps early once routed,
       because the global routes read the groups' trees slower than
       extraction. Not kept.
   * - L
     - I with the tile's clock nets renamed (sign-off's gate-level
       simulation refused a net named like a cell).
     - Same layout as I. A first record run signed off the tile (setup
       +72.1 ps, hold +12.0 ps), but the tile drew 13.01 mW against
       release 1.1's 12.62: its clock cells took 2.15 mW against 1.76, by
       their internal power (SLVT, BUFx12f leaves, ICGx5 gates). Stopped,
       since 16 tiles would raise the block's power by about 6 mW.
   * - M
     - The tile's leaves BUFx6f and gates ICGx3 (still SLVT), judged by the
       tile's clock power at TT with default activity: 1.95 mW against
       2.40 mW for L's tile and 1.99 mW for release 1.1's. The top pads
       to 126.1 ps, L's insertion plus the tile's own +2.4 ps.
     - Tile setup +42.5 ps, hold +12.0 ps, register clock slew 33.9 ps at
       TT. Top: every tile branch got one to three pads after global
       routing, to the latest group, and the tile pins came to 318.4 to
       320.9 ps, 15 ps later than in L; port registers 447.0 ps on the
       flow's extraction, setup +47.4 ps, hold +11.7 ps, 1,149 hold
       cells. Record run (``make signoff SIGNOFF_FLAGS=--record`` on
       37f1cd2): SIGNOFF PASS at both levels (tile setup +51.7 ps, hold
       +11.6 ps, 12.62 mW; top setup +47.5 ps, hold +11.7 ps, block
       224.5 mW, port registers at 415.9 ps by sign-off), but boundary
       skew failed at FF (-32.5 ps against 30; +14.3 ps at SS), flat hold
       at FF was +0.8 ps at the LLR outputs, and the tile views check
       failed on each tile's ``scan_in[0]`` (view 18.5 ps below flat for
       hold at FF). Against the top's registers, the tiles' port registers
       came about 15 ps later at FF than at SS: the tiles' trees are SLVT,
       the top's pads and trees below the taps were LVT. On run O's top, the
       same tile's views check passed (largest difference +7.5 ps at
       ``scan_in[0]``), so the scan link into each tile, not the view, had
       moved.
   * - N
     - Every cell of the top's clk tree SLVT too (pads, trees below the taps).
     - Boundary skew -14.0 ps at SS, -28.7 ps at FF; flat hold +2.3 ps at
       FF. The groups came out 6 to 18 ps early at SS after the ECO.
   * - O
     - The groups aim 8 ps after the tiles' port registers at SS.
     - Boundary skew +24.6 ps at SS and -21.6 ps at FF, flat setup
       +51.2 ps and hold +6.7 ps at FF (at the LLR outputs, against a tile
       register that the flat session takes as the mean arrival), flow
       setup +67.8 ps and hold +12.0 ps, 1,095 hold cells, port registers
       at 432.3 ps SS on the flow's extraction. The layout of release 1.2.

The tile's tree was tried at its clock stage (4_cts, placement
estimate) and the best taken through routing. Arrivals are the mean at all
registers and at the port registers, late at SS, tile alone:

=====  ============================================  ===============  =====  =========  ==========
trial  change                                        SS all / port    skew   TT slew    hold cells
=====  ============================================  ===============  =====  =========  ==========
a0     release 1.1's settings                        189.4 / 185.5    16.5   29.9       2,777
b3     the builder with SLVT buffers                 166.7 / 167.2    6.6    26.3       2,412
c4     b3, slew aim 45 ps, clusters of 30 um         166.7 / 164.0    12.2   30.9       2,541
h1     tree laid out by hand, root drives all        176.0 / 169.1    53.5   47.1       3,480
h5     h1 with trunks and ICGx4                      144.4 / 133.6    37.5   46.3       2,486
h14    separate trunks for the large gates           140.2 / 132.1    31.8   46.3       2,298
h17    gated leaves of 19 registers                  141.7 / 132.1    32.4   28.4       2,460
h20    root at the register centroid                 156.6 / 149.4    32.2   28.4       2,433
h23    root halfway to the centroid, ICGx5           142.5 / 133.3    30.6   26.8       2,428
=====  ============================================  ===============  =====  =========  ==========

The builder's own tree stood six to eight levels deep whatever its
settings (slew, cluster size and diameter, distances, skew limit), so the
tree is laid out by hand and taken over as it stands. h23, with SLVT gates,
is the tree of runs F to L; run M took BUFx6f leaves and ICGx3 gates for
power.

Release 1.2
-----------

The trees of run O, as the release run rebuilt them, measured with
``make clock-record`` on the record build (tile of 37f1cd2, top of
05dbbe9). Sign-off's own mean arrival at the top's port registers is
403.8 ps at SS (release 1.1: 562 ps), 315.3 ps at TT and 267.6 ps at FF.

==============================================  ==============  ==============
figure (ps, flow extraction)                    release 1.1     release 1.2
==============================================  ==============  ==============
tile clk pins, SS                               412.9 to 420.7  289.2 to 299.8
top's port registers, SS / FF                   601.3 / 308.7   432.3 / 249.4
tile's port registers after the pin, SS / FF    193.4 / 96.8    139.2 / 76.1
tile's internal registers, SS / FF              197.6 / 99.2    143.9 / 76.6
tile's port registers flat, SS                  187.1           125.6
==============================================  ==============  ==============

The top's trunk has 89 repeaters and 33 pads (release 1.1: 136 and 142)
over 7,166 um of wire, and 136 buffers below the taps (163). Each tile
branch has four repeaters and up to two pads, the spine trunk two
repeaters and three shared pads, each group three repeaters and one to
four pads of its own. The tile's tree has 252 buffers and 144 ICGx3 gates
in four levels (483 buffers and 144 ICGx2 in six or seven).

The top's hold cells, by the path class that asked for them:

=================  ===========  ===========
path class         release 1.1  release 1.2
=================  ===========  ===========
ports              1,338        604
inside the spine   972          77
tile to top        636          140
scan links         462          270
APB                4            4
top to tile        0            0
total              3,412        1,095
=================  ===========  ===========

Of the 1,095, 1,093 are the kit's delay cells (771 HB1xp67). Two causes
share the drop and were not separated: the delay cells, which hold repair
may now use as in the tile (run B, on the first new tree, still had 2,827
cells with them), and the shorter uncommon clock, above all inside the
spine, whose groups now share one trunk and its pads.

The worst 100 setup paths at SS, flat, are all inside the tiles now, with
5.0 ps taken by OCV after pessimism removal on average and 5.9 ps on the
worst (release 1.1: 10.5 ps on average and 43.4 ps on the worst, from the
adaptation group to the root stage). Clock network power at TT on the
workload is 3.39 mW in the top and 1.75 mW in each tile (release 1.1: 3.09
and 1.76), 31.4 mW in all; the block draws 224.5 mW (226.7).

What limits the result against the floor
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port registers stand at 404 ps by sign-off, about 80 ps above the
floor of about 322 ps. Along the latest tile branch on the flow's
extraction, the difference goes to:

- the hub, which drives the first repeaters of 22 branches: 33 ps for its
  stage, where a repeater in a chain takes about 25 ps;
- the first repeater of each branch, which stands beside the hub only to
  separate the branches: about 25 ps;
- the pads that the balance after global routing gives nearly every tile
  branch (one or two at the hub, 20 to 50 ps), because the global routes
  read the groups' trees about 20 ps slower than extraction and the tiles
  are padded to the groups there; aimed at the tiles alone, the groups came
  out 20 ps early (runs J and K);
- the tile's fourth level (trunks), about 30 ps, kept because a root that
  drove the region buffers and gates itself was slower (tile trials h1 and
  h5 below);
- branch wires of 109 um rather than the 140 um optimum, and detours of up
  to 40 um, a few ps each.

The groups aim 8 ps after the tiles' port registers at SS so that boundary
skew holds at FF (+24.6 ps at SS, -21.6 ps at FF, limit 30). The flat hold
at FF is +6.7 ps at the LLR output ports, against the +10 ps aim: the flat
session takes a tile register as the mean arrival, and at FF the tiles'
port registers come later against the top's than at SS.
