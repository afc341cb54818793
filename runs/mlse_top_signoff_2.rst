Top: whole sign-off of run 9 with its ECO stage
===============================================

Run 9 of the top ("Top: grid, clock trunk and corner, run 9",
``runs/mlse_top_round3.rst``) cut the router violations from 1,330 to 36 and
brought the drop estimate under its share. The ECO stage ("Top ECO on run 9",
``runs/mlse_top_eco_1.rst``) then cleared the last 36 violations and the
setup misses in the adaptation on the routed database. The whole run of
``signoff run signoff/mlse_top.toml`` on ``7_eco`` (flow of 211322c, RTL
db245f7, the signed-off tile) gave::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 26 s
    PASS  placement    4 of 4 items passed, 31 s
    PASS  structure    7 of 7 items passed, 32 s
    PASS  design       14 of 14 items passed, 47 s
    PASS  crossings    7 of 7 items passed, 48 s
    PASS  equiv        6 of 6 items passed, 187 s
    PASS  rtl          6 of 6 items passed, 188 s
    PASS  grid         7 of 7 items passed, 190 s
    OPEN  electrical   11 of 13 items passed, 198 s
    PASS  parasitics   3 of 3 items passed, 200 s
    PASS  corners      11 of 11 items passed, 200 s
    PASS  slack        42 of 42 items passed, 200 s
    PASS  macros       7 of 7 items passed, 346 s
    PASS  bench        15 of 15 items passed, 346 s
    FAIL  lvs          7 of 8 items passed, 390 s
    OPEN  clocks       13 of 16 items passed, 407 s
    PASS  constrained  19 of 19 items passed, 407 s
    PASS  exceptions   3 of 3 items passed, 407 s
    PASS  sdc          21 of 21 items passed, 407 s
    PASS  coverage     3 of 3 items passed, 415 s
    FAIL  routing      6 of 7 items passed, 570 s
    PASS  gatesim      22 of 22 items passed, 583 s
    PASS  power        4 of 4 items passed, 647 s
    PASS  ir           2 of 2 items passed, 854 s
    PASS  mutants      2 of 2 items passed, 1045 s
    FAIL  drc          3 of 4 items passed, 1817 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    OPEN  record       0 of 1 items passed, 0 s
    SIGNOFF FAIL mlse_top (not signed off): 24 passed; failed: routing, drc, lvs; open: clocks, electrical, record

The three failures are pending rows of run 8 (routing, DRC and LVS). Nothing
failed under them any more, and the rows were removed. DRC ran on 481 of
the die's 2,401 windows of 10 um, as the command draws them.

==========================  ===========  ===========  ==========
figure                      run 8        run 9 + ECO  limit
==========================  ===========  ===========  ==========
setup slack, SS             +76.9 ps     +13.7 ps     0
hold slack, FF              +5.2 ps      +5.4 ps      0
router violations           1,572        0            0
DRC markers beyond stock    233          0            0
LVS shorts                  215          0            0
clock slew at registers     314 ps (TT)  passes       60 ps
port register skew          76 ps        200 ps (SS)  46.6 ps
slew at data pins, SS       0.62 ns      0.3228 ns    0.32 ns
power at TT (workload)      249 mW       250.5 mW
==========================  ===========  ===========  ==========

With those rows removed, a second whole run with ``--record`` on the same
layout gave the verdict below and wrote the top's row of ``runs/signoff.csv``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 35 s
    PASS  placement    4 of 4 items passed, 38 s
    PASS  structure    7 of 7 items passed, 42 s
    PASS  design       14 of 14 items passed, 57 s
    PASS  crossings    7 of 7 items passed, 67 s
    PASS  equiv        6 of 6 items passed, 87 s
    OPEN  electrical   11 of 13 items passed, 137 s
    PASS  parasitics   3 of 3 items passed, 140 s
    PASS  slack        42 of 42 items passed, 142 s
    PASS  corners      11 of 11 items passed, 142 s
    PASS  grid         7 of 7 items passed, 174 s
    PASS  macros       7 of 7 items passed, 274 s
    OPEN  clocks       13 of 16 items passed, 325 s
    PASS  constrained  19 of 19 items passed, 325 s
    PASS  exceptions   3 of 3 items passed, 325 s
    PASS  sdc          21 of 21 items passed, 326 s
    PASS  bench        15 of 15 items passed, 328 s
    PASS  rtl          6 of 6 items passed, 329 s
    PASS  power        4 of 4 items passed, 370 s
    PASS  gatesim      22 of 22 items passed, 373 s
    PASS  coverage     3 of 3 items passed, 397 s
    PASS  lvs          7 of 7 items passed, 440 s
    PASS  routing      6 of 6 items passed, 560 s
    PASS  ir           2 of 2 items passed, 601 s
    PASS  mutants      2 of 2 items passed, 918 s
    PASS  drc          3 of 3 items passed, 1580 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF OPEN mlse_top (not signed off): 27 passed; open: clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

What is left
------------

The clocks check fails on port skew. The LLR output registers hang on an
early branch of the tree, about 200 ps ahead of the other port registers at
SS, which was meant to protect the 440 ps output budget. Sign-off counts the
budget from the mean arrival and wants each port register within 5% of the
period of it. The output registers already stand beside the LLR pins. The
fix is to put them on a branch at the mean arrival, and the output budget
then holds on placement alone. That is a change of the clock stage, and it
was not run here.

The electrical check fails on one pin. The first buffer of the ``apb_pclk``
tree sees 0.3228 ns of slew at SS against 0.32, because the clock comes in
from the left edge's pin over the spine with no buffer in between. A buffer
beside the pin clears it.

Flat timing across the hierarchy is one of the project's checks. On this
layout it misses setup at SS in the functional mode by 37.9 ps, while the
top's sign-off with the tiles by their Liberty views passes. The skew between
the tiles' port registers and the top's registers on the same pins is up to
85.4 ps at SS, against 30 ps. Both are open in ``signoff/pending``.
