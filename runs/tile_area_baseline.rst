Tile: where the area goes, and how deep the recursions are
==========================================================

This is the baseline of release 1.0.1's tile, taken from its release build
(``synth.v``, ``2_floorplan.def``, ``3_place.def`` and ``6_final.def``) so
that a later layout can be set beside it. Two scripts made the tables
below, and both can be rerun on a new layout.

How the tables were made
------------------------

``scripts/tile_area.tcl`` reads the ASAP7 technology LEF and the L, SL and R
cell LEFs, the synthesized netlist and any number of DEFs, and takes each
cell's area from its LEF size. A cell whose instance name stands in the
synthesized netlist is synthesized, and it is a register when its cell has a
clock pin (a clock gate when that cell is an ``ICG*``). Every other cell is
classed by the name prefixes that the layout gives it: ``input*`` and
``output*`` port buffers, ``clkbuf_*`` and ``clock_*`` for the clock tree,
``rebuffer*`` and ``remap*`` for setup repair, ``hold*``, ``load_slew*`` and
``max_length*``, tie cells named after a register and a number,
``TAP_TAPCELL_ROW_*`` and ``PHY_EDGE_ROW_*``, and ``FILLER_*`` for fill and
decap, which is listed apart and left out of the totals. A cell in no class,
an unknown cell, a netlist line that does not parse, a DEF that reads short
of its COMPONENTS count and an empty netlist each stop the script with a
``FAIL tile_area`` line.

At synthesis every register is counted at the area of its scan twin
(``DFFHQNx1`` as ``SDFHx1`` and so on), because the floorplan swaps every flop
after synthesis and sizes the core from that area. The synthesized registers
take 2,155.638 um2 that way, against 1,724.581 um2 as synthesized.

Registers and clock gates belong to the unit that their name begins with
(``u_capture.``, ``u_forward.`` and so on). Every other cell, synthesized or
added by the layout, gets the set of registers and clock gates on its fan-out
cone. It is walked once over the whole netlist in reverse topological order,
with the cone kept as a bit set, and it stops at registers, clock gates and
output ports. A cell goes to the unit whose registers it reaches. A cell
that reaches registers of several units is shared and goes to the unit with
the most of them (the first by name on a tie), and one that reaches only
output ports goes to the row "tile outputs only". The tile's own registers
would be a row ``mlse_tile``, but the tile has none. Its glue logic in
``mlse_tile.sv`` cannot be told apart in the flat netlist, so it is counted
with the unit that it feeds.

The tables were made with ``make tile-area FLOW_THREADS=8
TILE_OUT=RELEASE``, where ``RELEASE`` is the ``mlse_tile`` folder of release
1.0.1's release build. The target reads ``synth.v``, ``2_floorplan.def`` and
``6_final.def`` there and writes ``reports/tile_area.txt``.

It took 18 seconds and 0.45 GB and ended ``PASS tile_area: every cell of
synthesis, 2_floorplan, 6_final is in exactly one class``. Two figures agree
with the flow's own. The synthesis total, 4,141.755 um2, is the cell area
that the floorplan log gives (4141.8 um2). The 28,592 cells of ``6_final``
without taps and endcaps are the cell count in ``6_final.figures``.

Cells by class
--------------

=========================================  =========  ========  ===========  ========  =======  ========
Class                                      synthesis       um2  2_floorplan       um2  6_final       um2
=========================================  =========  ========  ===========  ========  =======  ========
registers (synthesis at scan-twin area)        5,913  2155.638        5,913  2155.638    5,913  2159.473
clock gates ``ICG*``                             144    39.891          144    39.891      144    39.891
combinational logic (synthesized)             16,744  1946.226       16,744  1946.226   16,692  1949.361
port buffers ``input*``, ``output*``               0         0            0         0      444    33.592
clock tree ``clkbuf_*``                            0         0            0         0      660   127.371
setup repair ``rebuffer*``                         0         0            0         0    1,281   122.939
hold repair ``hold*``                              0         0            0         0    3,451   271.173
slew, cap and wire repair                          0         0            0         0        0         0
tie cells split by repair                          0         0            0         0        7     0.306
taps and endcaps                                   0         0        1,098    32.018    1,098    32.018
total (fill and decap left out)               22,801  4141.755       23,899  4173.773   29,690  4736.123
of which added by the layout                       0         0            0         0    5,843   555.381
fill and decap ``FILLER_*`` (apart)                0         0            0         0   25,865  2405.817
synthesized cells no longer in the layout          0                      0                 52
=========================================  =========  ========  ===========  ========  =======  ========

The layout adds 13.4% to the cell area of synthesis, and hold repair is half
of that. All 1,281 ``rebuffer*`` cells are already in ``3_place``, where the
timing-driven placement's repair put them, and they are counted as setup
repair by their names.

Cells by unit
-------------

The columns up to the first "Shared" are those of synthesis, and the last
four are those of ``6_final``, where "Added" counts the cells that the layout
adds. The floorplan's table is that of synthesis to within 0.001 um2, with
the taps and endcaps apart, so it is left out here.

=================  =====  ========  =======  ======  =========  =========  ======  =====  =========  =========  ======
Unit                Regs  Regs um2  ICG um2   Logic  Logic um2  Total um2  Shared  Added  Added um2  Total um2  Shared
=================  =====  ========  =======  ======  =========  =========  ======  =====  =========  =========  ======
u_capture          2,026   738.564    8.865   5,844    768.833   1516.262      36  2,900    279.309   1799.187      74
u_llr_store        1,321   481.505   26.594     923    112.324    620.423      92  1,056    107.207    727.571     127
u_llr                552   201.204        0   2,194    232.959    434.163      11    270     26.025    461.340      65
u_alpha_store        837   305.087    4.432     417     42.938    352.457       8    842     75.131    428.010      45
u_backward_bm        304   110.808        0   1,390    149.387    260.195      56     95     10.177    271.159     106
u_forward_bm         256    93.312        0   1,337    146.602    239.914       8     94      9.637    249.726      51
u_acquisition_bm     208    75.816        0   1,324    146.894    222.710      46     64      6.896    229.970      62
u_ctrl               274   100.135        0     459     42.253    142.388       8    268     22.526    166.285      48
u_acquisition         36    13.122        0     855     96.111    109.233       0      9      0.919    110.166       6
u_backward            36    13.122        0     851     94.099    107.221      78     23      1.356    108.125      72
u_forward             36    13.122        0     830     91.898    105.020      57     12      0.977    105.836      56
u_adapt_tap           27     9.841        0     131     13.545     23.386      14     19      1.341     24.757      17
tile outputs only      0         0        0     189      8.383      8.383       0    191     13.880     21.972       0
total              5,913  2155.638   39.891  16,744   1946.226   4141.755     414  5,843    555.381   4704.106     729
=================  =====  ========  =======  ======  =========  =========  ======  =====  =========  =========  ======

The total at ``6_final`` leaves out the taps and endcaps (32.018 um2). Shared
cells are 414 at synthesis (29.787 um2) and 729 at ``6_final`` (74.985 um2),
so the attribution moves at most 1.6% of the area. The three recursions'
units hold 36 state registers each and about 105 to 110 um2, 2.6% of the
tile apiece, while the capture buffer is 37% of it at synthesis and takes
half of what the layout adds.

The cells that the layout adds, for the four units with the largest share
of them and for the outputs (the script prints every unit):

=================  ============  ==========  ============  =============
Unit               Port buffers  Clock tree  Setup repair    Hold repair
=================  ============  ==========  ============  =============
u_capture            172 / 13.7  268 / 49.5    786 / 79.8  1,674 / 136.4
u_llr_store             1 / 0.1  135 / 33.3    171 / 16.9     749 / 56.9
u_alpha_store           1 / 0.1   90 / 18.0      98 / 7.5     653 / 49.6
u_ctrl                 78 / 5.7    27 / 4.1      36 / 2.9      127 / 9.8
tile outputs only    189 / 13.8           0       2 / 0.1              0
=================  ============  ==========  ============  =============

Each entry is cells / um2. The 189 output buffers go to "tile outputs only".

Depth of the recursions
-----------------------

``scripts/recursion_depth.tcl`` sources the flow's ``setup.tcl``, loads the
platform with ``load_platform`` (SS and FF Liberty as the flow reads them),
reads ``3_place.def``, and reads ``constraints/mlse_tile_func.sdc`` with
``::scan_en_free`` unset, so that ``scan_en`` is held at 0 (functional mode).
It then sets the wire values as the flow does and runs
``estimate_parasitics -placement``. For each recursion it takes the worst
100 register-to-register setup paths at SS with distinct pins into the state
registers' D pins. Levels are the cells between the launching and the
capturing register, and arrival is the data arrival time at D under ideal
clocks. The path enumeration of this OpenROAD returns some paths more than
once, and a short enumeration misses worse paths. The script therefore
doubles the count from 2,000 until the worst 100 stop changing, which took
64,000 paths for the forward recursion and 32,000 for the other two. It
fails when they still change at 128,000 paths or fewer than 100 exist.
It was run with ``make tile-recursion-depth FLOW_THREADS=8
TILE_OUT=RELEASE``. It took 127 seconds and 5.5 GB. Two runs on 8 threads
gave the same table.

On release 1.1's tile the worst 100 still changed among paths of equal
slack at 128,000 paths, so the script now stops once the slacks of the
worst 100 stop changing. Run again that way on release 1.0.1's placement
(3 threads), it gave this table unchanged.

====================  ==========================  ============  =====================  =====  ======  ==========  ==========
Recursion             Endpoints                   Levels        Arrival (ps)           Worst  Median  From state  State loop
====================  ==========================  ============  =====================  =====  ======  ==========  ==========
forward               ``u_forward.state*/D``      15 / 17 / 22  748.5 / 752.0 / 760.6  113.6   122.1          21       120.9
backward acquisition  ``u_acquisition.state*/D``  15 / 18 / 23  741.1 / 745.2 / 757.3  116.4   129.1          48       122.9
backward              ``u_backward.state*/D``     15 / 21 / 23  762.6 / 765.8 / 778.7   95.4   107.9           1       110.3
====================  ==========================  ============  =====================  =====  ======  ==========  ==========

Levels and arrival are given as minimum, median and maximum over the 100
paths, and slacks are in ps of the 931 ps period. Each recursion has 36
state registers (``u_forward.state[0..35]$_DFF_P_`` and alike). "From state"
counts those of the 100 paths that start in the recursion's own state, and "state
loop" is the worst slack from those registers. Most of the worst paths start
in the controller (72, 52 and 79 of 100 in ``u_ctrl``), and the backward
recursion's other 20 start in ``u_acquisition``'s state. The worst path from
any startpoint, ports included, is the register-to-register worst in all
three.

Against the flow's own report
-----------------------------

The flow's ``3_place.recursion.rpt`` gives worst slacks of +108.78,
+116.37 and +91.66 ps, and +116.1, +119.0 and +104.2 ps from the state
registers. The backward acquisition's worst path is the same to 0.01 ps.
The forward worst here is 4.8 ps better on the same endpoint
(``u_forward.state[26]``), and the backward worst 3.7 ps better.

We looked into the gap in a separate OpenROAD session with the script's
setup, using report_checks and report_dcalc. The functional mode is not the
cause, because the session with ``::scan_en_free`` set, as the flow has it,
gives the same worst slacks. On the flow's forward path from ``state[9]`` to ``state[26]`` every stage agrees
within 0.1 ps but one. ``_36804_`` (``AO332x1``), entered on A1, whose net
also drives B1, takes 52.0 ps in the flow's report and 47.3 ps here at the
same input slew (25.9 ps) and load (0.7 fF). 47.3 ps is the Liberty default
table's 45.0 ps with the 5% late derate. The flow's backward path shows the
same gap at ``_34852_`` (``AO332x1``, entered on A1, whose net also drives
B1), with 51.6 against 47.0 ps at the same slew and load. The layout tool's
timer therefore gives such arcs more delay than OpenROAD does. We did not
find out why, and the remaining differences of the state-loop paths were
not traced arc by arc.

Bad inputs
----------

Each script was run once on a damaged input of each kind, and every run
ended with exit code 1 and a FAIL line:

===========================================================  =================================================================================================
Script and input                                             Line printed
===========================================================  =================================================================================================
area: netlist with ``INVx1_ASAP7_75t_Q`` for one cell        ``FAIL tile_area: unknown master INVx1_ASAP7_75t_Q for _24006_ in ...``
area: netlist with a pin line ``.A _00001_)``                ``FAIL tile_area: ... line 54460 cannot be parsed: .A _00001_)``
area: netlist cut at line 100,000                            ``FAIL tile_area: ... ends before endmodule``
area: netlist with a module and no instance                  ``FAIL tile_area: no instances in ...``
area: ``6_final.def`` cut at 15 MB                           ``FAIL tile_area: reading .../truncated.def: ODB-0421``
area: ``2_floorplan.def`` with an unknown master             ``FAIL tile_area: reading .../unknown_master.def: ODB-0421``
area: ``3_place.def`` with ``rebuffer1000`` renamed          ``FAIL tile_area: unclassed has 1 cell(s) in no class: spare_1000 (INVx1_ASAP7_75t_L)``
area: a missing DEF                                          ``FAIL tile_area: cannot read .../missing.def``
depth: a missing DEF                                         ``FAIL recursion_depth: cannot read .../missing.def``
depth: ``3_place.def`` cut at 4 MB                           ``FAIL recursion_depth: reading .../truncated_place.def: ODB-0421``
depth: ``3_place.def`` with ``u_backward.state`` renamed     ``FAIL recursion_depth: no state registers u_backward.state* with a D pin``
depth: constraints with a false path into the forward state  ``FAIL recursion_depth: forward: 0 register-to-register paths into u_forward.state*, 100 wanted``
===========================================================  =================================================================================================

What was not measured
---------------------

The area table covers synthesis, ``2_floorplan`` and ``6_final`` only, not
``3_place``, ``4_cts`` or ``5_route``. Areas are the LEF sizes, which for
synthesis agree with its Liberty areas (3,710.697 um2 before the scan swap).
The tile's glue in ``mlse_tile.sv`` is not a row of its own. The recursion
depth is taken at ``3_place`` only, at SS, under ideal clocks and placement
parasitics. It was not taken after the clock tree, with extracted
parasitics, at TT or FF, or for hold. Neither script checks the layout
itself, and their results were not compared with a run of the layout tool
beyond the recursion report above.
