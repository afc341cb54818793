Top: grid, clock trunk and corner, run 9
========================================

Run 9 takes the top of run 8 ("Top: first clock trees and routes",
``mlse_top_clock_route.rst``) through a new power grid, a separate clock trunk
and a new layout of the inner corner's stages. It was built in
``build/mlse_top_next``. Timing is at SS with 5% derates and 28 ps setup
uncertainty. The static drop is that of ``make top-ir`` on the placed database,
with the tiles at 11.6 mW each.

Static drop
-----------

Run 8 dropped 7.5% on VDD, worst in a 50 um square above the inner corner where
6,800 cells stood at up to 550 cells in 100 um2. Since the grid was the same
everywhere, the drop came from the density of the corner's logic and from the
path between the rails and M7. On run 8's placement, with the grid rebuilt each
time:

==========================================================  ============
grid                                                        VDD / VSS
==========================================================  ============
run 8                                                       7.5% / 5.5%
M5 straps 0.216 um in place of 0.12 um                      6.2% / 4.5%
M6 pairs every 2.7 um in place of 5.4 um                    6.6% / 4.7%
both, M8 and M9 straps 2.0 um in place of 1.6 um            5.2% / 3.5%
as before, M5 every 1.35 um                                 3.9% / 2.6%
==========================================================  ============

M5 every 1.35 um took a third of M5 in the spine, and the first routing
stage with that grid and M6 every 2.7 um stopped at global routing with 2,595
gcell edges short. The grid of run 9 keeps M5 at 2.7 um and M6 at 5.4 um,
and adds M7 straps every 5.4 um (each rail) and M8 straps of 2 um every
6 um. M8 carries no signals. M8 straps 0.5 um apart were rejected by
the grid generator's rule for die-long wires (1 um), so they stand 1 um
apart. On a placement at 0.35 density, VDD dropped 2.8% with M5 every 1.35 um.
It dropped 2.6% with M7 every 5.4 um, 2.1% with M8 every 5 um and 1.9% with
both. These trials and the first routing stage also differed in the
corner's fences (below), and the 2,595 edges are not due to the grid alone.

Corner and adaptation
---------------------

The placement density went from 0.55 to 0.35, and the placer's routability
pass now sees the routing stage's layer reserves. A first try at 0.2 spread
the wires so far that repair took 7,000 more cells, 40% of them SLVT, and
setup missed by 700 ps on the trial route. That change was taken back.

The congestion map of the trial route then showed the adaptation's queues
as the worst spot, wherever they stood. With the adaptation in a separate 60 um
fence above the corner, the edges round its upper end were 6,000 tracks
over. With 120 um, the die had 1,400 over in all. Split between both arms, it
pulled the logic of both into the corner's mouth (6,800). The corner's
fence now has two parts: the root in the upper right, under the sample
pins, and the centre stage with the corner's regional stages in the lower
left, where the arms' strips meet. Pushed up the arm with the adaptation,
the APB read path from ``apb_paddr`` to ``apb_prdata`` missed by 155 ps. The
register file therefore has a separate fence just above the corner.

Clock
-----

Because the builder left its buffers out of the channels, the clock stage now
places a trunk. It is made of five repeaters from the ``clk`` pin to a hub at
the foot of the vertical arm, a chain of seven BUFx6f from there to each tile's
clock pin through the channels, three repeaters down to the output stage, and a
tap for the spine. The builder makes only the trees below the taps and of
``apb_pclk``. Its buffers were legalized out of the stage fences, and the
output stage's leaves ended 160 um up the channel::

    [INFO CTS-0901]  Latency 188.4 - 201.5 ps, skew 13.1 ps, largest slew at a register 309.4 ps, wire 2087 um

The buffers are now moved back to the middle of their loads and joined to
the region they stand in. Eight BUFx2 ahead of the spine's tree bring its
registers to the mean arrival of the tiles' registers::

    clock: tile registers at 546.1 ps, spine registers at 553.1 ps

Repair after the tree had turned 5,800 cells SLVT (32% of the top's cells).
It now makes no threshold swaps, and the routing stage's repair does the
rest.

Routing
-------

Run 9 passed global routing with 1,239 gcell edges over the adjusted
capacity and none over the full, against 2,423 in run 8::

    [INFO GRT-9010] 1239 gcell edges exceed the adjusted capacity by 1507 tracks; all have free tracks.

Detailed routing went from 8,557 violations in its first pass to 24, and
the repair on extracted wires left 36::

    [WARNING DRT-9630] Metal reaches past the die's edge in 2 place(s), which count as violations. The count is now 36.

The router's report has 81 entries, because it counts a violation once for
each rule that it breaks. Of these, 27 lie on the left edge, where the VDD
strap of M6 meets the pins of the clock, resets and APB (run 8 had 30 of
them), 46 round the notch's inner corner, and 8 in the channel between
``u_tile_10`` and ``u_tile_12``. A ``repair_design`` on the global routes'
values, tried with ``-max_wire_length 1000`` to fix only slew at the tiles'
pins, still found 11,875 "long wires" and added 49,751 buffers. Setup then
missed by 291 ps. That run was stopped, and the routing stage again repairs
timing alone.

Setup misses by 22.7 ps after extraction on 15 endpoints, all inside the
adaptation or from its taps to the root::

    Startpoint: u_adapt.update_smp[1]$_DFF_P_   Endpoint: u_adapt.step[12]$_DFF_P_   -22.7   slack (VIOLATED)
    Startpoint: u_adapt.kernel[49]$_DFFE_PP_     Endpoint: u_dist.u_root.root[23]$_DFF_P_   -18.1   slack (VIOLATED)

The adaptation's 120 um fence stretches its arithmetic. Run 10 gave it
90 um. Setup after the tree went from -99 ps to +17 ps, and after extraction
to -20.2 ps (TNS -49 ps). Global routing had 1,023 edges over, but 48
router violations were left and VSS dropped 3.2%. Run 9 is kept with its
120 um fence, and its files are those in ``build/mlse_top_next``.

========================================  ===================  ===================
Figure                                    run 8                run 9
========================================  ===================  ===================
Routed WNS / TNS, hold (extracted)        +68.8 / 0, +5.4      -22.7 / -116, +5.3
Tree WNS / TNS, hold                      -4.6 / -25, +6.7     -99.4 / -629, +6.4
Global route edges over the adjusted      2,423                1,239
capacity (none over the full)
Router violations                         1,330                36
Clock slew at registers, routed           533 (builder)        63.5
Clock slew at the tiles' clock pins       418 to 530           11.6
Clock arrival, registers / tile pins      313-639 (builder)    290-572 / 303-422
Tile input slew, worst (pins over 150)    337 ps (23)          286 ps (3)
Tile output slew, worst (pins over 150)   301 ps (33)          205 ps (20)
Static drop, VDD / VSS                    7.5% / 5.5%          1.95% / 2.37%
SLVT share of the top's cells, routed     12.1%                17.1%
Cells routed                              29,984               33,971
========================================  ===================  ===================

Times are in ps at SS. The clock figures of run 9 come from the stage's
report of the clock slew and arrival at each register and tile pin, on
extracted wires. Run 8's come from the builder's report after the tree.

What is open
------------

* Setup: -22.7 ps on 15 endpoints of the adaptation. Run 10's shorter fence
  came within 20 ps but routed worse.
* Router violations: 36 remain, on the left edge at the M6 VDD strap beside
  the pins, at the notch's inner corner and in one channel. The GDS is not
  clean.
* Static drop: VSS drops 2.37% against 2.0%, worst where the horizontal arm
  leaves the corner. VDD meets it at 1.95%. Only the placed database was
  analysed, with the tiles at an assumed 11.6 mW.
* Clock: the tiles' clock pins arrive over 120 ps (303 to 422 ps) after
  routing, since the chains have equal stage counts but unequal lengths.
  The registers' clock slew is 63.5 ps at SS, and sign-off's 60 ps bar at
  TT was not checked.
* Tile pins: 3 inputs and 20 outputs over 150 ps of slew.
* The floorplan check passed on run 9's placement (``make top-check``
  equivalent on ``3_place.odb``). No sign-off run was made on run 9.
