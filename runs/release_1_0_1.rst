Release 1.0.1
=============

Release 1.0.1 adds hand-off views that a chip team can read with its own
tools: the top's abstract, the top's timing models at SS, TT and FF, and
SDC files that hold SDC commands only. It leaves the layout of release 1.0
as it was. The release run rebuilt both levels from RTL on a clean checkout
of commit 1462e0c, with an empty build folder, and signed them off at the
release bars::

    make FLOW_THREADS=8 signoff SIGNOFF_FLAGS=--release
    make FLOW_THREADS=8 views

The checkout stood where the lock check applies, and it passed at both
levels. The run started at 02:50 and ``make signoff`` ended with status 0
at 03:57, after 67 minutes. ``make views`` followed and ended with status 0
after 19.5 minutes.

What changed since release 1.0
------------------------------

- The top's ECO stage copies its last extraction as the hand-off SPEF
  ``mlse_top.spef`` and no longer writes ``7_eco.spef``, which nothing read.
  The final layout is extracted once, where ``flow/top.mk`` had extracted
  it a second time.
- ``flow/mlse_top/abstract.tcl`` writes ``mlse_top.lef`` from the final DEF,
  and ``scripts/top_lef_check.tcl`` checks it against that DEF in ``make
  views`` (``runs/top_abstract_1.rst``).
- ``flow/mlse_top/views.tcl`` writes ``mlse_top_SS.lib``, ``mlse_top_TT.lib``
  and ``mlse_top_FF.lib``, one corner a session, and the top views check in
  ``make signoff`` holds them to flat timing (``runs/top_views_check_1.rst``).
- ``scripts/handoff_sdc.tcl`` writes the hand-off SDC as plain SDC, with the
  port budgets' reference registers that ``scripts/handoff_sdc_resolve.tcl``
  resolves on the final layout. ``make views`` reads each file alone and
  compares its port group slacks with the repository's constraints
  (``runs/handoff_sdc_1.rst``). The repository's constraint files are
  unchanged.

Layouts
-------

The layouts of release 1.0 were not kept, because databases, DEF and
netlists are not committed. The reference is a rebuild of release 1.0's
flow (commit 14b4188, whose flow, constraints, RTL and scripts equal those
of 9056628, the release 1.0 run's commit) made at the start of this work
with ``make FLOW_THREADS=8 views``. Its views have the byte counts that
``runs/release_1_0.rst`` lists for the release 1.0 run, but for the SPEF
files' date lines. The release run's files against that rebuild, by
sha256:

=============================  ==================  =====================================
file                           sha256 (first 16)   against release 1.0
=============================  ==================  =====================================
``mlse_tile/6_final.def``      b72fce163eb423d9    identical
``mlse_tile/6_final.v``        aef21d057062359e    identical
``mlse_top/6_final.def``       e536ab4c9aa605a6    identical
``mlse_top/6_final.v``         800aafd6b308f7e4    identical
``mlse_top/7_eco.def``         074dc4a8f16332c8    identical
``mlse_top/7_eco.v``           61fa379f4f5aea87    identical
``mlse_top/mlse_top.spef``     a8f66f82d4f1d970    identical but for its ``*DATE`` line
``mlse_tile/6_final.spef``     5fdc8b1684d938bc    identical but for its ``*DATE`` line
``mlse_top/7_eco.gds``         --                  differs only in the dates of 1 library
                                                   and 354 structure records
``mlse_tile/6_final.gds``      --                  differs only in the dates of 1 library
                                                   and 145 structure records
=============================  ==================  =====================================

The GDS files were compared record by record: both have the same records
in the same order, and only the date fields of ``BGNLIB`` and ``BGNSTR``
records differ. The ECO stage's change was first proved on the working
build at commit 63e5b7b, where the ECO was run again on the same final
database and gave the same ``7_eco.def`` and ``7_eco.v``, and a
``mlse_top.spef`` equal to the one that ``flow/top.mk`` had extracted but
for the date line.

Verdicts
--------

::

    SIGNOFF PASS mlse_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mlse_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The project's own checks on the same layouts, in the order that ``make
signoff`` runs them::

    scan-flush-tile: PASS 4 chains, 5913 flops, 23664 shifts, 94660 output bits and 76869 flop states as the chain order says
    scan-flush-top: PASS 16 chains, 97804 flops, 122260 shifts, 1956176 output bits and 1662668 flop states as the chain order says
    xreset-netlist-tile: PASS no unknown control output in 220 cycles after reset, 8 LLR words, 1 tuples
    xreset-netlist-top: PASS 654 core cycles and 59 APB cycles checked
    flat-timing: PASS func SS setup 19.3 ps (into tiles 87.0, out of tiles 32.1), hold 19.6 ps
    flat-timing: PASS func FF setup 290.9 ps (into tiles 424.1, out of tiles 413.0), hold 10.3 ps
    flat-timing: PASS shift SS setup 1151.7 ps, hold 19.6 ps
    flat-timing: PASS shift FF setup 1421.3 ps, hold 10.3 ps
    slvt-share: PASS mlse_tile SLVT 2.66% of 28592 cells (761 SLVT, limit 25%)
    slvt-share: PASS mlse_top SLVT 11.99% of 36958 cells (4433 SLVT, limit 25%), 16 mlse_tile not counted
    boundary-skew: PASS func SS worst skew -21.1 ps at u_tile_0/cfg_tag[3] (top minus tile, limit 30)
    boundary-skew: PASS func FF worst skew -21.5 ps at u_tile_0/adp_tag[3] (top minus tile, limit 30)
    tile-views-check: PASS SS setup 6608 pins paired, largest difference +1.9 ps at u_tile_10/llr_data[133]
    tile-views-check: PASS FF hold 6608 pins paired, largest difference +4.7 ps at u_tile_3/scan_in[0]
    top-views-check: PASS SS setup 414 ports paired, largest difference +4.3 ps at apb_prdata[1] (model 237.5, flat 241.9)
    top-views-check: PASS FF hold 412 ports paired, largest difference -2.8 ps at apb_prdata[1] (model 225.0, flat 222.2)
    check tile floorplan: CHECK PASS
    check top floorplan: 0 failed
    latency            pass    0.284 s
                       FIGURE smp_to_tile_cycles 3
                       FIGURE tile_to_llr_cycles 3
                       FIGURE latency_lane0_cycles 134

The top views check is new in this release. It read sign-off's own
parasitics of the run, where its first runs (``runs/top_views_check_1.rst``)
had read the hand-off SPEF files, and gave the same figures.

Figures
-------

Sign-off's figures equal those of release 1.0 but one. The tile's control
draw of mutants caught 20 of 20 (4 more proved equivalent), where the
release 1.0 run caught 19 of 20. Why the two runs drew differently was not
looked into, and both pass the limit of 70%.

======================================  ============  ============
figure                                  mlse_tile     mlse_top
======================================  ============  ============
setup slack at SS                       +59.2 ps      +20.2 ps
hold slack (worst corner, FF)           +10.3 ps      +12.2 ps
port skew                               3.5 ps        14.5 ps
mean clock arrival at port registers    198 ps SS     604 ps SS
static IR drop, worst rail              0.31%         0.98%
power at TT, workload                   14.3 mW       253.5 mW
placed cells                            28,592        36,958
synthesized cells                       22,801        11,070
die area                                7,512 um2     233,840 um2
mutants caught, all and control         96.7%, 100%   100%, 75%
======================================  ============  ============

Hand-off views
--------------

``make views`` built every view into ``build/views`` with its manifest.
The new files:

===========================  ============  ==============  ================
file                         bytes         stage           sha256 (first 16)
===========================  ============  ==============  ================
``mlse_top.lef``             104,025       top-views       96c1d5035a8cb07d
``mlse_top_SS.lib``          2,163,410     top-views       0432446355881ae0
``mlse_top_TT.lib``          2,125,964     top-views       4fbc8fd8b1ce0621
``mlse_top_FF.lib``          2,114,156     top-views       a6c316f4f159d964
``mlse_top_func.sdc``        5,178         views-collect   43edf0a2e581c11c
``mlse_top_shift.sdc``       4,980         views-collect   1ef81f39aa3ad428
===========================  ============  ==============  ================

Each is byte-identical to the file of the same name that the working build
wrote from the rebuilt release 1.0 layout. The other views have the byte
counts of release 1.0, but for the two SPEF files, whose date lines are one
byte shorter. The checks of ``make views``, shortened::

    CHECK PASS SS+TT+FF mlse_top_func.sdc: clk {u_cfg_cdc.status_hold[47]$_DFFE_PP_/CLK}, apb_pclk {u_cfg_cdc.status[69]$_DFFE_PP_/CLK}
    CHECK PASS SS+TT+FF mlse_top_shift.sdc: clk {u_cfg_cdc.status_hold[47]$_DFFE_PP_/CLK}, apb_pclk {u_cfg_cdc.status[69]$_DFFE_PP_/CLK}
    CHECK PASS mlse_tile in build/views/mlse_top.gds: 16 placements, 7906811 shapes each, 86.670 x 86.670 um
    CHECK PASS read: mlse_top.lef reads with the kit's technology LEF, no warning or error
    CHECK PASS macro: class BLOCK, origin 0 0, symmetry X 1 Y 1 R90 0
    CHECK PASS placement: one instance at (5.760, 5.760) R0; pin access found 1846 access points for 432 signal pins, none without
    CHECK PASS size: SIZE 484.110 BY 483.030, the die's bounding box 0.000 0.000 484.110 483.030
    CHECK PASS outline: ... equal to the die's 6 corners; the notch ... is free on every layer; ...
    CHECK PASS openings: 3736 layout shapes within 1.000 um of the outline on M6 and M7 ... none of another net inside one
    CHECK PASS layers: the layout uses LVTN LVTP SLVTN SLVTP M1 V1 ... M9; obstructed LVTN LVTP SLVTN SLVTP M1 V1 ... M9
    CHECK PASS pins: 432 signal pins equal the layout's in name, direction, use, layer and shape (118 on M6, 314 on M7)
    CHECK PASS supply: pins equal the layout's straps on M8 M9: VDD 87 straps, ...; VSS 88 straps, ...
    CHECK PASS mlse_top_with_tiles.v mlse_top links: 1094837 leaf instances (494430 timed, 600407 fill, decap and tap)
    CHECK PASS mlse_top_func.sdc reads with no warning: clocks apb_pclk clk, worst setup slack 148.1 ps without parasitics
    CHECK PASS mlse_top_shift.sdc reads with no warning: clocks apb_pclk clk, worst setup slack 1538.1 ps without parasitics
    CHECK PASS handoff-sdc 84 slacks within 0.5 ps, largest difference +0.28 ps

Each new check was seen to fail on a bad input before the run: the
abstract's check on edited copies of the abstract, the top views check on
the FF model read at SS (a case of ``make own-checks-bad``), the read check
on release 1.0's SDC, which sources the installed procedures, and the
comparison on SDC files with the registers picked at SS and FF only. The
records of the three views give those cases. After the run, ``make own-checks-bad``
on the release build saw every own check fail on its bad input, the new
case among them::

    own-checks-bad: seen to fail, the top's FF model read at SS: top-views-check: FAIL SS setup 414 ports over 10.0 ps, first scan_out[4]

Not run
-------

Only OpenSTA has read the hand-off SDC, and only OpenROAD and KLayout the
abstract. No chip-level placement or routing was run with the abstract, and
no router joined a strap to its supply pins. The top views check compares
the ``func`` mode only, setup at SS and hold at FF, so the TT model is not
checked. Leakage at SS, dynamic drop and electromigration were not
computed. The latency bench measures block phase 0 only, because every
block starts at lane 0 at L = 192.

After the release
-----------------

Commit c34a2bc, after the tag, gives the own checks one proc for the kit's
Liberty of a corner and lets the top views check name the core period and
reset ports itself. Rerun on the release build, flat timing, boundary skew
and the tile and top views checks gave the same verdicts and byte-identical
pin and port tables, the views read checks the same lines, and every case
of ``make own-checks-bad`` failed as before.
