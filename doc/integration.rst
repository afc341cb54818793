Jackfish-MLSE integration notes
===============================

Jackfish-MLSE is delivered as one hard block, ``mlse_top``, which contains 16
placements of the hardened tile ``mlse_tile``. Chip integration sees only the
top. The tile's views are handed over as well, because the top's netlist and
GDS refer to them and because a flat timing run needs them.

Hand-off views
--------------

All views are rebuilt by ``make`` from the repository and land in
``build/``.

=================== ============================================= ==========================
view                what it is                                    target
=================== ============================================= ==========================
tile LEF            abstract with M4/M5 pins and M5 supply straps ``make tile-final``
tile Liberty        SS, TT and FF timing models, each written in  ``make tile-final``
                    a session of its own corner
tile GDS            routed, filled tile                           ``make tile-final``
tile netlist, SPEF  routed netlist and extracted parasitics       ``make tile-final``
top GDS             top merged with the 16 tile placements        ``make top-final``
top netlist, SDC    routed netlist and the constraints by mode    ``make top-final``
=================== ============================================= ==========================

Outline and pins
----------------

The top is an L: a square bounding box with its upper-right quarter left to
the clock-recovery and FFE block. Samples enter on the notch's horizontal
edge (``smp_*``), LLRs leave on the bottom edge (``llr_*``), and APB, the
clocks, the resets and scan come in on the left edge. The flow documentation
gives the exact outline, pin order and layers in its section Top floorplan.

The top routes signals on M1 to M7 and its supplies up to M9. M8 and M9 carry
the chip's power grid, which the top joins through an M8/M9 mesh under the
bumps. The top takes 2.0% of the static IR-drop budget from the bumps to the
tile pins, and the tile 1.0% inside itself, since the two add.

Clocks, resets and modes
------------------------

``clk`` (931 ps) and ``apb_pclk`` (10 ns) are asynchronous to each other.
Both resets assert asynchronously and are released synchronously inside the
block. ``rst_n`` must stay low for at least 50 ns and ``apb_presetn`` for at
least 30 ns. After a core reset the block waits for a rising edge of
``smp_valid`` before it accepts a stream, and software must commit its
configuration again before traffic, because the kernel returns to zero.

The constraints come in two modes, ``func`` and ``shift``. In ``shift`` both
clocks run at 100 MHz and ``scan_en`` is 1. The block has 16 scan chains,
``scan_in[i]`` to ``scan_out[i]``, each threading four tile chains and a share
of the top's flops. Scan flops in ASAP7 have only an inverted output, so each
flop inverts the shifted data.

Port budgets
------------

================== ============ =========================================
ports              budget       driver and load assumed
================== ============ =========================================
``smp_*``          330 ps in    BUFx4_ASAP7_75t_R, 4 fF
``llr_*``          440 ps out   BUFx4_ASAP7_75t_R, 4 fF
APB                4.5 ns in    BUFx4_ASAP7_75t_R, 4 fF
                   and out
``scan_*``         4 ns         BUFx4_ASAP7_75t_R, 4 fF
================== ============ =========================================

Budgets count from the mean clock arrival at the block's port registers. The
LLR output registers stand beside the ``llr_*`` pins on the bottom edge and
are clocked at the same arrival as the sample input registers, about 590 ps
after the ``clk`` pin at SS. On run 16 the LLR outputs had 205 ps to spare
at SS and 18.5 ps of hold at FF against these budgets.

Latency
-------

The LLRs of the sample word that enters in cycle c leave in cycle c+134 at
``BLOCK_LEN`` = 192. From the sample pins to any tile's sample port there are
three registers, and three from any tile's LLR port to the LLR pins.
