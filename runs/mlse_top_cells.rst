Top: where its cells come from
==============================

Synthesis gives the top 11,070 cells of its own (``synth.v``, the 16 tiles
as black boxes), and the last layout, run 9 with its ECO stage, places
34,049. We counted all components of the layouts that have a DEF
(``3_place``, ``5_route``, ``6_final`` and ``7_eco``, as the clock tree stage
keeps only its database) and put each into a single class. A cell whose
instance name stands in the synthesized netlist is synthesized, and it is a
register when its cell has a clock pin. The other classes are taken from the
name prefixes that the DEFs really contain, and a cell that matches no class
stops the count with a FAIL line. Two tie cells, added beside the reset
synchronizers' first flops and named after them, are a class of their own.
A repair buffer or inverter that the layout has placed in the group
``channels`` is a channel repeater. Its net group is found by following its
output through buffers and inverters to the tile inputs that it feeds, or,
where it feeds none, its input back to the tile output that drives it.
"Served" counts the tile pins reached that way. The count was made with::

    CELL_DEFS="build/mlse_top/3_place.def build/mlse_top/5_route.def \
               build/mlse_top/6_final.def build/mlse_top/7_eco.def" \
    CELL_NETLIST=build/mlse_top/synth.v \
    CELL_TILE_LEF=build/mlse_tile/mlse_tile.lef \
    openroad -exit scripts/cell_makeup.tcl

It read the four DEFs in 22 seconds and ended
``PASS cell_makeup: every component of 3_place, 5_route, 6_final, 7_eco is
in exactly one class``.

Cells by class
--------------

Areas are those of ``7_eco``.

====================================  =======  =======  =======  =======  ==========
Class                                 3_place  5_route  6_final    7_eco  Area (um2)
====================================  =======  =======  =======  =======  ==========
synthesized registers                   3,210    3,210    3,210    3,210     1,190.8
synthesized logic                       7,433    7,045    7,045    7,045       642.6
tiles (mlse_tile)                          16       16       16       16   120,187.0
port buffers ``input*``                   183      183      183      183        16.3
port buffers ``output*``                  145      145      145      145        13.0
tie cells (register name and number)        2        2        2        2         0.1
clock trunk ``clock_*``                     0      129      129      129        19.4
clock tree ``clkbuf_*``                     0      103      103      103        20.0
other cells on clock nets                   0        0        0        0         0.0
hold repair ``hold*``                       0    3,109    3,109    3,182       286.1
setup repair ``rebuffer*``              7,558    7,213    7,213    7,218       853.5
setup repair ``remap*``                   465    1,091    1,091    1,091       118.1
slew repair ``load_slew*``             11,719   11,597   11,597   11,597     1,630.1
wire repair ``max_length*``               145      144      144      144        19.9
taps ``TAP_TAPCELL_ROW_*``              2,597    2,597    2,597    2,597        75.7
endcaps ``PHY_EDGE_ROW_*``              9,348    9,348    9,348    9,348       272.6
fill ``FILLER_*`` (FILLER cells)            0        0   21,886   21,912       441.8
decap ``FILLER_*`` (DECAP cells)            0        0  135,886  135,869    39,061.7
total                                  42,821   45,932  203,704  203,791   164,848.9
components declared in the DEF         42,821   45,932  203,704  203,791
top's cells (no tiles, taps or fill)   30,860   33,971   33,971   34,049     4,810.0
synthesized cells not in the layout       427      815      815      815
====================================  =======  =======  =======  =======  ==========

So of the 11,070 synthesized cells 10,255 remain, and 23,794 were added:
11,597 for slew, 8,309 for setup (7,218 buffers and 1,091 rebuilt gates),
3,182 for hold, 328 port buffers, 232 clock buffers, 144 for long wires and
the 2 tie cells. The ECO stage added 78 of them (73 hold buffers and 5
setup buffers), as its record "Top ECO on run 9" also counts.

Channel repeaters
-----------------

==================================  =======  =======  =======  =====  ======  ======  =====  ==========
Net group                           3_place  5_route  6_final  7_eco  hold    served  pins   Area (um2)
==================================  =======  =======  =======  =====  ======  ======  =====  ==========
to tile inputs ``smp_*``              2,477    2,477    2,477  2,477       0   1,918  2,752       317.3
to tile inputs ``lvl_*``              1,027    1,027    1,027  1,027       0     824  1,024       145.4
to tile inputs ``cfg_*``                207      207      207    207       0     169    208        28.5
to other tile inputs (rst, scan)        103      103      103    103       0      44     96        13.9
from tile outputs ``llr_*``           2,703    2,685    2,685  2,685       6   1,390  2,704       446.1
from tile outputs ``adp_*``             399      394      394    394       0     183    256        67.6
from tile outputs ``scan_out``           21       21       21     21       0      12     64         3.7
others                                  571      568      568    568       0       0      0        96.2
total                                 7,508    7,482    7,482  7,482       6   4,540  7,104     1,118.7
==================================  =======  =======  =======  =====  ======  ======  =====  ==========

The hold, served and pins columns are those of ``7_eco``. The pins column
counts the tiles' connected signal pins of each group, without clock pins. A
tile's ``scan_out`` that feeds another ``scan_in`` of the tile is
counted with the other tile inputs. Of the 7,482 repeaters, 6,304 are slew
repair, 1,107 setup repair, 65 long-wire repair and 6 hold buffers.

Repair cells by where they stand in ``7_eco``:

==============  =====  ========  =====  =========  ==========  =====
Group           hold   rebuffer  remap  load_slew  max_length  total
==============  =====  ========  =====  =========  ==========  =====
input             859       123      2         32           1  1,017
vertical_arm      156     1,300      0      1,334          13  2,803
horizontal_arm    202       481      0        164           7    854
root               39       204      1        189           1    434
corner            102       200     15        409           4    730
apb                 4        88      1        104           0    197
adaptation         42       592      8      1,303           5  1,950
output          1,735        12      0          6           0  1,753
channels            6     1,107      0      6,304          65  7,482
no group           37     3,111  1,064      1,752          48  6,012
==============  =====  ========  =====  =========  ==========  =====

What stands out
---------------

Slew repair is the largest single share of the top. Its 11,597 buffers are
a third of the top's cells and of its cell area, more than the synthesized
logic. All of them were placed at the placement stage on the placer's wire
estimate, and routing took away only 122. The 7,482 channel repeaters,
22% of the top's cells, were likewise all there after placement, and 84% of
them are slew repair. On the tile-input buses they come to about one per
pin (1,027 for the 1,024 ``lvl_*`` pins, 207 for the 208 ``cfg_*`` pins),
which looks like buffering of each pin for slew rather than spacing along
long wires. On ``llr_*`` and ``adp_*`` there are about two for each pin
served, on the wires that carry the tile outputs back to the spine.

Hold repair put 2,594 of its 3,182 buffers into the input and output
stages, 1,735 of them in the output stage alone. A look at their loads
outside the script found that those 1,735 drive the 145 LLR ports
(``llr_data`` and ``llr_valid``, about 12 for each port) and that 845 of
the 859 in the input stage drive the input registers' data pins. Most of the
hold buffering therefore answers the ports' minimum delays, while the paths
from the tiles to the spine took 6 hold buffers.

Judged from these numbers only, the buffering that the routed timing and
slew seem not to need is the per-pin slew repair on the channel buses and
the stacked hold buffers at the ports. That is a reading of counts, not a
result. No timing, slew or capacitance analysis was run here, no buffer was
removed on trial, and the port hold constraints and the 150 ps slew limit
were not examined. The 568 repeaters in "others" were looked at outside
the script only and seem to be APB wires from the left edge, scan paths to
the ``scan_out`` ports and the collector's path into the output stage.
Clock nets are the nets that the DEF marks as clock nets, and a repeater in
the spine is not a channel repeater. The clock tree stage has no DEF, and its
cells first appear at ``5_route``.

The signed-off layout
---------------------

The same count on the layout of the recorded sign-off run (clean checkout
of fc46148, ``3_place``, ``5_route`` and ``7_eco``) ended with PASS and gave
37,433 cells in the top itself. The output stage's clock now sits at the
input stage's arrival, and the ports' hold no longer takes a dozen buffers
each. Slew repair elsewhere aims at 250 ps, and each tile pin has a repeater
of its own.

====================================  ==============  ===========  ===========
Class                                 run 9 + ECO     signed off   release 1.0
====================================  ==============  ===========  ===========
synthesized registers and logic       10,255          9,707        10,005
hold repair                           3,182           4,142        4,139
setup repair (rebuffer, remap)        8,309           10,793       10,098
slew repair (load_slew)               11,597          4,957        4,830
wire repair (max_length)              144             507          517
tile pin repeaters                    0               6,596        6,602
slew repeaters of the ECO             0               4            3
clock trunk and tree                  232             394          429
port buffers and ties                 330             333          335
top's cells                           34,049          37,433       36,958
====================================  ==============  ===========  ===========

The tile pin repeaters took 6,596 cells and the slew target of the other
nets gave 6,640 back. Hold repair now runs with 12 ps in hand at the ECO
stage, for flat timing (see "Top: the clock at the tile boundary, runs 11 to
16", ``runs/mlse_top_closure_1.rst``).

The release column counts the layout of the release run (run 20, whose
``7_eco.def`` is byte-identical to that of the rebuild at e3321c6 that was
counted), with the same command. Because its ECO reads the constraints
again after the clock balance and extracts as sign-off does, hold repair
still took 4,139 cells (see "Top: sign-off's extraction in the views and the
ECO, runs 17 to 20", ``runs/mlse_top_closure_2.rst``).
