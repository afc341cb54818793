Release 1.2
===========

Release 1.2 redesigns both clock trees (run record "Clock trees for release
1.2"). The release run rebuilt both levels from RTL on a clean checkout of
commit ac965b4, with an empty build folder, and ran the whole sign-off at
the release bars, the project's own checks and the hand-off views::

    make FLOW_THREADS=8 signoff SIGNOFF_FLAGS=--release
    make FLOW_THREADS=8 views

The checkout stood where the lock check applies, and it passed at both
levels. ``make signoff`` ended with status 0 after 59 minutes (3,516 s). Both levels ended SIGNOFF PASS at the
release bars, ``mlse_tile`` with 28 checks passed and ``mlse_top`` with 30,
the comparison with ``runs/signoff.csv`` among them (16 of 16 items at the
top). ``make views`` then ended with status 0 after 13 minutes (788 s),
with every view rebuilt and checked: the top's abstract (openings, layers,
432 signal pins, supply), the netlist with the tiles, the six hand-off SDC
files read with no warning, and their port-group slacks within 0.00 ps of
the repository's constraints over 84 slacks. The hand-off SDC names these
reference registers, the same in both modes::

    SS  clk u_adapt.present[25]$_DFFE_PP_/CLK, apb_pclk u_apb_rst_sync.rst$_DFF_PN1_/CLK
    TT  clk u_adapt.cache_lvl[0][40]$_DFFE_PP_/CLK, apb_pclk u_cfg_cdc.status[63]$_DFFE_PP_/CLK
    FF  clk u_coll.u_centre.centre[41]$_DFF_P_/CLK, apb_pclk u_cfg_cdc.status[24]$_DFFE_PP_/CLK

Sign-off and own checks
-----------------------

::

    SIGNOFF PASS mlse_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mlse_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    scan-flush-tile: PASS 4 chains, 5913 flops, 23664 shifts, 94660 output bits and 76869 flop states as the chain order says
    scan-flush-top: PASS 16 chains, 97804 flops, 122260 shifts, 1956176 output bits and 1662668 flop states as the chain order says
    xreset-netlist-tile: PASS no unknown control output in 220 cycles after reset, 8 LLR words, 1 tuples
    xreset-netlist-top: PASS 654 core cycles and 59 APB cycles checked
    flat-timing: PASS func SS setup 51.2 ps (into tiles 98.0, out of tiles 574.2), hold 27.7 ps (into tiles 89.0, out of tiles 85.0), setup TNS 0.0 ps
    flat-timing: PASS func FF setup 353.0 ps (into tiles 428.6, out of tiles 746.4), hold 6.7 ps (into tiles 46.9, out of tiles 40.3), setup TNS 0.0 ps
    flat-timing: PASS shift SS setup 1187.9 ps (into tiles 5001.5, out of tiles 9643.2), hold 27.7 ps (into tiles 89.0, out of tiles 85.0), setup TNS 0.0 ps
    flat-timing: PASS shift FF setup 1467.4 ps (into tiles 5446.7, out of tiles 9815.4), hold 6.7 ps (into tiles 46.9, out of tiles 40.3), setup TNS 0.0 ps
    slvt-share: PASS mlse_tile SLVT 2.29% of 24125 cells (552 SLVT, limit 25%)
    slvt-share: PASS mlse_top SLVT 22.15% of 34691 cells (7684 SLVT, limit 25%), 16 mlse_tile not counted
    boundary-skew: PASS func SS worst skew +24.6 ps at u_tile_13/adp_smp[5] (top minus tile, limit 30), 7792 register pairs, 384 tile outputs unread; insertion 381.7 to 403.1 ps at tile port registers, 397.1 to 412.5 ps at the top's
    boundary-skew: PASS func FF worst skew -21.6 ps at u_tile_11/lvl_data[13] (top minus tile, limit 30), 7792 register pairs, 384 tile outputs unread; insertion 264.9 to 286.7 ps at tile port registers, 260.1 to 281.6 ps at the top's
    tile-insertion: PASS func SS mean 125.6 ps, the top pads to 126.1 ps
    tile-views-check: PASS SS setup 6608 pins paired, largest difference +5.2 ps at u_tile_2/scan_in[0] (view 5275.8, flat 5281.0), worst slack 98.3 by the view and 98.0 flat, 400 unconstrained in both, 96 pins with tile registers at both ends (+12.4 to +15.0 ps)
    tile-views-check: PASS FF hold 6607 pins paired, largest difference +7.5 ps at u_tile_15/scan_in[0] (view 266.1, flat 273.6), worst slack 39.5 by the view and 40.3 flat, 401 unconstrained in both, 96 pins with tile registers at both ends (+8.4 to +10.0 ps)
    tile-views-check: PASS TT setup 6608 pins paired, largest difference -3.8 ps at u_tile_15/scan_in[0] (view 5450.7, flat 5446.8), worst slack 312.4 by the view and 312.2 flat, 400 unconstrained in both, 96 pins with tile registers at both ends (+9.6 to +11.7 ps)
    tile-views-check: PASS TT hold 6607 pins paired, largest difference +3.0 ps at u_tile_15/scan_in[0] (view 350.6, flat 353.6), worst slack 61.0 by the view and 62.2 flat, 401 unconstrained in both, 96 pins with tile registers at both ends (+9.7 to +11.6 ps)
    top-views-check: PASS SS setup 414 ports paired, largest difference +2.8 ps at apb_paddr[7] (model 308.7, flat 311.5), worst slack -156.0 by the model and -155.6 flat, 16 with no timed path in either run
    top-views-check: PASS FF hold 412 ports paired, largest difference -2.2 ps at apb_pwdata[6] (model 54.9, flat 52.7), worst slack -237.7 by the model and -237.6 flat, 18 with no timed path in either run
    top-views-check: PASS TT setup 414 ports paired, largest difference +2.6 ps at apb_pwdata[6] (model 5237.9, flat 5240.5), worst slack 0.7 by the model and 1.0 flat, 16 with no timed path in either run
    top-views-check: PASS TT hold 412 ports paired, largest difference -2.2 ps at apb_pwdata[6] (model 84.7, flat 82.5), worst slack -270.1 by the model and -270.0 flat, 18 with no timed path in either run
    check tile floorplan: CHECK PASS
    check top floorplan: 0 failed

What changed since release 1.1
------------------------------

- The tile's clock tree is laid out from its registers: an SLVT BUFx24 root
  halfway from the pin to their centroid, BUFx16f trunks, BUFx12f region
  buffers and BUFx6f leaves, clock gates of ICGx3, all SLVT, four cells to
  every register (88c2c6c, 37f1cd2), and its hold is repaired once more on
  extracted wires after detailed routing.
- The top's tree reaches each tile pin through three wires of equal length
  from a hub at the spine's inner corner, and the spine's groups through a
  shared trunk with the shared pads and two wires to each tap; every clock
  cell is SLVT; the balance pads after global routing and only sizes in the
  ECO; the groups aim 8 ps after the tiles' port registers (ce34cf5 and
  later, 05dbbe9).
- The top's hold repair may use the kit's delay cells, and its ECO repairs
  setup with 45 ps in hand.
- The own checks gained ``tile-insertion`` (the tiles' port-register
  insertion against the top's setting); the boundary skew's bad input slows
  the new tile root.
- ``runs/signoff.csv`` holds the figures of the record runs on 37f1cd2
  (tile) and 05dbbe9 (top).

Bad inputs
----------

``make -f tools/checks.mk own-checks-bad`` on the record build of the same
layouts, after the release run, saw all ten cases fail as they should,
among them the two that release 1.2 changed or added::

    own-checks-bad: seen to fail, a hold buffer as the root of each tile's clock tree: boundary-skew: FAIL func SS worst skew -219.8 ps at u_tile_14/smp_data[138] (top minus tile, limit 30)
    own-checks-bad: seen to fail, the same root against the top's setting: tile-insertion: FAIL func SS mean 365.8 ps, the top pads to 126.1 ps

Layouts
-------

The release run's layouts equal those of the record build byte for byte
(sha256, first 16 digits):

=========================  ================
file                       sha256
=========================  ================
``mlse_tile/6_final.def``  8f49069ed70c4630
``mlse_tile/6_final.v``    17fe0970d696cae5
``mlse_top/7_eco.def``     16ce42f888a50c59
``mlse_top/7_eco.v``       85412f8bb0541077
=========================  ================

The tile's layout is that of the tile record run on 37f1cd2, and the top's
that of the top record run on 05dbbe9. The commits after ac965b4 change
documents and records, and remove unused procedures and correct comments
in the top's clock scripts (bb1d78f), after which a rebuild from the tree
stage gave the same ``4_cts.def``, ``7_eco.def`` and ``7_eco.v``.

Figures
-------

======================================  ============  ============
figure                                  mlse_tile     mlse_top
======================================  ============  ============
setup slack at SS                       +51.7 ps      +68.0 ps
hold slack (worst corner, FF)           +11.6 ps      +12.0 ps
port skew                               9.7 ps        13.0 ps
mean clock arrival at port registers    131.8 ps SS   403.8 ps SS
register clock slew at TT               33.9 ps       39.7 ps
static IR drop, worst rail              0.39%         0.93%
power at TT, workload                   12.6 mW       224.5 mW
placed cells                            24,125        34,691
die area                                6,831 um2     214,790 um2
======================================  ============  ============

Not run
-------

No chip-level flow read the new views. The record runs were made on the
development build, not on a clean checkout; the release run rebuilt their
layouts. Flat hold at FF (+6.7 ps) is below the +10 ps that release 1.2
aimed at; the flat-timing check itself passes at zero and above.
