Top: first clock trees and routes
=================================

These runs continue from the placement of "Top: scan budgets, regions and
repeater rows at placement" (``mlse_top_placement.rst``) and take the top
through the tree and routing to a first GDS. Timing is at SS with 5% derates
and with 28 ps setup and 8 ps hold uncertainty. It uses the placement estimate
up to the tree, the global routes' layer values in the routing stage, and
extraction after detailed routing. Each routing run took 8 to 15 minutes on
six threads, most of it in detailed routing.

Clock tree
----------

The tree of ``clk`` is built against the tiles' insertion delay from their
Liberty, with a 30 ps skew bound. The builder reports the bound as met, but
all trees so far have the same fault::

    [INFO CTS-0901]  Latency 256.4 - 605.5 ps, skew 349.1 ps, largest slew at a register 490.4 ps, wire 6453 um
    [WARNING CTS-0917] 14 clock net(s) may pass the limit on slew

The slow nets run off the spine: the clock of the output stage, 170 um down
the channel below the corner (558 ps at its flops in one run), and the clock
pins of the far tiles (418 ps at ``u_tile_9/clk``). The builder put none of
its buffers into the channels' rows, even with the channels' region opened
while it ran. An 80 ps slew aim cut the tree's wire from 32,770 um to
6,536 um but not the worst slew. The option ``-distance_between_buffers 50``
raised the latency to 858 ps and was dropped again. The LLR output
registers are not yet on an early branch.

Routing, in order
-----------------

1. The second global route, after repair on the first one's values, found no
   way through the inner corner::

       [WARNING GRT-1285] 4710 nets must cross the edge of the area from (188.1, 188.1)
         to (220.0, 220.0) um, but at these settings the router counts 3626 tracks across it

   The worst gcells lay on the right edge of the corner region (36 tracks
   wanted where 14 were free). The corner's region was spread from 50% to
   30% density, and M6 and M7, which cross the tiles with few pins to reach,
   keep 10% of their tracks for detailed routing instead of 25%.

2. The same step failed again, worse (25,809 gcell edges short). The
   ``repair_design`` on the global routes' values had added 47,746 buffers
   for 11,088 "long wires" and left setup at -179 ps. The routing stage now
   repairs only timing there.

3. Detailed routing stopped at pin access with ``DRT-0073 No access point for
   u_tile_2/adp_dec[0]``. In all, 5,894 pins had no access, all on tiles in
   R0, R180 and MX. The tile's M4 pins stand on the tile's M4 tracks (0.048 um
   pitch), and the top's tracks missed them wherever the row grid set a
   tile's y. Letting the router move tracks (``-spread_off_track``) changed
   nothing. Each tile is now raised by less than a track pitch for its
   orientation, and the vertical tile pitch is taken one track pitch short
   before rounding to rows (channels 9.99 x 9.72 um).

4. Detailed routing ended with 2,943 violations: 1,600 in a wall along the
   corner region's right edge, where the exclusive fence had piled the logic
   between the stages, and most of the rest at the sample pins, which stood
   off the M7 tracks and reached past the notch's edge. The stage fences are
   now inclusive, and the sample pins stand on every fourth M7 track.

5. 502 violations were left, and after extraction setup stood at +35.3 ps
   and hold at +7.3 ps. 338 lay between the sample pins and the notch, which
   the router counts as an obstruction, and 14 were LLR pins on the bottom edge
   that the pin placer had put on a VSS strap of M7. The LLR pins now stand
   on free M7 tracks like the sample pins, the left edge's pins avoid the M6
   straps, and the sample pins stop 0.048 um short of the notch's edge.

6. Run 6 reached fill, the GDS and the picture. Of its 525 violations,
   169 are the sample pins again, now ``Metal Spacing`` on M7, because the
   notch counts as a wide shape, for which M7 wants 0.072 um, not 0.048. The
   rest are shorts and end-of-line rules on M2 to M6 round the corner (190 in
   the 25 um square at x = 225, y = 200).

7. A buffer at each signal pin of every tile (7,104, placed 1 um outside
   the pin and kept from repair), in place of the 150 ps limit on every net,
   brought the tiles' pins to 87 ps in and 125 ps out on the trial route,
   and the tree met setup with +60.4 ps and hold with +5.8 ps. Detailed
   routing round the tile edges, where the buffers stood in dense columns
   against the pins, ended with 6,714 violations. The repair on extracted
   wires then rerouted 8,194 nets and stood at 10,322 when the run was
   stopped. The buffers were taken out again.

8. The last run is run 6 with the sample pins 0.08 um back from the notch's
   edge and a repair on extracted routes for hold after detailed routing. No
   violation is left at the sample pins, and the repair on extracted wires
   met hold, but detailed routing stopped at 1,330 violations, 1,204 of them
   in the 25 x 75 um strip right of the corner region (x = 225 to 250 um,
   y = 175 to 250 um). They are end-of-line violations and shorts on M2 and
   M4 among the cells that crowd between the corner region and the notch.
   Its GDS and picture are the current ones.

========================================  =================  ======================  ==================
Figure                                    run 5              run 6                   run 8
========================================  =================  ======================  ==================
Placed WNS / TNS (ps)                     -277 / -9,352      -599 / -10,893          -468 / -7,668
Tree WNS / TNS, hold (ps)                 +1.8 / 0, +6.3     -290 / -19,000, -7.2    -4.6 / -25, +6.7
Tree latency, worst slew at a register    287-601, 497       256-606, 490            313-639, 533
Global route edges over the adjusted      2,574              2,685                   2,423
capacity (none over the full)
Routed WNS / TNS, hold (extracted)        +35.3 / 0, +7.3    +22.8 / 0, -7.2         +68.8 / 0, +5.4
Router violations                         502                525                     1,330
Cells at placement                        n/a                27,665                  27,183
Cells routed                              30,119             33,701                  29,984
SLVT share of the top's cells, routed     26.0%              17.5%                   12.1%
Tile input slew, worst (pins over 150)    277 ps (15)        400 ps (91)             337 ps (23)
Tile output slew, worst (pins over 150)   306 ps (10)        278 ps (147)            301 ps (33)
Static drop, VDD / VSS                    n/a                7.4% / 5.8%             7.5% / 5.5%
========================================  =================  ======================  ==================

Times are in ps. The tree's latency and slew are at SS, from the builder's
report.

The placed and tree figures of runs 5, 6 and 8 differ far more than their
changes (pin positions only) explain. Repair strings buffers of under 2 fF
load along the long wires over the tiles. Their places over a tile are illegal
and are legalized into the same channel rows. A small change in placement
therefore moves timing by hundreds of picoseconds until the routing stage
repairs it on the global routes.

Static drop
-----------

``make top-ir`` on the placed databases of runs 6 and 8 reads 7.4% and 7.5%
on VDD, 5.8% and 5.5% on VSS, against the top's share of 2.0%, with the
tiles at 11.6 mW each. The tiles' pins lie at 1.2%. The worst cells stand
in the vertical arm just above the inner corner (x = 228, y = 246 um in run
6), where the cells that the inclusive fences no longer keep apart are
densest. In that 50 um square, 3,800 cells read more than 2%. The grid was
not changed in these runs.

What is open
------------

* Router violations: 1,330 in run 8, nearly all at the inner corner. Its
  GDS is not clean, and the corner's congestion is not solved.
* The clock tree's slew at the output stage and the far tiles (533 ps at a
  register) is over sign-off's limit, and the LLR output registers have no
  early branch. The tree's buffers need places in the channels.
* The tile pins' slew reaches 337 ps in and 301 ps out, against 150 ps. The
  per-pin buffers of run 7 met it but blocked routing at the tile edges.
* The static drop is 7.5% against 2.0%.
* Placement timing moves by hundreds of picoseconds between runs that
  differ only in pin positions, through the strings of small repair buffers.
* Only sign-off's early run was made, on the placed DEF of run 8. Lock,
  placement (taps), exceptions, constrained and sdc passed, and an early run
  gives SIGNOFF PARTIAL at best. On the synthesized netlist, where the RTL
  still ties ``scan_out`` low, its exceptions check fails, because
  ``set_max_delay -to scan_out*`` matches no path before the chains are
  stitched. No full sign-off was run.
