Tile area recovery for release 1.1
==================================

Release 1.0.1's tile synthesized to 22,801 cells and 1,946.2 um2 of
combinational logic, and the layout took it to 28,592 placed cells in a
square of 86.67 um. The baseline (``runs/tile_area_baseline.rst``) shows
where that area went. Registers, counted as their scan twins, are 2,155.6
um2 and stay as they are. Of the logic, the sample store (``u_capture``)
takes 769 um2, most of it the three-way choice in front of each of its 1,792
stored bits and the read ports of the three recursions. The three branch
metric units take 443 um2, the LLR unit 233 um2 and the three recursions 282
um2. The
recursions set the depth: their worst paths run 15 to 23 cells at SS after
placement, with 95 to 116 ps of slack. Hold repair added 3,451 cells (271
um2), half of what the layout added.

The work was judged at synthesis (logic area and the estimated slack of
``FLOW-040``) and then at placement, as the flow builds them. Every trial
kept ``BLOCK_LEN`` = 192, the same 5,913 registers and full scan.

Mapping settings
----------------

Synthesis already trades all spare time for area under a given clock, and
its note ``FLOW-041`` calls the tile's clock loose. The settings that its
manual offers for mapping, effort, goals and trade-offs were tried on the
release 1.0.1 RTL, one at a time, with the reason that each rests on. Path
groups have no effect on its timing, so none was tried.

==============================================  =============  ==========  ======================================================
Setting                                         Logic (um2)    Estimate    Reason, and what came of it
==============================================  =============  ==========  ======================================================
release 1.0.1, ``-effort high``                 1,946.2        met, 1 ps   baseline
``-effort max``                                 1,936.4        met, 0 ps   longer search on the sized cells: 0.5% smaller
``-goal area``                                  1,954.0        met         pays less for a missed clock, but the clock is met
``-tries 4``                                    1,946.2        met         other draws of the gate order; the first stood
``-rebuild adders``, ``choices``, ``all``       1,955-2,055    met         hand-built sums and choices rebuilt: larger
``-tradeoff 3``, period held at 931 ps          2,024.9        931 ps      free period with a floor: larger
``aim`` 1.04 of the period                      1,962.7        -37 ps      aims past the clock: no gain, and a miss
units kept in place, ``-effort max``            1,837.8        met, 0 ps   no logic merged across units: 5.6% smaller
==============================================  =============  ==========  ======================================================

Keeping every unit in place (``set_keep_hierarchy -all -in_place``) was the
only setting that moved the figure, and it placed with +71.2 ps against
+65.3 ps. Its netlist, however, held 599 cells whose fan-out reaches no
register and no port. A kept unit keeps the logic in front of an input that
nothing reads inside it, such as the store's protected-window flags, which
only an assertion uses. The layout removed most of them, but a synthesized
netlist with dead logic is not acceptable, so the setting was dropped and
``-effort max`` alone stays in the synthesis script.

RTL changes
-----------

The table then showed area that no mapping setting reaches, because the RTL
asks for it. Two changes were made to the sample store, each read by a
reviewer with no part in it first (``doc/design_review.rst``, rows C1 to
C6), and a third was tried and dropped.

* Rotated write. A ring octet ``q`` takes word octet ``q - word_octet``, so
  every stored bit had a three-way choice (1,792 of them). The word is now
  rotated once by ``word_octet`` mod 3, each ring octet takes one fixed
  rotated octet, and only octets 0 and 1, which a write past the ring's end
  can reach, choose between two. With ``-effort high`` the logic fell from
  1,946.2 to 1,634.1 um2 (16.0%).
* Kept read level. The acquisition and backward reads share a first choice
  of pair. The flat build mapped it in 200.8 um2 where the unit built apart
  took 133.7 um2, so that level is now kept as a net (``keep``). With
  ``-effort max`` the logic fell to 1,557.7 um2.
* Narrower squarer (dropped). The branch metric squares a seven-bit
  magnitude although every value of 64 or more saturates. Squaring six bits
  and saturating on a flag gave 2,015.3 um2 against 1,946.2, because
  synthesis had already found the narrower range.

Both kept changes leave the function and the latency as they were.
``make capture-compare`` runs the new store against release 1.0.1's, every
ring octet and output cycle by cycle on random streams with drops and early
restarts, at ``BLOCK_LEN`` = 112, 128 and 192 (ring sizes with each
remainder mod 3). It reported 0 differences in all three, and it fails on
a wrong turn select. The tile's sign-off bench, coverage, mutants and
equivalence passed on the new netlists.

Judged at placement
-------------------

=====================================  ============  ==========  =========  ==============  ========
Tile netlist                           Logic (um2)   Cells       Core (um)  Placement WNS   SLVT
=====================================  ============  ==========  =========  ==============  ========
release 1.0.1                          1,946.2       22,801      84.51      +65.3 ps        3.1%
units in place, effort max             1,837.8       21,862      83.48      +71.2 ps        4.4%
rotated write, flat, effort high       1,686.6       21,138      82.13      +64.0 ps        3.4%
rotated write, units in place, max     1,604.6       20,504      81.00      +74.7 ps        4.7%
rotated write and kept level, max      1,557.7       19,736      80.51      +65.8 ps        3.8%
=====================================  ============  ==========  =========  ==============  ========

The core is the square that the floorplan sizes at 58% from the netlist,
flops counted as their scan twins. The last row is release 1.1's netlist.

Recovery in layout
------------------

Each repair class was traced to what asked for it on a routed tile of an
interim netlist (rotated write, units in place), with the flow of release
1.0.1.

* Hold. Of 3,423 hold buffers, 2,758 end at a scan input: the chains'
  links from ``QN`` to the next flop's ``SI``, whose setup has the whole
  shift period. The kit's delay cells (``HB1xp67`` to ``HB4xp67``), which the
  platform keeps out, now serve hold repair alone. At the tree stage the
  tile then took 2,799 hold cells in place of 3,183, and the routed
  utilization fell from 65.8% to 64.6%. Sign-off read hold +10.0 ps against
  +10.2 ps, inside the 10 ps that the tile keeps in hand, so the margin
  stayed at 12 ps.
* Setup. Release 1.1's tile has 942 ``rebuffer`` and ``remap`` cells (87.4
  um2). 874 come from the repair in the timing-driven placement and 68 from
  the repair after the tree. 370 sit in the store's logic and 209 in the LLR
  store's. The
  tile's worst paths after placement and after routing end at the branch
  metric registers, with 65 to 75 ps of slack at placement, so the repair
  had little to recover. Power recovery (``repair_timing -recover_power
  100``, keeping 40 ps) after the tree changed no cell area (64.29% both
  ways) and cost 23 ps of routed setup, so it was not kept.
* Clock tree, port buffers, taps and endcaps follow from the register count,
  the 445 port bits and the rows, and were left as they are.

Result
------

===================================  =================  ====================
Tile                                 release 1.0.1      release 1.1
===================================  =================  ====================
logic at synthesis                   1,946.2 um2        1,557.7 um2 (-20.0%)
synthesized cells                    22,801             19,736
cell area at synthesis (scan twins)  4,141.8 um2        3,753.2 um2
added by the layout                  555.4 um2          397.0 um2
hold repair                          3,451 / 271.2 um2  3,094 / 187.9 um2
placed cells                         28,592             24,541
die                                  86.67 x 86.67 um   82.67 x 82.62 um
routed utilization                   66.3%              64.5%
setup at SS, placement / sign-off    +65.3 / +59.2 ps   +65.8 / +46.2 ps
hold at FF, sign-off                 +10.3 ps           +10.4 ps
power at TT on the workload          14.32 mW           12.62 mW
===================================  =================  ====================

Sign-off figures are those of the whole sign-off run of each release. The
tile's setup stays above the +30 ps that this work had to keep at placement
and at sign-off. Its worst path after routing runs into the branch metric
registers, not into a recursion.

The recursions keep their depth. At SS after placement the worst 100 paths
into each recursion's state run:

====================  ====================  ====================  ===============  ===============
Recursion             Levels, 1.0.1         Levels, 1.1           Slack, 1.0.1     Slack, 1.1
====================  ====================  ====================  ===============  ===============
forward               15 / 17 / 22          14 / 19 / 22          +113.6 ps        +103.7 ps
backward acquisition  15 / 18 / 23          14 / 18 / 21          +116.4 ps        +105.6 ps
backward              15 / 21 / 23          15 / 20 / 23          +95.4 ps         +103.3 ps
====================  ====================  ====================  ===============  ===============

Levels are the minimum, median and maximum over the 100 paths, and slack
is the worst of them. The deepest
path of each recursion is at or below release 1.0.1's, but the forward
recursion's median rose from 17 to 19 levels.

What limited the recovery
-------------------------

Registers are 57% of the tile's cell area at synthesis, and every one
stays, as a scan flop. Of the logic that is left, the recursions are held
at their depth, the three branch metric units compute 48 squared errors a
cycle, and the store's read ports choose among 1,792 bits for each of three
readers. Mapping settings alone moved the logic by at most 0.5% without
dead cells, so the recovery came from the two changes to the store.

The top was closed again on this tile (outline 464.13 by 462.78 um, the
tiles' port-register insertion measured flat at 187 ps, the M8 straps
stepped from the notch's edge), and both levels ended SIGNOFF PASS in the
record run of commit 4ba0837. The top floorplan check's tile pin reach
failed on one tile input (42.0 um against 40) and stands in
``signoff/pending``.

Lines of that run (``make signoff SIGNOFF_FLAGS=--record``)::

    SIGNOFF PASS mlse_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mlse_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    flat-timing: PASS func SS setup 44.9 ps (into tiles 101.1, out of tiles 620.3), hold 26.7 ps
    flat-timing: PASS func FF setup 313.6 ps (into tiles 455.3, out of tiles 750.0), hold 10.4 ps
    boundary-skew: PASS func SS worst skew +10.2 ps at u_tile_3/llr_data[127] (top minus tile, limit 30)
    boundary-skew: PASS func FF worst skew -10.6 ps at u_tile_9/smp_data[96] (top minus tile, limit 30)
    tile-views-check: PASS SS setup 6608 pins paired, largest difference -4.4 ps at u_tile_13/scan_in[0]
    top-views-check: PASS SS setup 414 ports paired, largest difference +5.4 ps at apb_pwdata[2]
    check tile_pin_reach         FAIL  6720 connected tile pins, 1 with no cell within 40.0 um {u_tile_14/smp_data[151] 42.0 um}

The tile pin reach was then closed in the top's placement
(commit 457d925). The placement's wire-length pass (improve_placement) had
drawn the repeater of ``u_tile_14/smp_data[151]`` 34 um along its channel
towards the repair buffer that drives it, where the channel beside the pin
was under a fifth full. The repeaters are now held for that pass only. On
the new placement one net of 91 um, from a tile pin repeater of
``u_tile_1`` across ``u_tile_0``, led a 354 ps edge at SS to the ECO's
halfway repeater, which legalizing had put beside the load since no cell
can stand over a tile; sign-off's slew check failed on it (limit 320 ps).
The ECO now sizes such a net's driver from BUFx4f to BUFx12f instead.

Lines of the second record run (``make signoff SIGNOFF_FLAGS=--record`` on
the working build of 457d925, the tile's layout unchanged)::

    SIGNOFF PASS mlse_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mlse_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    flat-timing: PASS func SS setup 38.6 ps (into tiles 135.1, out of tiles 638.6), hold 18.5 ps
    flat-timing: PASS func FF setup 316.3 ps (into tiles 458.2, out of tiles 765.4), hold 10.4 ps
    boundary-skew: PASS func SS worst skew +14.3 ps at u_tile_1/llr_data[36] (top minus tile, limit 30)
    boundary-skew: PASS func FF worst skew -14.1 ps at u_tile_9/smp_data[127] (top minus tile, limit 30)
    tile-views-check: PASS SS setup 6608 pins paired, largest difference -4.1 ps at u_tile_3/scan_in[0]
    top-views-check: PASS SS setup 414 ports paired, largest difference +8.5 ps at apb_pslverr
    check tile_pin_reach         pass  6720 connected tile pins, 0 with no cell within 40.0 um

Sign-off's top setup slack fell from +50.3 ps to +38.9 ps, with 342 more
placed top cells (36,937) and an SLVT share of 18.27% (was 18.23%).
