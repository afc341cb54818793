Scan links between the clocks on release 1.2
============================================

Release 1.2 stitches the top's chains by location through every scan flop of
the spine, those of ``apb_pclk`` among them, with no lock-up latch. Its
constraints dropped hold between ``clk`` and ``apb_pclk`` in both modes, so
no run timed a scan link from one clock to the other. This record times them
on release 1.2's layouts with the ``shift`` constraints of commit 9170781,
which give both clocks the one tester clock's period and waveform and keep
the functional crossing exceptions in the ``func`` mode only. It is the
failing case of the design review's row K1 and the bad input of the scan
link checks.

Run
---

``scripts/scan_links.tcl`` reads the chain file and, for every neighbour
pair of every chain, the worst setup and hold path into the second
element's scan input. A link lies between the clocks when its launch and
capture clocks differ. The script ran on the release build of ac965b4
(the working build, whose layouts equal the release run's byte for byte),
in the ``shift`` mode at SS and FF, once with the tiles by their Liberty
views as sign-off times the top, and once flat with both netlists and
sign-off's parasitics of both levels::

    CHECK_TILE_LIB=build/mlse_tile/mlse_tile_FF.lib CHECK_TOP_NETLIST=build/mlse_top/7_eco.v \
    CHECK_TOP_SPEF=build/signoff/mlse_top/parasitics/FF.spef CHECK_TOP_CHAINS=build/mlse_top/scan_chains.txt \
    CHECK_MODE=shift CHECK_CORNER=FF CHECK_OUT=... CHECK_THREADS=4 <router> -exit scripts/scan_links.tcl

Both runs of each corner failed::

    CHECK FAIL shift FF 202 links between the clocks, worst setup 9597.3 ps, worst hold -169.1 ps
    CHECK FAIL shift SS 202 links between the clocks, worst setup 9339.2 ps, worst hold -245.6 ps

The flat runs gave the same 202 links, with slacks within 0.6 ps of the
top's. The script's ``links.tsv`` of each run is kept unchanged in
``runs/scan_links_1/`` (``release_1_2_top_FF.tsv`` and the like): chain,
position in the chain's top part, both elements, launch and capture clock,
their clock arrivals at the flops and the setup and hold slack.

Links by chain
--------------

Chains 4, 5, 13, 14 and 15 hold no ``apb_pclk`` flop. Every other chain
enters and leaves ``apb_pclk`` as often as the flops of the two clocks
alternate along its band order.

===== ============ ============ ============ ============ ============
chain ``apb_pclk`` links, each  worst hold   worst hold   worst setup
      flops        way          FF (ps)      SS (ps)      SS (ps)
===== ============ ============ ============ ============ ============
0     6            2            -153.1       -229.7       9584.5
1     11           8            -159.5       -227.4       9581.6
2     4            1            -146.0       -188.5       9552.2
3     8            3            -169.1       -235.4       9576.5
6     115          31           -156.0       -232.2       9523.4
7     42           12           -155.8       -229.1       9570.1
8     40           8            -156.3       -230.2       9553.6
9     33           5            -156.7       -231.1       9608.9
10    33           15           -161.6       -244.8       9525.1
11    23           11           -162.1       -245.6       9339.2
12    20           5            -158.1       -232.2       9568.9
===== ============ ============ ============ ============ ============

Every one of the 101 links from ``apb_pclk`` to ``clk`` misses hold at both
corners, from -104.1 to -169.1 ps at FF and -126.3 to -245.6 ps at SS. The
``apb_pclk`` flops are clocked at 132.8 to 158.0 ps at FF (200.1 to
256.9 ps at SS), the ``clk`` flops behind them at 280.6 to 298.2 ps
(428.5 to 438.9 ps), so the ``clk`` flop takes the bit that was launched
in the same edge. The 101 links from ``clk`` to ``apb_pclk`` meet hold
by 133.1 ps or more at FF and 220.2 ps at SS, only because the ``apb_pclk``
tree is the shorter one. Setup has nearly the whole 10 ns period on every
link.

Functional data between the clocks
----------------------------------

Timed the same way, 213 further hold misses from ``apb_pclk`` to ``clk``
at FF end on ``D`` pins: the configuration bundle's targets in ``u_adapt``
and the first stages of two synchronizers. While ``scan_en`` is 1 a scan
flop takes ``SI`` and not ``D``, but the kit's scan flops give the check on
``D`` no condition on ``SE``, so the timer reports them. The design that
follows lifts hold on those ``D`` pins in the ``shift`` mode, with that
reason, and times every scan link.

Not run
-------

The TT corner, and sign-off's own timing of the ``shift`` mode with these
constraints on release 1.2's layout, were not run. The scan flush bench
shifts in zero delay and cannot show this failure.
