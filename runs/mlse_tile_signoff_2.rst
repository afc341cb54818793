Tile: whole sign-off, first pass
================================

The tile was signed off by a whole run of ``signoff run --record
signoff/mlse_tile.toml`` on the layout that the flow of c9b794d built from the
RTL of db245f7 at BLOCK_LEN 192 (hold repaired to 12 ps, so that 10 ps stay for
flat timing at the top). The run wrote ``runs/signoff.csv``. The verdict lines:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 12 s
    PASS  size         2 of 2 items passed, 24 s
    PASS  structure    6 of 6 items passed, 26 s
    PASS  design       14 of 14 items passed, 26 s
    PASS  lvs          7 of 7 items passed, 77 s
    PASS  grid         7 of 7 items passed, 96 s
    PASS  electrical   13 of 13 items passed, 212 s
    PASS  parasitics   3 of 3 items passed, 214 s
    PASS  corners      11 of 11 items passed, 215 s
    PASS  slack        30 of 30 items passed, 215 s
    PASS  equiv        5 of 5 items passed, 248 s
    PASS  routing      6 of 6 items passed, 313 s
    PASS  bench        7 of 7 items passed, 344 s
    PASS  power        3 of 3 items passed, 346 s
    PASS  crossings    2 of 2 items passed, 408 s
    PASS  coverage     3 of 3 items passed, 409 s
    PASS  ir           2 of 2 items passed, 518 s
    PASS  exceptions   3 of 3 items passed, 534 s
    PASS  constrained  19 of 19 items passed, 534 s
    PASS  clocks       10 of 10 items passed, 534 s
    PASS  sdc          20 of 20 items passed, 535 s
    PASS  gatesim      8 of 8 items passed, 541 s
    PASS  drc          3 of 3 items passed, 572 s
    PASS  mutants      2 of 2 items passed, 634 s
    PASS  rtl          5 of 5 items passed, 663 s
    SIGNOFF PASS mlse_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

=================  ==========
figure             value
=================  ==========
synthesized cells  22,801
setup slack, SS    +59.2 ps
hold slack, FF     +10.3 ps
power at TT        14.3 mW
cell area          4,704 um2
core area          7,142 um2
=================  ==========

Three mutants survived within the bars (20, 28 and 29 of the draw), and they
are taken up in the mutant record. DRC ran on 36 of the die's 81 windows, as the
command draws them, and LVS traced metal and vias to the cells' pins, since the
kit has no LVS deck.
