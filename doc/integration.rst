Jackfish-MLSE integration notes
===============================

Jackfish-MLSE is delivered as one hard block, ``mlse_top``, which contains 16
placements of the hardened tile ``mlse_tile``. Chip integration places only
the top. The tile's views come with it, because the top's netlist and GDS
refer to the tile and because a flat timing run needs them.

The outline, the tile's size, the pin positions, the power straps, the
bumps and the abstract's size are those of release 1.1's layout, which
releases 1.2 to 1.4 keep, read from its final DEF and the tile's abstract.
The clock insertion comes from release 1.4's layout. The other figures in these
notes (drop, the views checks, the hand-off SDC comparison, scan enable)
come from the release run of release 1.1 (``runs/release_1_1.rst``), unless
a section names another run; release 1.2's are in ``runs/release_1_2.rst``.

Hand-off views
--------------

``make views`` rebuilds both levels from the repository if needed and copies
every view into ``build/views/``, with a manifest (``MANIFEST``) that gives
each file, the make stage that wrote it, its size and its sha256. The
manifest is generated and not committed. Before it writes the manifest, the
target checks that the top's GDS holds the tile's layout in every placement,
that the top's abstract matches the final DEF, that the netlist with both
module sets links, that each SDC holds SDC commands only and reads alone
against the top's netlist without a warning, and that each SDC gives the
port groups the slack that the repository's constraints give.

========================= ========= ==================================================
file                      level     view
========================= ========= ==================================================
``mlse_tile.lef``         mlse_tile abstract, one for all 16 placements
``mlse_tile_SS.lib``      mlse_tile timing view at SS, written in a session of its own
``mlse_tile_TT.lib``      mlse_tile timing view at TT, likewise
``mlse_tile_FF.lib``      mlse_tile timing view at FF, likewise
``mlse_tile.gds``         mlse_tile routed and filled layout
``mlse_tile.v``           mlse_tile routed netlist
``mlse_tile.spef``        mlse_tile parasitics
``mlse_top.lef``          mlse_top  abstract, the L outline as obstructions
``mlse_top_SS.lib``       mlse_top  timing model at SS, ``func`` mode, both clocks
``mlse_top_TT.lib``       mlse_top  timing model at TT, likewise
``mlse_top_FF.lib``       mlse_top  timing model at FF, likewise
``mlse_top.gds``          mlse_top  layout with the tile's GDS merged in
``mlse_top.v``            mlse_top  routed netlist, the tiles as instances
``mlse_top_with_tiles.v`` mlse_top  routed netlist with the tile's netlist
``mlse_top.spef``         mlse_top  parasitics, the tiles by their abstract
``mlse_top_func_SS.sdc``  mlse_top  constraints of the ``func`` mode at SS, plain SDC
``mlse_top_func_TT.sdc``  mlse_top  likewise at TT
``mlse_top_func_FF.sdc``  mlse_top  likewise at FF
``mlse_top_shift_SS.sdc`` mlse_top  constraints of the ``shift`` mode at SS, plain SDC
``mlse_top_shift_TT.sdc`` mlse_top  likewise at TT
``mlse_top_shift_FF.sdc`` mlse_top  likewise at FF
========================= ========= ==================================================

Both SPEF files are extracted with the kit's rules and via resistances, as
sign-off extracts its own, and one file serves every corner, because ASAP7
has one rule set. The top's SPEF is the last extraction of its ECO stage.

The six SDC files, one for each mode and corner, hold SDC commands only,
with the repository's comments that give the reasons for the crossings, the
resets and the case analysis. They are generated from the repository's
constraint files, whose port budgets count from the mean clock arrival at
the registers through a procedure of the sign-off tool. In the hand-off
files that reference is written out as ``-reference_pin`` on the clock pin
of one register for each clock, the register that the procedure picks on
the final layout with that corner loaded alone, as sign-off reads it. A
budget counts from the pin's late arrival for setup and its early arrival
for hold, and on release 1.1's layout no single register came within 0.5 ps
of the procedure's own in both at all three corners (1.51 ps at SS at the
best), so each corner has its file. A chip run that times several corners
gives each its own file. The two modes' files of one corner name the same
registers (release 1.4's layout):

======= ============================================== ==============================================
corner  reference pin of ``clk``                       reference pin of ``apb_pclk``
======= ============================================== ==============================================
SS      ``u_coll.u_corner.merged[78]$_DFF_P_/CLK``     ``u_apb.staging[84]$_DFFE_PP_/CLK``
TT      ``u_dist.u_corner.feed[140]$_DFF_P_/CLK``      ``u_apb.staging[84]$_DFFE_PP_/CLK``
FF      ``u_dist.u_horizontal.feed[190]$_DFF_P_/CLK``  ``u_cfg_cdc.bundle[54]$_DFFE_PP_/CLK``
======= ============================================== ==============================================

On release 1.4's layout every port group's worst slack under each hand-off
file, timed at its corner, equals that under the repository's constraints
(largest difference 0.00 ps over 84 slacks, both modes, SS, TT and FF, in
the release run's ``make views`` on 1a7b084). ``make views`` checks this
again on every build and fails beyond 0.5 ps. The reference pins exist
only in the routed netlist, so the files serve the top's netlist with its SPEF, not its
timing models. The files carry no ``set_units``: times are in ps and loads
in fF, as in the kit's Liberty files. Only OpenSTA has read them.

Outline
-------

The top is an L. Its bounding box is 464.13 x 462.78 um (214,790 um2), and
the upper-right quarter is left to the clock-recovery and FFE block. The
outline's corners, in um from the lower-left corner:

======== ========= =========
corner   x         y
======== ========= =========
1        0         0
2        0         462.780
3        232.038   462.780
4        232.038   231.390
5        464.130   231.390
6        464.130   0
======== ========= =========

So the notch is x 232.038 to 464.130 and y 231.390 to 462.780, and its
inner corner is at (232.038, 231.390). The block's own area, without the
notch, is 161,086 um2. The tiles are 82.674 x 82.620 um: ten in the left arm
(two columns, five rows) and six in the bottom arm (three columns, two rows),
with channels of 9.990 um between the columns and 9.684 to 9.732 um between
the rows. The spine between the tiles and the notch holds all top-level
logic.

The block draws signals on M1 to M7 and supplies up to M9. Nothing of the
block is drawn on M8 and M9 but the power mesh, so the chip's own grid can
join it there. The section Abstract gives how ``mlse_top.lef`` describes the
outline and the layers.

Pins
----

Every signal pin is a 0.032 um wide rectangle, 0.070 um long. Pins on the
left and bottom edges start at the edge. The sample pins stand 0.080 um
inside the notch's horizontal edge (y 231.240 to 231.310), and the abstract
leaves an opening on M7 from each to the edge. Pins on the left edge are on M6, and pins on the
horizontal edges are on M7. Positions are
pin centres, in um.

==================== ===== ================ ====================
interface            layer edge             position
==================== ===== ================ ====================
``smp_data[167:0]``  M7    notch, y 231.390 x 234.832 to 305.488
``smp_valid``        M7    notch, y 231.390 x 305.744
``llr_data[143:0]``  M7    bottom, y 0      x 164.624 to 224.784
``llr_valid``        M7    bottom, y 0      x 225.040
``scan_en``          M6    left, x 0        y 160.784
``scan_in[15:0]``    M6    left, x 0        y 160.912 to 164.368
``scan_out[15:0]``   M6    left, x 0        y 164.496 to 166.416
``clk``              M6    left, x 0        y 185.744
``rst_n``            M6    left, x 0        y 186.768
``apb_pclk``         M6    left, x 0        y 186.896
``apb_presetn``      M6    left, x 0        y 187.024
``apb_psel``         M6    left, x 0        y 191.120
``apb_penable``      M6    left, x 0        y 191.248
``apb_pwrite``       M6    left, x 0        y 191.376
``apb_paddr[11:0]``  M6    left, x 0        y 191.504 to 192.912
``apb_prdata[31:0]`` M6    left, x 0        y 193.040 to 198.672
``apb_pwdata[31:0]`` M6    left, x 0        y 198.800 to 204.304
``apb_pready``       M6    left, x 0        y 204.432
``apb_pslverr``      M6    left, x 0        y 204.560
==================== ===== ================ ====================

Pins on the left edge lie on every other M6 track between the M6 supply
straps. The supply pins ``VDD`` and ``VSS`` are the M8 and M9 straps of the
power mesh, in full.

Abstract
--------

``mlse_top.lef`` is written from the final DEF by
``flow/mlse_top/abstract.tcl``, which finds the outline, pins, straps and
layers by query. It is a ``CLASS BLOCK`` macro with ``SIZE`` 464.130 by
462.780 um, the bounding box, and ``SYMMETRY X Y``.

LEF can give an L outline directly only as an obstruction on a layer of type
``OVERLAP``. The kit's technology LEF defines no such layer, and OpenROAD
drops the obstruction with only a warning, so a chip team that reads the
kit as it is would lose the outline without noticing. The abstract gives
the L as obstructions instead. Every layer that the block uses (LVTN, LVTP,
SLVTN, SLVTP, M1 to M9 and V1 to V8) is obstructed over the L alone, so the
notch is free on every layer. A placer that reads only ``SIZE`` counts the
notch as taken, so the clock-recovery and FFE block is placed there as a
fixed instance.

M1 to M7 are closed over the whole L, except for an opening at each signal
pin on the pin's own layer, through which a chip wire reaches the pin from
outside on the pin's track. On M8 and M9 the open parts are the straps,
which are the pins ``VDD`` and ``VSS``. The chip may therefore route over
the block on none of M1 to M9. The chip's bumps reach the M9 straps from
above, and the chip's own M8 and M9 straps can join ours where they meet at
the outline. V9 and the pad layer are not used by the block.

At R0 the block's origin must lie on a 2.88 um grid to put its pins on the
kit's tracks. A mirrored placement needs the origin moved by 0.036 um up in
y for MX (or 0.028 um down), 0.030 um right in x for MY (or 0.034 um left),
or both for R180. ``make views`` checks the abstract against the final DEF
(outline, pins, layers, supply pins) and places it with OpenROAD, whose pin
access finds every signal pin
(``runs/top_abstract_1.rst``). The abstract carries no antenna figures, and
``clk`` and ``apb_pclk`` are ``USE SIGNAL`` pins, as in the DEF.

Port budgets and clock insertion
--------------------------------

Budgets count from the mean clock arrival at the block's port registers, so
the chip's clock must reach ``clk`` and ``apb_pclk`` early by the insertion
below. Each input is assumed to be driven by a BUFx4_ASAP7_75t_R, and each
output to see 4 fF.

================== ============ =================================
ports              budget       clock
================== ============ =================================
``smp_*``          330 ps in    ``clk``
``llr_*``          440 ps out   ``clk``
APB                4.5 ns in    ``apb_pclk``
                   and out
``scan_*``         4 ns in and  ``clk`` (``apb_pclk`` for
                   out          ``scan_out[6]`` and ``[7]``),
                                paths bounded by the 10 ns shift
                                period
================== ============ =================================

The insertion is the mean clock arrival at the block's port registers, as
sign-off reads it on release 1.4's layout (release run on 1a7b084):

============== ========== ========== ========== ================
clock          SS         TT         FF         port skew at SS
============== ========== ========== ========== ================
``clk``        414 ps     323 ps     273 ps     10.3 ps
``apb_pclk``   186 ps     146 ps     124 ps     7.9 ps
============== ========== ========== ========== ================

The LLR output registers stand beside the ``llr_*`` pins and are clocked at
the sample input registers' arrival. Inside a tile, the mean clock arrival
at its port registers is 132 ps after its ``clk`` pin at SS, 100 ps at TT
and 84 ps at FF (sign-off of the tile alone, whose ``clk`` is driven by a
BUFx4_ASAP7_75t_R). The top's tree brings every tile's ``clk`` pin to one
arrival, and the top's own registers to the tiles' port registers.

Power grid
----------

Rails on M1 and M2 and straps on M5 to M9 make the top's grid. The tiles
take their supply through M5 pins that the top's M6 straps cross.

======= ====================== =========================================
layer   straps                 role
======= ====================== =========================================
M5      0.216 um, 2.7 um pitch spine cells, between the rows
M6      0.288 um pairs,        over the tiles, to the tiles' M5 pins
        5.4 um pitch
M7      0.544 um, 5.4 um pitch joins M6 to M8
M8      2.0 um, 6.0 um pitch   mesh, horizontal
M9      2.0 um, 50 um pitch    mesh, vertical, one strap under each bump
        per rail               column
======= ====================== =========================================

The drop figures assume bumps on a 50 um grid for each rail, with the VSS
grid offset by 25 um in both directions, so every bump column lies over an
M9 strap of its rail. A bump is kept where its 16 um pad lies wholly inside
the block's outline, 56 for each rail. Each bump feeds its strap at
five points 4 um apart under the pad. The points are listed in
``signoff/mlse_top_power.toml``, which the floorplan writes. A chip grid
with fewer or farther bumps will see more drop than the figures below.

The specification's 3% of static drop per rail is shared between the two
levels, because their drops add. The top takes 2% from the bumps to the tile
pins and the tile 1% inside itself. Measured on release 1.1's layout, with
56 bumps for each rail, at TT on the workload's power (226.7 mW for the
block), the top dropped 0.93% on VDD and 0.75% on VSS, and the tile 0.45%
on each.

Resets
------

Both resets are active low, assert asynchronously and are released
synchronously inside the block, each through a synchronizer in its own
clock domain. They can be applied in either order, alone or together, and
need no relation to each other or to the clocks. Both clocks must run
during a reset. ``apb_pclk`` may stop between transfers outside a reset. The
core still takes the bundle of an open commit, and the commit completes,
clearing ``BUSY``, once ``apb_pclk`` runs again.

=============== ======= ==================================================
reset           minimum what it must clear
=============== ======= ==================================================
``rst_n``       50 ns   core synchronizer, the three-register reset
                        pipeline to the tiles, the APB side's detection of
                        the core reset and the withdrawal of a commit
``apb_presetn`` 30 ns   the APB side's own state and the drop of an open
                        request on the core side
=============== ======= ==================================================

After a core reset the kernel is zero, so software must commit its
configuration again before traffic. The block then waits for a rising edge
of ``smp_valid`` before it accepts a stream. The FFE must keep ``smp_valid``
low through the fourth ``clk`` edge after ``rst_n`` rises. The reset
synchronizer can take the release one edge late, and a stream that is
already high at that edge is then ignored until ``smp_valid`` falls. An APB
access in the first ``apb_pclk`` cycles after either reset completes with the
outcome that the interface document gives.

Scan
----

The block has 16 scan chains, ``scan_in[i]`` to ``scan_out[i]``. Chain i
runs through the four chains of ``u_tile_i``, which the RTL joins in series,
and then through a share of the top's flops. Scan flops in ASAP7 have only
an inverted output, so the data inverts at every flop. The chain order is
written by the top's placement stage (``build/mlse_top/scan_chains.txt``),
latches included.

=========== ========== ======================== =========================
chains      flops      ``scan_in`` captured by  ``scan_out`` launched by
=========== ========== ======================== =========================
6 and 7     6,113      ``clk``                  ``apb_pclk``
the others  6,112 or   ``clk``                  ``clk``
            6,113
=========== ========== ======================== =========================

One load takes 6,113 shift cycles, 61.1 us at 100 MHz. The tails of chains 6
and 7 hold the flops of ``apb_pclk`` behind the lock-up latches
``scan_lockup_6`` and ``scan_lockup_7`` (``DLLx1``, open while ``clk`` is
low). ATPG must model them as lock-up latches, which add no shift cycle.

In the ``shift`` mode the chip's test clocking must give:

- one tester clock on both ``clk`` and ``apb_pclk``, at most 100 MHz, with
  a 50% duty cycle,
- at most 2 ns of skew between the two pins, either way,
- ``scan_en`` at 1, changed at least one shift period (10 ns) before the
  next active clock edge.

The constraints time the two clocks as one with that skew, and the latch
links keep more than 2.5 ns beyond it (specification, section Scan).
``scan_out[6]`` and ``scan_out[7]`` count their 4 ns budgets from the
``apb_pclk`` registers, the others and every ``scan_in`` from the ``clk``
registers.

Capture is not timed. The functional paths between the clocks (the
configuration bundle into ``u_adapt`` and the synchronizers) miss hold when
one edge clocks both, so a capture cycle must pulse ``clk`` and ``apb_pclk``
in separate capture cycles, or mask the captures of ``u_adapt`` and of the
synchronizers. The synchronizers and the reset synchronizers are not scan
flops.

The buffer tree of ``scan_en`` reaches the scan enables up to 1.07 ns after
the pin at SS and 0.65 ns at FF (flat timing on release 1.1's layouts, in
``runs/release_1_1.rst``), and the flow bounds it to one shift period.

Timing views
------------

The top is timed with the tiles by their Liberty views, written from the
routed tile one corner at a time. A flat run with both netlists and both
levels' parasitics is the reference. For the worst paths across the tile
boundary, the slack by the Liberty view must agree with the flat slack
within 10 ps, both ways, for setup at SS and TT and for hold at FF and TT.
Both runs count the port budgets from the reference registers that
sign-off picks. On release 1.4's layouts the largest difference was +1.7 ps
over 6,608 tile pins, in both modes and at all three corners (release run
on 1a7b084). On release 1.1's layouts, with each run picking its own
reference register, the largest difference was -4.1 ps over 6,608
paired tile pins for setup at SS and +3.4 ps over 6,607 for hold at FF.
The TT view differed by -3.9 ps for setup and +2.6 ps for hold (checked
after the release run, on the same layouts and views). Views written from
the router's own extraction had missed by 10.4 ps, which is why the views
now read parasitics extracted as sign-off extracts them
(``runs/mlse_top_closure_2.rst``).

The tile's views are also compared in the ``shift`` mode, for setup at SS
and hold at FF, with the same 10 ps tolerance. On release 1.2's layout the
largest difference was +5.2 ps over 6,608 tile pins for setup and +7.5 ps
for hold (``runs/views_shift_1.rst``).

Timing models of the top
------------------------

A chip run that does not read the top's netlist times the block by
``mlse_top_SS.lib``, ``mlse_top_TT.lib`` and ``mlse_top_FF.lib``. They are
written by ``flow/mlse_top/views.tcl`` from the routed top, one corner a
session, with the tiles by their own views of that corner and the top's
SPEF. They cover the ``func`` mode with both clocks: setup, hold and
clock-to-output arcs against ``clk`` and ``apb_pclk``, and the
combinational arcs from ``apb_paddr`` and ``apb_pwdata`` to ``apb_prdata``
and ``apb_pslverr``. The constraints are read without their driving cell,
which the model would otherwise count into every arc, so the chip's own
driver comes on top. Every arc includes the block's clock insertion, so
the chip's clock reaches the pins early by the insertion of the section
Port budgets and clock insertion.

The top views check (``make top-views-check``, part of ``make signoff``)
times every port once by the model in a wrapper and once flat, with both
levels' netlists and parasitics, and fails on a difference over 10 ps
either way. Both runs count the port delays from the clock ports, because
a model has no register pin to refer to. On release 1.1's layout 414 ports
paired for setup at SS within +8.5 ps and 412 for hold at FF within
-4.5 ps. The TT model, checked for both after the release run, was within
+6.8 ps for setup and -5.6 ps for hold.

The same models serve the ``shift`` mode, so no shift models are written.
Their arcs count from the clock pins and do not depend on the period or the
port budgets, which the chip's own shift constraints give. The scan ports
reach the same flop pins in both modes, and the kit's scan flops check the
scan input without a condition on the scan enable, so the model written with
``scan_en`` at 0 holds the scan ports' checks. A chip team times ``scan_in``
and ``scan_out`` in the ``shift`` mode with these models, counting each port
from the clock that the Scan section gives it. On release 1.2's layout the
top views check timed the ``shift`` mode with these models against flat
timing, and every port agreed within +2.8 ps for setup at SS (414 ports) and
-2.2 ps for hold at FF (412 ports), the scan ports within 0.9 ps.

What the views leave out
------------------------

- The Liberty views hold timing arcs and pin capacitance only, at three
  corners. They carry no power or crosstalk figures.
- The top's models carry no arc for ``scan_en``, which both modes hold by
  case analysis. They leave out the crossings between ``clk`` and ``apb_pclk`` inside the block with
  their bounds, the one-period bound on the reset ports, which sign-off met,
  and the 10 ns bound on ``scan_out`` in the ``func`` mode.
  They carry the tiles' views, so the views' own error is already in them.
- The SPEF files come from OpenROAD's extraction with the kit's rules at
  one corner. Sign-off extracts its own parasitics for each corner.
- Power (226.7 mW) was simulated at TT only, on the testbench's sustained
  workload in the ``func`` mode. Leakage at SS is several times that at TT
  and was not measured.
- IR drop is static only. The kit's LEF has no current-density limits, so
  no electromigration check was run, and no dynamic drop was computed.
- LVS compares the GDS's pins and ports with the database's nets. The
  flow's device-level LVS does not run with the installed kit.
- Tiles and top are timed at SS and FF (and TT for information) with 5% OCV.
  No other corner was run.

Latency
-------

The LLRs of the sample word that enters in cycle c leave in cycle c+134 at
``BLOCK_LEN`` = 192. From the sample pins to any tile's sample port there are
three registers, and three from any tile's LLR port to the LLR pins.
