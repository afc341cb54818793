Release 1.0
===========

The release run rebuilt both levels from RTL on a clean checkout of commit
9056628, with an empty build folder, and signed them off at the release
bars::

    make FLOW_THREADS=8 signoff SIGNOFF_FLAGS=--release
    make FLOW_THREADS=8 views

The checkout stood where the lock check applies, and it passed at both
levels. At the release bars nothing may stay open, and the main figures must
lie within 2% of ``runs/signoff.csv``, which the commit before the run had
renewed for the top (``runs/mlse_top_closure_2.rst``). The run started at
21:41 and ended with the views at 22:50, on 15 cores shared with a
landing run for the first 12 minutes.

Verdicts
--------

::

    SIGNOFF PASS mlse_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mlse_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The tile's sign-off report was written at 21:51, the top's ECO layout at
22:04 and its sign-off report at 22:33. The project's own checks on the same
layouts followed, in the order that ``make signoff`` runs them::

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
    check tile floorplan: CHECK PASS
    check top floorplan: 0 failed
    latency            pass    0.147 s
                       FIGURE smp_to_tile_cycles 3
                       FIGURE tile_to_llr_cycles 3
                       FIGURE latency_lane0_cycles 134

``make signoff`` ended with status 0 after 68 minutes.

Figures
-------

======================================  ============  ============
figure                                  mlse_tile     mlse_top
======================================  ============  ============
setup slack at SS                       +59.2 ps      +20.2 ps
hold slack (worst corner, FF)           +10.3 ps      +12.2 ps
port skew                               3.5 ps        14.5 ps
mean clock arrival at port registers    198 ps SS,    604 ps SS,
                                        118 ps FF     354 ps FF
static IR drop, worst rail              0.31%         0.98%
power at TT, workload                   14.3 mW       253.5 mW
placed cells                            28,592        36,958
synthesized cells                       22,801        11,070
die area                                7,512 um2     233,840 um2
lines and branches covered              100%, 98.9%   100%, 100%
mutants caught, all and control         96.7%, 95%    100%, 75%
======================================  ============  ============

The top's power includes the 16 tiles at the tile run's 14.3 mW each. Its
layout is byte-identical to run 20 (``runs/mlse_top_closure_2.rst``), and
the tile's to every tile since the signed-off run of fc46148.

Hand-off views
--------------

``make views`` built every view of the integration notes into
``build/views`` with its manifest:

===========================  ============  ==============
file                         bytes         stage
===========================  ============  ==============
``mlse_tile.lef``            72,920        tile-final
``mlse_tile_SS.lib``         1,237,693     tile-final
``mlse_tile_TT.lib``         1,255,002     tile-final
``mlse_tile_FF.lib``         1,234,717     tile-final
``mlse_tile.gds``            39,171,144    tile-final
``mlse_tile.v``              4,787,422     tile-final
``mlse_tile.spef``           51,781,926    tile-final
``mlse_top.gds``             152,522,800   top-eco
``mlse_top.v``               11,293,349    top-eco
``mlse_top.spef``            128,319,416   top-eco
``mlse_top_with_tiles.v``    16,080,771    views-collect
``mlse_top_func.sdc``        5,289         views-collect
``mlse_top_shift.sdc``       5,292         views-collect
===========================  ============  ==============

Its checks passed::

    CHECK PASS mlse_tile in build/views/mlse_top.gds: 16 placements, 7906811 shapes each, 86.670 x 86.670 um
    CHECK PASS mlse_top_with_tiles.v mlse_top links: 1094837 leaf instances (494430 timed, 600407 fill, decap and tap)
    CHECK PASS mlse_top_func.sdc reads with no warning: clocks apb_pclk clk
    CHECK PASS mlse_top_shift.sdc reads with no warning: clocks apb_pclk clk

The netlist of the top alone, its ECO DEF and the tile's views are
byte-identical to those of the rebuild in the working folder at e3321c6. The
SPEF files differ from it only in their date line.

Scan enable
-----------

The integration notes give the scan enable's delay from the pin. It was
read in a session of the router's shell on the release layouts and
sign-off's parasitics, with the flat loader of the own checks and the
constraints of the ``func`` mode with ``scan_en`` left free, by
``report_checks -from [get_ports scan_en]``. The worst path of each clock
group reached its scan enable 1,100.9 ps after the pin at SS
(``u_coll.u_output.llr_data[2]``) and 649.8 ps at FF
(``u_tile_14/u_ctrl.back_levels[44]``). This is a reading, not a check.

Not run
-------

The tile views check compares the ``func`` mode only, setup at SS and hold
at FF. Leakage at SS, dynamic drop and electromigration were not computed.
The latency bench measures block phase 0 only, because every block starts at
lane 0 at L = 192.
