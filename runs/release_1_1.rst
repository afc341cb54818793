Release 1.1
===========

Release 1.1 trims the tile and closes the top again on the smaller tile.
The release run rebuilt both levels from RTL on a clean checkout of commit
9e6b150, with an empty build folder, and signed them off at the release
bars::

    make FLOW_THREADS=8 signoff SIGNOFF_FLAGS=--release
    make FLOW_THREADS=8 views

The checkout stood where the lock check applies, and it passed at both
levels. ``make signoff`` ended with status 0 after 65 minutes (3,888 s).
``make views`` followed and failed after 17 minutes, in its last check:
the hand-off SDC's port group slacks differed from the repository's
constraints by up to 1.61 ps on 23 of 84 slacks, against 0.5 ps. The
hand-off SDC then came as one file for each mode and corner (3c69565 tried
a better single register first and still missed by 1.51 ps; f353a9c).
Those two commits change only the views recipe in ``Makefile`` and the
hand-off scripts (``scripts/handoff_sdc_resolve.tcl``, and
``scripts/handoff_sdc_pick.tcl``, which the first added and the second
removed), which no layout stage reads. The same checkout was moved to f353a9c
and ``make views`` run again on the same build: it rebuilt no layout and
ended with status 0 after 16 minutes.

The whole run was then repeated on a clean checkout of 708b6b1, again with
an empty build folder. The commits after f353a9c change documents and
records only. ``make signoff SIGNOFF_FLAGS=--release`` ended with status 0
after 68 minutes (4,054 s), with the same verdicts and own-check lines as
the first run, and ``make views`` then ended with status 0 after 17 minutes
(1,001 s), every check passing. Both levels' layouts and the top's views
came out byte for byte as in the tables below.

What changed since release 1.0.1
--------------------------------

- The sample store's RTL: the broadcast word is rotated once by its ring
  position mod 3 (7ed1d03), and the shared first level of the descending
  read is kept as a net (9897d22). Function and latency are unchanged
  (``make capture-compare`` against release 1.0.1's store, design review
  rows C1 to C6).
- Synthesis maps the tile at its longest effort, and the tile's hold repair
  may use the kit's delay cells. The tile's logic at synthesis is 1,557.7
  um2 against 1,946.2 (-20.0%), and its square is 82.674 x 82.620 um.
- The top derives its outline, clock feed and output-branch repeaters from
  the tile; its tiles' port-register insertion is measured flat (187 ps),
  its M8 straps step from the notch's edge, and the tile views check bounds
  the crossings between ``clk`` and ``apb_pclk`` with the clocks' latency.
- The top's placement holds the tile pin repeaters while it improves wire
  length, and its ECO sizes up a BUFx4f whose slow net crosses a tile
  (457d925).
- ``runs/signoff.csv`` holds the figures of the record run on 457d925
  (9e6b150).

``runs/tile_area_recovery.rst`` gives each attempt with its result.

Layouts
-------

The layouts of both release runs equal those of the record run on the
working build of 457d925, whose flow, constraints, RTL and scripts are
those of 9e6b150, by sha256:

=============================  ==================
file                           sha256 (first 16)
=============================  ==================
``mlse_tile/6_final.def``      946bf4ed9f6f28f9
``mlse_tile/6_final.v``        a8b0697d2517d7af
``mlse_top/6_final.def``       2b8e76ff9aadc3da
``mlse_top/7_eco.def``         fdefc61d2cb34527
``mlse_top/7_eco.v``           df5ce77ab2ae2876
=============================  ==================

Every sign-off figure of both levels equals the record run's, but the
RTL simulation's run time.

Verdicts
--------

::

    SIGNOFF PASS mlse_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mlse_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The project's own checks on the same layouts, in the order that ``make
signoff`` runs them (lines shortened)::

    scan-flush-tile: PASS 4 chains, 5913 flops, 23664 shifts, 94660 output bits and 76869 flop states as the chain order says
    scan-flush-top: PASS 16 chains, 97804 flops, 122260 shifts, 1956176 output bits and 1662668 flop states as the chain order says
    xreset-netlist-tile: PASS no unknown control output in 220 cycles after reset, 8 LLR words, 1 tuples
    xreset-netlist-top: PASS 654 core cycles and 59 APB cycles checked
    flat-timing: PASS func SS setup 38.6 ps (into tiles 135.1, out of tiles 638.6), hold 18.5 ps
    flat-timing: PASS func FF setup 316.3 ps (into tiles 458.2, out of tiles 765.4), hold 10.4 ps
    flat-timing: PASS shift SS setup 1265.4 ps (into tiles 5205.4, out of tiles 9707.6), hold 18.5 ps
    flat-timing: PASS shift FF setup 1510.6 ps (into tiles 5533.9, out of tiles 9834.4), hold 10.4 ps
    slvt-share: PASS mlse_tile SLVT 0.96% of 24541 cells (235 SLVT, limit 25%)
    slvt-share: PASS mlse_top SLVT 18.27% of 36937 cells (6749 SLVT, limit 25%), 16 mlse_tile not counted
    boundary-skew: PASS func SS worst skew +14.3 ps at u_tile_1/llr_data[36] (top minus tile, limit 30)
    boundary-skew: PASS func FF worst skew -14.1 ps at u_tile_9/smp_data[127] (top minus tile, limit 30)
    tile-views-check: PASS SS setup 6608 pins paired, largest difference -4.1 ps at u_tile_3/scan_in[0]
    tile-views-check: PASS FF hold 6607 pins paired, largest difference +3.4 ps at u_tile_14/scan_in[0]
    top-views-check: PASS SS setup 414 ports paired, largest difference +8.5 ps at apb_pslverr (model 336.9, flat 345.4)
    top-views-check: PASS FF hold 412 ports paired, largest difference -4.5 ps at apb_pwdata[13] (model 44.6, flat 40.1)
    check tile floorplan: CHECK PASS
    check top floorplan: 0 failed
    latency            pass
                       FIGURE smp_to_tile_cycles 3
                       FIGURE tile_to_llr_cycles 3
                       FIGURE latency_lane0_cycles 134

Figures
-------

======================================  ============  ============
figure                                  mlse_tile     mlse_top
======================================  ============  ============
setup slack at SS                       +46.2 ps      +38.9 ps
hold slack (worst corner, FF)           +10.4 ps      +12.0 ps
port skew                               9.2 ps        11.5 ps
mean clock arrival at port registers    181 ps SS     562 ps SS
static IR drop, worst rail              0.45%         0.93%
power at TT, workload                   12.6 mW       226.7 mW
placed cells                            24,541        36,937
synthesized cells                       19,736        11,070
die area                                6,831 um2     214,790 um2
routed utilization                      64.5%         56.2%
mutants caught, all and control         96.7%, 95%    100%, 80%
======================================  ============  ============

The survivors of the mutant draws: in the top, 92 and 108 (a tile's
``current_base``), 93 (``front_level_load`` inverted) and 106 (``back_tag``
loaded in every cycle); in the tile, 113 (``front_level_load`` stuck at 1)
and 18, which inverts bit 5 of the front pipe's reset write, the reset
value of its ``acquisition`` bit. Each is answered in
``runs/mutants_1.rst``, 18 as mutant 20 there, which made the same change
to the same bit. The testbench was locked for this release, so no test was
added.

Hand-off views
--------------

``make views`` built every view into ``build/views`` with its manifest.
The top's views and the hand-off SDC files, the same in the second make
views on f353a9c and in the run on 708b6b1:

===========================  ============  ==============  ================
file                         bytes         stage           sha256 (first 16)
===========================  ============  ==============  ================
``mlse_top.lef``             103,149       top-views       f0e1635edb68223b
``mlse_top_SS.lib``          2,283,466     top-views       d6b3074e969510bd
``mlse_top_TT.lib``          2,207,003     top-views       3c921cc8b7f280ac
``mlse_top_FF.lib``          2,193,583     top-views       feb01e7e6533708e
``mlse_top_func_SS.sdc``     5,162         views-collect   4b6e6a11d4f0fb0d
``mlse_top_func_TT.sdc``     5,090         views-collect   c273f530b430ce13
``mlse_top_func_FF.sdc``     5,162         views-collect   2a121f58d9104682
``mlse_top_shift_SS.sdc``    4,964         views-collect   c34aa8911df42076
``mlse_top_shift_TT.sdc``    4,892         views-collect   b94325087f4d0169
``mlse_top_shift_FF.sdc``    4,964         views-collect   02877bf1d462c322
===========================  ============  ==============  ================

Why one hand-off SDC would not do: a port budget counts from its reference
pin's late arrival for setup and its early arrival for hold. The register
that sign-off's procedure picks with SS, TT and FF loaded together,
``u_dist.u_horizontal.feed[101]$_DFF_P_/CLK``, lies within 0.11 ps of the
mean arrival at every corner, but at SS its late arrival is 601.54 ps and
its early 522.23 ps, where the register that sign-off picks at SS alone,
``u_dist.u_vertical.feed[70]$_DFF_P_/CLK``, has 599.93 and 523.62 ps
(measured on this layout in a session of SS alone). Over all registers of
``clk``, the nearest to sign-off's own in both at every corner was 1.51 ps
away at SS. In release 1.0.1 one register had fit, within 0.28 ps.

The checks of ``make views`` on 708b6b1, from the empty build folder,
shortened::

    CHECK PASS SS mlse_top_func.sdc: clk u_dist.u_vertical.feed[70]$_DFF_P_/CLK, apb_pclk u_cfg_cdc.status[27]$_DFFE_PP_/CLK
    CHECK PASS TT mlse_top_func.sdc: clk u_adapt.held[40]$_DFFE_PP_/CLK, apb_pclk u_cfg_cdc.status[65]$_DFFE_PP_/CLK
    CHECK PASS FF mlse_top_func.sdc: clk u_adapt.queue_smp[25][5]$_DFFE_PP_/CLK, apb_pclk u_cfg_cdc.status[65]$_DFFE_PP_/CLK
    CHECK PASS mlse_tile in build/views/mlse_top.gds: 16 placements, 6932818 shapes each, 82.674 x 82.620 um
    CHECK PASS read: mlse_top.lef reads with the kit's technology LEF, no warning or error
    CHECK PASS placement: one instance at (5.760, 5.760) R0; pin access found 1846 access points for 432 signal pins, none without
    CHECK PASS size: SIZE 464.130 BY 462.780, the die's bounding box 0.000 0.000 464.130 462.780
    CHECK PASS pins: 432 signal pins equal the layout's in name, direction, use, layer and shape (118 on M6, 314 on M7)
    CHECK PASS supply: pins equal the layout's straps on M8 M9: VDD 84 straps, ...; VSS 85 straps, ...
    CHECK PASS mlse_top_with_tiles.v mlse_top links: 986166 leaf instances (429593 timed, 556573 fill, decap and tap)
    CHECK PASS mlse_top_func_SS.sdc reads with no warning: clocks apb_pclk clk, worst setup slack 180.7 ps without parasitics
    CHECK PASS handoff-sdc 84 slacks within 0.5 ps, largest difference +0.00 ps

The shift mode's files name the same registers, and each of the six files
read with no warning. The comparison was seen to fail on this layout twice
before, with one file a mode (23 and 30 of 84 slacks over 0.5 ps).

After each release run, ``make own-checks-bad`` on its build saw every
own check fail on its bad input, none missed. The lines of the run on
708b6b1, the same as the first run's::

    own-checks-bad: seen to fail, two neighbours swapped in the chain order: scan-flush-tile: FAIL 4 errors in 4 chains of 5913 flops
    own-checks-bad: seen to fail, the buffer on rst left unconnected: xreset-netlist-tile: FAIL 441 errors in 220 cycles checked
    own-checks-bad: seen to fail, every scan flop and inverter swapped to SLVT: slvt-share: FAIL mlse_tile SLVT 39.96% of 24541 cells (9807 SLVT, limit 25
    own-checks-bad: seen to fail, every second net left out of the tile's SPEF: flat-timing: FAIL func SS 206464 loaded nets without parasitics, 204416 of
    own-checks-bad: seen to fail, a hold buffer as the root of each tile's clock tree: boundary-skew: FAIL func SS worst skew -112.8 ps at u_tile_9/smp_data[142] (top minus tile, limit 30), 7792 register pairs, 384 tile outputs unread
    own-checks-bad: seen to fail, the tile's FF view read at SS: tile-views-check: FAIL SS setup 4190 pins over 10.0 ps, first u_tile_0/scan_out[3]
    own-checks-bad: seen to fail, the top's FF model read at SS: top-views-check: FAIL SS setup 413 ports over 10.0 ps, first scan_out[15]

Scan enable
-----------

The integration notes give the scan enable's delay from the pin. On the
layouts of the run on 708b6b1 it was read in a session of the router's
shell with sign-off's parasitics, the flat loader of the own checks and the
constraints of the ``func`` mode with ``scan_en`` left free, by
``report_checks -from [get_ports scan_en]`` over all 100,108 endpoints that
it reaches. The latest arrival was 1,070 to 1,072 ps after the pin at SS
(``u_dist.u_horizontal.feed[234]$_DFF_P_/SE``, the rising and falling pin
arrivals differ by 2.3 ps) and 652.6 ps at FF
(``u_tile_14/u_ctrl.front_levels[5]$_DFFE_PP_/SE``). Release 1.0's figure
of 1,100.9 ps came from the worst path by slack of each clock group, not
from every endpoint. This is a reading, not a check.

TT views, after the release
---------------------------

Both views checks gained setup and hold at TT after the run (2c33357,
18349a0). Run alone on the layouts and views of this release (the record
run's build, whose layouts, views and parasitics equal the release run's
but for the SPEF date line), the four new cases passed::

    tile-views-check: PASS TT setup 6608 pins paired, largest difference -3.9 ps at u_tile_3/scan_in[0] (view 5615.2, flat 5611.3)
    tile-views-check: PASS TT hold 6607 pins paired, largest difference +2.6 ps at u_tile_3/scan_in[0] (view 179.4, flat 181.9)
    top-views-check: PASS TT setup 414 ports paired, largest difference +6.8 ps at apb_pslverr (model 477.1, flat 483.9)
    top-views-check: PASS TT hold 412 ports paired, largest difference -5.6 ps at apb_pwdata[13] (model 53.9, flat 48.3)

The SS and FF lines were unchanged. With the SS view read for hold at TT,
``make own-checks-bad`` saw both new cases fail (tile 6,593 pins over
10 ps, top 399 ports), and its seven older cases failed as before.

The whole run was then made once more on a clean checkout of 763e315,
which holds the new cases, from an empty build folder. ``make signoff
SIGNOFF_FLAGS=--release`` ended with status 0 after 3,846 s with SIGNOFF
PASS at both levels and every own check passing, the eight views cases
with the lines above among them. ``make views`` ended with status 0 after
926 s, every check passing. The layouts and the top's views were those of
the tables above, byte for byte, and ``make own-checks-bad`` on that build
saw all nine cases fail.

Two later commits tidy the checks without changing a line they print
(91f0856, fae1cd0). Flat timing and boundary skew no longer need the TT
parasitics, which only the views checks read, and the views compare
scripts no longer repeat the case test of the timing scripts before them.
On the record run's build the eight views cases and the nine bad-input
cases gave the same lines.

Not run
-------

Only OpenSTA has read the hand-off SDC, and only OpenROAD and KLayout the
abstract. No chip-level placement or routing was run with the abstract. The
top views check compares the ``func`` mode only. In the runs on 9e6b150 and
708b6b1 it compared setup at SS and hold at FF, so the TT model was
checked only after them (TT views, after the release). Leakage at SS, dynamic drop and
electromigration were not computed. The latency bench measures block phase
0 only.
