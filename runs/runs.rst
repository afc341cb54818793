Runs
====

One row a run that decided something; the records beside this file give the
detail. Timing at SS with 5% OCV and 28 ps setup uncertainty, hold at SS and
FF. Area is the cell area (no fill) over the core. Overflow counts the gcell edges
over the global router's capacity less its 25% adjustment; none was over the
full capacity.

===================  =========  ========  =======  =======  ========  =====  =====================
Run                  Stage      WNS (ps)  TNS      Hold     Overflow  DRC    Area
===================  =========  ========  =======  =======  ========  =====  =====================
tile L=128           placed     +50.8     0        -0.2     n/a       n/a    60.3% of 77.5 um core
tile L=128           routed     +33.4     0        +5.8     2 edges   0      63.9% of 77.5 um core
tile L=192           placed     +63.4     0        -0.1     n/a       n/a    60.4% of 84.3 um core
tile L=192           routed     +58.0     0        +5.6     10 edges  0      64.4% of 84.3 um core
tile L=192, 5d8d4ce  placed     +65.3     0        -0.1     n/a       n/a    60.7% of 84.5 um core
tile L=192, 5d8d4ce  routed     +52.2     0        +6.6     10 edges  0      64.7% of 84.5 um core
tile hold 12 ps      routed     +52.1     0        +10.7    12 edges  0      66.3% of 84.5 um core
top first views      placed     -354      -7.5 ns  -5.0     6 short   n/a    n/a
top scan budgets     placed     +43.4     0        -1.6     0         n/a    n/a
top routed, run 5    routed     +35.3     0        +7.3     2,574     502    n/a
top routed, run 6    routed     +22.8     0        -7.2     2,685     525    8.9% of 44,662 um2 rows
top routed, run 8    routed     +68.8     0        +5.4     2,423     1,330  8.8% of 44,662 um2 rows
top routed, run 9    routed     -22.7     -116 ps  +5.3     1,239     36     11.8% of 44,662 um2 rows
top routed, run 10   routed     -20.2     -49 ps   +7.5     1,023     48     13.3% of 44,662 um2 rows
top ECO on run 9     ECO        +4.7      0        +6.2     n/a       0      run 9's and 78 cells
tile sign-off        final      +59.2     0        +10.3    n/a       0      66.3% of 84.5 um core
top sign-off run 8   final      +76.9     0        +5.2     n/a       233    see record
top run 9 + ECO      final      +13.7     0        +5.4     n/a       0      see record
top routed, run 11   routed     +19.3     0        +6.8     27        0      12.4% of 44,662 um2 rows
top routed, run 13   routed     +42.8     0        +8.3     15        0      10.8% of 44,662 um2 rows
top run 14 + ECO     ECO        +15.1     0        +7.7     26        0      12.3% of 44,662 um2 rows
top run 15 + ECO     ECO        +38.8     0        +7.2     34        0      12.4% of 44,662 um2 rows
top run 16 + ECO     ECO        +8.2      0        +12.1    30        0      12.5% of 44,662 um2 rows
tile clean sign-off  final      +59.2     0        +10.3    n/a       0      66.3% of 84.5 um core
top clean sign-off   final      +9.6      0        +11.0    n/a       0      see record
top run 17 + ECO     ECO        +15.3     0        +0.6     59        0      see record
top run 18 + ECO     ECO        +19.2     0        +0.6     59        0      see record
top run 19 + ECO     ECO        +20.3     0        +12.2    59        0      see record
top run 20 + ECO     ECO        +20.2     0        +12.2    59        0      12.5% of 44,662 um2 rows
tile release 1.0     final      +59.2     0        +10.3    n/a       0      66.3% of 84.5 um core
top release 1.0      final      +20.2     0        +12.2    59        0      12.5% of 44,662 um2 rows
tile release 1.0.1   final      +59.2     0        +10.3    n/a       0      66.3% of 84.5 um core
top release 1.0.1    final      +20.2     0        +12.2    59        0      12.5% of 44,662 um2 rows
tile 1.1 units kept  placed     +71.2     0        -0.0     n/a       n/a    60.5% of 83.5 um core
tile 1.1 rotated     placed     +64.0     0        -0.2     n/a       n/a    59.7% of 82.1 um core
tile 1.1 rot., kept  placed     +74.7     0        -0.1     n/a       n/a    59.8% of 81.0 um core
tile 1.1 rot., kept  routed     +33.4     0        +10.5    n/a       0      65.8% of 81.0 um core
tile 1.1 HB hold     routed     +45.3     0        +10.1    n/a       0      64.6% of 81.0 um core
tile 1.1 netlist     placed     +65.8     0        -0.3     n/a       n/a    60.2% of 80.5 um core
tile 1.1 netlist     routed     +37.5     0        +10.2    3         0      64.5% of 80.5 um core
top 1.1, 209 ps      ECO        +45.7     0        +12.0    n/a       0      13.1% of the rows
top 1.1, 187 ps      ECO        +64.0     0        +11.9    55        0      13.1% of the rows
top 1.1, M8 stepped  ECO        +50.2     0        +12.0    51        0      13.8% of the rows
tile 1.1 record      final      +46.2     0        +10.4    n/a       0      64.5% of 80.5 um core
top 1.1 record       final      +50.3     0        +11.9    51        0      see record
top 1.1, held rep.   placed     +42.1     0        -1.8     n/a       n/a    12.8% of the rows
top 1.1, held impr.  ECO        +38.9     0        +12.0    57        0      13.9% of the rows
top 1.1, x12 driver  ECO        +38.6     0        +12.0    57        0      13.9% of the rows
top 1.1 record 2     final      +38.9     0        +12.0    57        0      see record
tile release 1.1     final      +46.2     0        +10.4    n/a       0      64.5% of 80.5 um core
top release 1.1      final      +38.9     0        +12.0    57        0      13.9% of the rows
tile 1.2 tree        routed     +50.8     0        +10.2    n/a       0      63.8% of 80.5 um core
tile 1.2 SLVT gates  routed     +65.2     0        +9.7     n/a       0      see record
tile 1.2 hold again  routed     +65.2     0        +12.1    n/a       0      see record
top 1.2 run C        ECO        +8.6      0        +11.8    n/a       0      see record
top 1.2 run E        ECO        +21.2     0        +11.7    n/a       0      see record
top 1.2 run F        ECO        +53.1     0        +12.0    n/a       0      see record
top 1.2 run I        ECO        +47.4     0        +11.9    n/a       0      see record
top 1.2 run L        ECO        +47.4     0        +11.9    n/a       0      see record
tile 1.2 BUFx6f      routed     +42.5     0        +12.0    n/a       0      see record
top 1.2 run M        ECO        +47.4     0        +11.7    n/a       0      see record
tile 1.2 record      final      +51.7     0        +11.6    n/a       0      see record
top 1.2 record M     final      +47.5     0        +11.7    n/a       0      see record
top 1.2 run N        ECO        +48.1     0        +12.0    n/a       0      see record
top 1.2 run O        ECO        +67.8     0        +12.0    n/a       0      see record
top 1.2 record O     final      +68.0     0        +12.0    n/a       0      see record
tile release 1.2     final      +51.7     0        +11.6    n/a       0      63.6% of 80.5 um core
top release 1.2      final      +68.0     0        +12.0    n/a       0      see record
top 1.3 latches      final      +50.1     0        +12.0    n/a       n/a    see record
top 1.3 margin 65    ECO        +47.0     0        +11.4    n/a       0      see record
top 1.3 levelled     final      +76.6     0        +12.0    n/a       n/a    see record
top 1.4 first        final      +87.8     0        +12.0    n/a       0      see record
top 1.4 tuple leaf   ECO        +86.3     0        +12.0    n/a       0      see record
tile release 1.4     final      +51.7     0        +11.6    n/a       0      63.6% of 80.5 um core
top release 1.4      final      +86.2     0        +12.0    n/a       0      see record
===================  =========  ========  =======  =======  ========  =====  =====================

Records: ``synth_block_len.rst`` (cell counts by block length),
``mlse_tile_first_layout.rst`` (first tile layouts), ``mlse_tile_signoff_1.rst``
(first full sign-off of the tile, the clock's driver and the hold margin),
``mlse_top_placement.rst`` (scan budgets, regions and repeater rows of the
top), ``mlse_top_clock_route.rst`` (the top's first trees and routes),
``mlse_top_round3.rst`` (the top's grid, clock trunk and corner),
``mlse_top_eco_1.rst`` (the ECO stage on run 9's final database),
``mlse_top_cells.rst`` (where the top's cells come from) and
``mlse_top_closure_1.rst`` (the clock at the tile boundary, runs 11 to 16),
``tile_views_check_1.rst`` (the tile's views against flat timing),
``mlse_top_closure_2.rst`` (sign-off's extraction in the views and the ECO,
runs 17 to 20), ``release_1_0.rst`` (the release run),
``top_abstract_1.rst`` (the top's abstract and its check),
``top_views_check_1.rst`` (the top's timing models against flat timing),
``handoff_sdc_1.rst`` (the hand-off SDC as plain SDC) and
``release_1_0_1.rst`` (the release run of 1.0.1, on the same layouts),
``tile_area_baseline.rst`` and ``tile_area_recovery.rst`` (the tile's area
and its recovery for release 1.1), ``release_1_1.rst`` (the release run of
1.1), ``clock_1.rst`` (the clock trees of release 1.2, runs A to O),
``release_1_2.rst`` (the release run of 1.2), ``scan_links_1.rst`` (release
1.2's scan links between the clocks), ``flow_hygiene_1.rst`` (the top's
flow without its repeated pieces, rebuilt byte for byte),
``port_reference_1.rst`` (one reference for the port budgets),
``views_shift_1.rst`` (both views checks in the shift mode),
``bench_gaps_1.rst`` (four new top bench cases), ``scan_lockup_1.rst`` (the
chains with lock-up latches), ``mutants_2.rst`` (the last survivors),
``release_1_3.rst`` (the release run of 1.3), ``resend_gap_1.rst`` (a
resend after a bundle applied while stopped), ``top_layout_1_4.rst`` (the
top laid out again, the views check's reference and the tuple registers'
leaf), ``release_1_4.rst`` (the release run of 1.4), with the
whole sign-off runs in ``mlse_tile_signoff_2.rst``, ``mlse_top_signoff_1.rst``
and ``mlse_top_signoff_2.rst`` and the mutant survivors in ``mutants_1.rst``.
Sign-off rows give the command's own figures. The rows of runs 17 to 20
give sign-off's timing from runs of its timing checks alone, and their DRC
column is the router's own check.

The top's placed rows give the trial global route without adjustment, where
"short" counts gcell edges over the full capacity. Its area is the cell area
of the top's own cells, tiles left out, over the rows of the spine and the
channels, at placement.

The release 1.1 rows name the tile's netlist: units kept in place (release
1.0.1's RTL), the rotated write built flat, the rotated write with units
kept, then that netlist with the kit's delay cells for hold, and release
1.1's netlist (rotated write, kept read level, flat). The two top rows differ
in the tiles' port-register insertion that the clock stage and the ECO aim
at. The first failed boundary skew (+36.0 ps at SS against 30), and its
overflow was not counted. The third has the M8 straps stepped from the
notch's edge, which the top's abstract needed, and it is the layout of the
record rows, whose figures are sign-off's own (``runs/signoff.csv``). The
last row held the tile pin repeaters after a first legalizing: it passed
the tile pin reach at placement with 42,540 placed cells and 22.5% SLVT, and
was not kept. The next row held them only while the placement improved wire
length, which had drawn the far repeater along its channel: every tile pin
then had a cell within 40 um, but sign-off's slew check failed on one pin
(354 ps at SS against 320) behind a net that crosses a tile. The row after
sizes that net's driver up in the ECO, and its layout is that of the second
record run (commit 457d925, ``runs/signoff.csv``), where both levels signed
off and every own check passed. The tile's layout is the same in both
record runs.
The release 1.1 rows are the release run's, on a clean checkout of
9e6b150, whose layouts equal those of the second record run byte for byte.
The run repeated on a clean checkout of 708b6b1 gave the same layouts.
The release 1.2 rows are the flow's own figures at the stage named, runs A
to O of ``clock_1.rst``, and the tile rows the tile alone at 6_final; the
record rows are sign-off's figures (``runs/signoff.csv``).
The release 1.3 rows are sign-off's timing of the top (``--only``) on the
first layout with the lock-up latches and on the levelled one, and the ECO's
own figures for the trial with a margin of 65 ps (``scan_lockup_1.rst``).
The release 1.4 rows are sign-off's figures of the release run on cb79e40
(first layout, whose boundary skew failed at FF), the ECO's own figures of
the kept tuple-register change, and sign-off's figures of the release run
on 1a7b084 (``top_layout_1_4.rst``, ``release_1_4.rst``).
