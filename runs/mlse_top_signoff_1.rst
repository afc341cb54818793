Top: first whole sign-off
=========================

The first whole run of ``signoff run signoff/mlse_top.toml`` judged the routed
top of run 8 from "Top: first clock trees and routes"
(``runs/mlse_top_clock_route.rst``), with the flow of e59d89e, RTL db245f7 and
the tile views of the signed-off tile. It was run to learn each class of
violation at the top. It failed eight checks and passed 22, among them setup
and hold in both modes at all corners (the tiles timed by their Liberty views),
static drop, equivalence, the RTL match, gate simulation, coverage and mutants.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 31 s
    PASS  placement    4 of 4 items passed, 38 s
    FAIL  structure    5 of 6 items passed, 38 s
    PASS  design       14 of 14 items passed, 48 s
    PASS  equiv        6 of 6 items passed, 89 s
    FAIL  electrical   7 of 13 items passed, 251 s
    PASS  parasitics   3 of 3 items passed, 252 s
    PASS  corners      11 of 11 items passed, 253 s
    PASS  slack        42 of 42 items passed, 253 s
    FAIL  crossings    2 of 3 items passed, 364 s
    PASS  grid         7 of 7 items passed, 405 s
    FAIL  lvs          6 of 7 items passed, 433 s
    PASS  rtl          6 of 6 items passed, 444 s
    PASS  exceptions   3 of 3 items passed, 688 s
    PASS  constrained  19 of 19 items passed, 688 s
    FAIL  clocks       11 of 16 items passed, 688 s
    PASS  sdc          21 of 21 items passed, 688 s
    PASS  macros       7 of 7 items passed, 739 s
    PASS  coverage     3 of 3 items passed, 835 s
    PASS  bench        15 of 15 items passed, 861 s
    PASS  power        4 of 4 items passed, 1027 s
    FAIL  routing      4 of 39 items passed, 1151 s
    PASS  ir           2 of 2 items passed, 1236 s
    PASS  gatesim      22 of 22 items passed, 1266 s
    PASS  mutants      2 of 2 items passed, 1903 s
    FAIL  drc          3 of 10 items passed, 3157 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
    figures: bench_llrs_per_cycle=24 synth_cells=11070 die_area_um2=2.3384e+05 core_area_um2=2.2351e+05 cell_area_um2=4026.9 wire_length_um=1.1448e+06
    SIGNOFF FAIL mlse_top (not signed off): 22 passed; failed: structure, crossings, routing, drc, lvs, clocks, electrical, record; not applicable: fr

=========================  ===========================  ==================
figure                     value                        limit
=========================  ===========================  ==================
setup slack, SS            +76.9 ps                     0
hold slack, FF             +5.2 ps                      0
static drop (worst rail)   1.46%                        2.0%
power at TT (workload)     249 mW
router violations          1,572                        0
DRC markers beyond stock   233                          0
clock slew at registers    314 ps at TT                 60 ps
port register skew         76 ps                        46.6 ps (5%)
top's own placed cells     29,984
cells of both levels       375,776
bounding box               484.11 x 483.03 um
=========================  ===========================  ==================

Diagnosis
---------

The router violations, the DRC markers and the 215 shorts that lvs traces all
lie in a strip just right of the inner corner's region (x from 237 to 242 um),
where the sample, level and LLR buses of the 16 tiles meet the corner's stages.
The tree builder put no buffer into the channels, and the clock tree reaches
the collector's output stage and the far tiles over long unbuffered wire. The
output registers therefore see 314 ps of clock slew and arrive 62 to 76 ps
after the mean of the port registers. The same long wire from the centre stage
to the output stage gives the data slews of up to 0.62 ns that electrical
reports.

The structure check failed on the 15 APB write-data bits above the widest
register field, which the register map ignores. The crossings check failed on
entries that the configuration did not list yet. Both are now in the
configuration with their reasons. The record check needs a whole run with
``--record``, which waits for a clean top.

Nothing was left out of the run. DRC ran on a fifth of the die's 10 um
windows, as the command draws them.
