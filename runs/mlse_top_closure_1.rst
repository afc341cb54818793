Top: the clock at the tile boundary, runs 11 to 16
==================================================

Run 9 with its ECO stage left the top at SIGNOFF OPEN on port skew and one
slew, and the project's flat timing and boundary skew checks failing. We
fixed each cause that we found in the stage that owns it, and six runs
decided the fixes. Each run started from synthesis (the top's netlist did not
change) with the signed-off tile of the same RTL. Timing is at SS with 5% OCV
and 28 ps setup uncertainty, and hold is at FF.

Causes
------

**Flat setup, -37.9 ps.** The worst flat path was inside the top, from
``u_adapt.highest[8]`` to ``u_adapt.event_late``, which sign-off's
hierarchical run timed at +14.9 ps. The path and its clocks were the same in
both. The flat check had extracted the top with the router's extractor,
whose long wires carried up to 10% more capacitance than sign-off's::

                                      flat (router's SPEF) sign-off
    launch clock at u_adapt.highest[8]     563.5 ps        554.7 ps
    remap41582 (XOR2x2), load             32.8 fF          30.3 fF
    remap41582 delay                      150.6 ps         137.6 ps
    wire to event_late/D                   91.5 ps          72.1 ps
    slack                                 -37.9 ps         +14.9 ps

With the same layouts extracted by OpenROAD's extractor the flat run read
+18.7 ps, and with sign-off's SPEF files of both levels it reads the same
as the hierarchical sign-off (run 16 below). The tile's Liberty views were
not at fault. They are written one corner a session from an SDC without a
driving cell, and they give 202 to 234 ps of insertion
(``max_clock_tree_path``) where the flat run measured 206 to 214 ps (late,
mean 210 ps) at the tile's port registers.

**Boundary skew, 85.4 ps.** The tiles' clock pins were 122 ps apart (307 to
429 ps at SS). Each chain from the hub to a tile had the same number of
repeaters, but the chains run 150 to 340 um, which made the far tiles late.
The top's registers sat within 25 ps of each other. The LLR output
registers, on their early branch, sat 200 ps ahead of the rest, and this was
also the port skew miss.

**Slew, 0.3228 ns.** ``apb_pclk`` crossed from the left edge to the root of
its tree in the corner on one wire.

**Overflow, 1,239 edges.** Of the 1,507 tracks of overflow in run 9's global
route, 1,251 lay in a band 6 um high at y = 364 to 372 um across the vertical
arm, on the upper edge of the adaptation's fence. Its fence held only the
registers, and the 1,093 cells of its adders and compares (all but 98 of
them reading into ``u_adapt`` alone) had piled up just outside it. The inner
corner held about 170 tracks.

**Tile pin slew.** Repair put the first repeater of some LLR outputs 125 um
from the tile pin (``u_tile_8/llr_data[84]``), and one BUFx16f drove
``lvl_data[60]`` of two tiles over 165 um.

Fixes
-----

=========================  =============================================================
Stage                      Change
=========================  =============================================================
floorplan                  Left-edge pins on every other M6 track, 0.3 um clear of the
                           straps (the ECO used to move 33 of them). The adaptation's
                           fence takes every cell whose loads all lie in the adaptation
                           (3,368 cells, was 1,036).
placement                  A repeater beside every tile input and every tile output
                           whose next cell lies beyond 24 um, kept by dont_touch, placed
                           again after repair and after legalizing. Slew repair to
                           250 ps with 20% in hand elsewhere (was 150 ps everywhere).
clock tree                 ``apb_pclk`` fed by four repeaters beside the clk feed. One tap
                           for each stage group of the spine (vertical, corner,
                           horizontal, adaptation and the rest), each behind repeaters
                           from the hub. The tile chains are padded with BUFx2 cells to
                           the latest pin, the groups to the tiles' pins plus 210 ps,
                           and the output stage to the input stage. The tree is built
                           without timing (it had spent 36 ps of skew on purpose).
routing                    Half the capacity within 1.5 um of the inner corner (moved
                           from the ECO).
ECO                        Clock balance on extracted wires: pads added after the last
                           buffer of each branch or taken out, up to eight rounds, then
                           two rounds of sizing of the pads and the last buffer. A
                           repeater halfway along the few wires that lead an edge slower
                           than 290 ps. Timing repair with 12 ps of hold in hand.
=========================  =============================================================

Runs
----

``tile pins`` is the spread of clock arrival at the 16 tiles' clock pins at
SS after routing. Boundary skew and flat timing are the project's checks;
port skew and slew are sign-off's (``signoff run --only
slack,clocks,electrical``).

=======  ==============================  =========  ==========  =========  ===========  =========  =======
Run      What changed                    GR over    Tile pins   Boundary   Port skew    Slew       Cells
=======  ==============================  =========  ==========  =========  ===========  =========  =======
9 + ECO  (before)                        1,239      122 ps      85.4 ps    200 ps       0.3228 ns  34,049
11       pins, fence, pin repeaters,     27         45 ps       73.8 ps    pass         0.429 ns   40,040
         one spine tap, output padded
13       250 ps slew, group taps,        15         83 ps       53.1 ps    122 ps       0.360 ns   36,422
         balance on global routes
14       balance on extracted wires      26         16 ps       31.5 ps    pass         pass       36,825
15       leaf buffers by their loads,    34         8 ps        15.0 ps    pass         pass       36,945
         measured pad delay
16       pins again after legalizing,    30         10 ps       22.7 ps    pass         pass       37,433
         12 ps of hold in hand
=======  ==============================  =========  ==========  =========  ===========  =========  =======

Run 11 set the tile pins within 10 ps at the tree, but the arms' registers
still ended 30 ps apart after routing (vertical 534 ps, horizontal 567 ps,
mean of early and late at SS). Run 13 therefore gave each group its own tap.
Its balance on global-route wires made things worse. The tile pins, at 378 to
391 ps at the tree, came out at 399 to 482 ps after detailed routing, and the
global-route estimate is no guide for the trunk. Run 14 moved the balance to
the ECO on extracted wires. There, pads taken out at the hub's end moved
other branches by up to 15 ps as the hub's net was routed again. Pads now
come and go at the far end of each branch only. A branch whose pad was worth
more than the window swung between two counts, and now no pad leaves a
branch that has had one put in. Run 14 also showed 81 ps of clock slew at the
two core reset synchronizer flops, whose leaf buffer had been pulled halfway
to its driver. Leaves are now centred on their loads alone. Run 15's
floorplan check found 23 tile pins whose repeater legalizing had pushed 32 to
34 um away. Run 16 therefore places repeaters once more after legalizing, at
three fifths of a 40 um reach.

Run 16
------

Sign-off's hierarchical timing (tiles by their Liberty) and the flat check
both read sign-off's SPEF files of both levels::

                              sign-off        flat
    setup, func SS            +9.6 ps         +9.6 ps   u_adapt.kernel[48] to u_dist.u_root.root[14]
    hold, func FF            +11.0 ps        +10.3 ps

The worst setup path crosses from the adaptation's tap to the corner's.
Their common clock ends at the hub, and about 20 ps of reconvergence credit is
all that the path gets. On its own OpenROAD extraction, the flat check read
+20.2 ps of setup on the same layout. The check now reads sign-off's SPEF
files.

======================================  ===============  ===============
Figure                                  run 9 + ECO      run 16
======================================  ===============  ===============
Port skew at SS (limit 46.6 ps)         200 ps           18.6 ps
Clock skew / latency at SS              n/a              41.1 / 593 ps
Boundary skew SS / FF (limit 30 ps)     85.4 / 54.7 ps   22.7 / 14.9 ps
Tile port registers, SS                 478.7-601.1 ps   573.4-589.9 ps
Top's registers at tile pins, SS        515.6-540.6 ps   566.3-591.9 ps
LLR output setup slack at SS            n/a              205.1 ps
LLR output hold slack at FF             n/a              18.5 ps
Worst slew (limit 320 ps)               322.8 ps         passes
Tile pins over 150 ps, out / in         20 / 3           0 / 0
Global route, edges over                1,239            30
Slew repair buffers (load_slew)         11,597           4,957
Tile pin repeaters                      0                6,596
Hold buffers                            3,182            4,142
Top's placed cells                      34,049           37,433
======================================  ===============  ===============

The 440 ps output budget holds with 205 ps to spare at SS and the output
hold with 18.5 ps at FF, both timed flat on sign-off's SPEF files. The
figures of run 16 are from its stage logs, the project's checks and the
partial sign-off runs named above. The whole sign-off follows.

Whole sign-off
--------------

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of fc46148
rebuilt both levels from RTL (the top at six threads, where runs 11 to 16
used eight) and gave the same top as run 16. Its ECO stage logged the same
balance (421.2 to 431.6 ps) and slacks, and the run ended::

    SIGNOFF PASS mlse_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mlse_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's DRC took 1,509 s of the run. The project's checks that followed all
passed (flat timing at +20.2 ps setup and +10.8 ps hold on OpenROAD's
extraction, boundary skew 22.7 and 14.9 ps, scan flush, four-state reset,
SLVT share 9.95%, both floorplan checks, latency 3 and 3 cycles). Run again
with sign-off's SPEF files (commit 8d9e36a), flat timing reads +9.6 ps
setup at SS and +10.3 ps hold at FF, and boundary skew 18.3 ps at SS and
16.5 ps at FF. The recorded figures are in ``runs/signoff.csv``.

Open
----

* The top's tree and pads give about 600 ps of insertion at SS. Paths
  between two spine groups get reconvergence credit only up to the hub, so
  the worst top-level path has 9.6 ps of setup. Hold repair took 4,142
  buffers (run 15, with 6 ps in hand, took 3,729, of them 1,381 at the sample
  input stage).
* The tile pin repeaters add 6,596 cells, which the slew repair saved back
  in part (4,957 against 11,597). No repeater was tried without dont_touch
  once the reason was known.
* The ECO's slew splitting and clock balance were judged by the stage's
  router check and by the one whole sign-off run. Runs 14 to 16 had
  partial sign-off runs only.
