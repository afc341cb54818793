Scan chains with lock-up latches
================================

Release 1.2's chains crossed between ``clk`` and ``apb_pclk`` 202 times, and
the 101 links from ``apb_pclk`` to ``clk`` missed hold in the ``shift`` mode
(run record "Scan links between the clocks on release 1.2"). The placement
stage now keeps the 335 ``apb_pclk`` flops at the tails of chains 6 and 7,
each behind a ``DLLx1`` lock-up latch on ``clk`` (specification, section
Scan), and the ``shift`` constraints allow 2 ns of skew between the two
pins. The tile is unchanged. These runs rebuilt the top from synthesis to
its ECO on a copy of release 1.2's build, with ``FLOW_THREADS=8``.

Synthesis and the floorplan came out byte-identical to release 1.2's. The
placement differed from the chain stitching on, as expected, since the scan
nets take part in the timing-driven placement and its repair.

Runs
----

The first layout (flow of e27c2d1) signed off its timing at +50.1 ps of
setup at SS (``signoff run --only`` with the timing, structure,
equivalence and crossing checks), 18 ps under release 1.2 and 8 ps under the
release's bar of +58.0 ps. The worst paths ran from ``u_adapt.kernel`` to
``u_dist.u_root.root``, with the clock at both ends as in release 1.2 (435.9
and 373.5 ps) and about 18 ps more of data path, part of it on one XOR2x2
driving 25 fF at 110 ps of slew. The ECO's repair ends a few ps above its
margin of 45 ps, and its last rounds on extracted wires were undone ("Round 1
undone: what it won weighs less than what it lost", "Round 2 undone: too
little gain").

========================================== ========= ========== =========
ECO setting                                setup SS  hold FF    top cells
                                           (ps)      (ps)
========================================== ========= ========== =========
margin 45 (release 1.2's)                  +50.0     +12.0      n/a
margin 65                                  +47.0     +11.4      n/a
margin 45, last repair levels worst paths  +76.6     +12.0      34,217
========================================== ========= ========== =========

The figures are the ECO's own on OpenROAD's extraction. A larger margin
only made the undone rounds cost more. With levelling (ec5305f), the repair
on extracted wires spends area on the worst paths once setup is met, asking
them for 2% of the period more, and the rounds were kept. Sign-off's own
timing of that layout agrees:

========================= ================ ======================
figure                    release 1.2      this layout
========================= ================ ======================
setup SS, func            +68.0 ps         +76.6 ps
hold FF                   +12.0 ps         +12.0 ps, both modes
setup SS, shift           n/a              +1,152.7 ps
port-register insertion   403.8 ps         401.1 ps
port skew                 13.0 ps          6.3 ps
block power at TT         224.5 mW         224.3 mW
top cells, SLVT share     34,691, 22.15%   34,217, 15.1%
========================= ================ ======================

Release 1.2's ``shift`` figures came from constraints without timing between
the clocks, so they are not compared. The layout's structure, equivalence,
crossing, electrical, clock, constraint and exception checks passed.

Scan links
----------

``make scan-links`` on the levelled layout, with sign-off's parasitics and the
tiles by their views:

===== ========================= =============== ========= ==========
chain latch link to             corner          setup     hold
===== ========================= =============== ========= ==========
6     ``u_cfg_cdc.bundle[3]``   SS              +2,577.5  +3,269.5
7     ``u_cfg_cdc.status[64]``  SS              +2,598.5  +3,252.9
6     ``u_cfg_cdc.bundle[3]``   FF              +2,734.1  +3,157.3
7     ``u_cfg_cdc.status[64]``  FF              +2,744.2  +3,149.6
===== ========================= =============== ========= ==========

Both slacks are in ps with the 2 ns of skew already taken off. The latch is
clocked about 290 ps after the edge at FF and 460 ps at SS, the
``apb_pclk`` flops at 120 and 177 ps. Every other chain stays on ``clk``.
Of the 317 ``D`` pins between the clocks whose hold the ``shift`` mode lifts,
each was shown to be a scan flop's ``D`` with ``SE`` at 1, or the first stage
of a synchronizer whose outputs reach only such pins and functional outputs.
The top's scan flush bench passed with the latches in chains 6 and 7: 16
chains, 97,804 flops, 122,260 shifts, 1,956,176 output bits and 1,662,668
flop states as the chain order says.

Bad inputs
----------

``own-checks-bad`` gained three cases for this design, each seen to fail on
the levelled layout:

================================================ ====================================================
input                                            failing line
================================================ ====================================================
both latches taken out (netlist and chain file)  ``scan-links: FAIL shift SS ... 2 faults, first:
                                                 chain 6: ... (clk) to u_cfg_cdc.bundle\[3\]...
                                                 (apb_pclk) without a lock-up latch``, hold -1,735.2 ps
``SE`` of ``u_adapt.held[57]`` cut from the tree ``... u_adapt.held[57]$_DFFE_PP_/D (apb_pclk to clk)
                                                 is read in the shift mode``
``scan_lockup_6`` moved to the head of chain 6   ``scan-flush-top: FAIL lock-up latch scan_lockup_6
                                                 does not stand between two scan flops``
================================================ ====================================================

The flat timing check failed on the netlist without latches too, on its new
class of paths between the clocks (hold -1,735.2 ps at SS).

Not run
-------

The whole sign-off of this layout, DRC and LVS among them, ran only in the
record and release runs (``runs/release_1_3.rst``). The TT corner of the scan
links was not timed.
