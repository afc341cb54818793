Mutant check 1: the survivors of the first draws
================================================

Sign-off's mutant check on the RTL left ten survivors with the benches as they
stood before this round: four in the tile bench and six in the top bench. For
each we read the mutated line, looked for an input that shows the change at a
port, and then either added a test whose expectation comes from the
specification and the reference model, or wrote down why no input can show it.
Every new test was run on the check's own mutated netlist, where a plusarg
selects the mutant, and on a copy of the RTL with the mutation made by hand.
It passes on the real RTL. Neither the RTL nor the draw was changed.

====== ===== ========================================================== ==========================
Number Bench Mutation                                                   Outcome
====== ===== ========================================================== ==========================
28     tile  ``front_read.forward_start`` stuck at 0                    caught by ``ties``
29     tile  acquisition, state 0: bit 0 of the compare's equal chain   caught by ``ties``
             stuck at 1
20     tile  reset value of the front pipe's ``acquisition`` bit        no output can change
             inverted
113    tile  ``front_level_load`` stuck at 1                            no specified input shows it
17     top   ``u_apb_rst_sync.meta`` stuck at 0                         caught by ``apb_reset``
                                                                        and ``both_resets``
91     top   ``word_first`` resets to 1 (``u_tile_11``)                 equivalent
92     top   ``current_base`` loaded in every cycle (``u_tile_6``)      no input at the top shows it
108    top   ``current_base`` never loaded (``u_tile_4``)               no input at the top shows it
93     top   ``front_level_load`` inverted (``u_tile_10``)              no input at the top shows it
106    top   ``back_tag`` loaded in every cycle (``u_tile_7``)          no input at the top shows it
====== ===== ========================================================== ==========================

New tests
---------

**28, the forward start.** Without its start pulse the forward recursion of a
block goes on from the metrics that it held before, from the previous block
and the idle cycles after it. With channel noise the 16 steps of leading
overlap pull those metrics back into line, so no LLR changed. The new tile case
``tile_ties`` makes the old metrics last. In its first two blocks every sample
is zero and every transition but 0 and 7 has its level on the top rail, so a
path pays 126 to leave the all-zero or the all-one sequence. Block 0 sets
level 7 to 8 and ends with state 3 126 above state 0. Block 1 sets level 7 to
0, and the equal start metrics of the specification (section Recursions) give
an LLR of 0 on every bit. The mutant gives -31 on every bit of block 1, eight
words wrong.

**29, the acquisition's compare.** The mutant lets state 0 of the acquisition
take a candidate one above the least when the two differ only in bit 0 and the
lower one comes first. The workload's noise of 4.5 sample steps seldom puts two
candidates one apart, and where it does the LLR is mostly saturated. The ten
blocks after the first two of ``tile_ties`` draw their levels from -6 to 6 and
their samples from -3 to 3, so branch metrics stay at 0 to 2 and most LLRs lie
within 2 of zero. The drawn mutant changes two LLR words there, and the hand
copy, which changes every AND that takes bit 0, changes eight.

**17, the APB reset synchronizer.** With its first stage stuck at 0 the APB
reset ends on the first ``apb_pclk`` edge after ``apb_presetn`` rises instead
of the second. The interface document (section Where requests meet) says that
an access in those two edges waits with ``apb_pready`` low and then completes.
The old check allowed up to two waits, at a release time that drifted against
``apb_pclk``, so both designs passed it. The runs ``apb_reset`` and
``both_resets`` now release ``apb_presetn`` 0.5 ns after an ``apb_pclk`` edge
and start a read of ``CTRL`` at once, with its setup phase on the first edge
and its access phase on the second, and require exactly one wait. The mutant
completes without a wait::

    ERROR first access after apb_presetn waited 0 apb_pclk edges, expected 1
    BENCH FAIL

Survivors that no input shows
-----------------------------

**20.** The inverted constant is the reset value of the ``acquisition`` bit in
the three stages of the front pipe, so that bit is 1 during a reset and drains
within three cycles after it. It drives ``forward_active`` and
``acquisition_active``, which feed only the spread assertion, and
``alpha_write``, which then writes stray metrics into the alpha store. A reset
clears ``front_busy`` and ``back_busy``, so no block survives it. The store is
read only by a block's backward recursion, for window w in slot w+1, after the
same block's forward recursion wrote all eight pairs of that window in slot w,
and the stray writes all come before the next block's first write. Every read
therefore finds its own block's value.

**113 and 93, the level load.** Stuck at 1, ``front_levels`` follows
``pending_levels`` one cycle late, and inverted it does so in every cycle but
age 8. Either way it holds a block's level set from age 2 (the real design from
age 9, after the load at age 8) until two cycles after the tile's next
``smp_first``, which is the only event that changes ``pending_levels``. A
block's readers of ``front_levels`` are the forward and acquisition branch
metrics, which take the levels one cycle after each read, at ages 9 to 8W =
112, and the handover to ``back_levels`` at age 23. The next ``smp_first`` to
the same tile comes 16 L / 24 = 128 cycles or more after the last
(specification, sections Windows and the schedule, and Stop and restart), so
the mutant's change lands at age 130 or later. A dropped block stops its reads
at the drop, and a block resent after it loads its own set before its first
read. In the top the distributor keeps that spacing for every tile under any
input. In the tile bench no specified input is closer. The check's mutated
tile netlist with mutant 113 also passed a scratch case with new level sets
every block at 113 cycles, the closest that the tile's own assertions accepted
at the time. The tile now asserts the spacing of 128 cycles (section Block
start spacing below), so such a case stops on the assertion.

**106, the tag register.** ``back_tag`` then follows ``pending_tag``, and the
tuple register takes it one cycle before the tuple leaves, at age 127. The
next ``smp_first`` to ``u_tile_7`` comes at age 128 or later, so
``pending_tag`` changes at age 129 or later, and a block resent after a drop
carries the same number and therefore the same tag. The margin is two cycles.
A tile-only case with blocks 113 to 127 cycles apart would show this mutant
(a hand copy failed at 113, 114 and 116 and passed at 128), but the
specification gives no tile spacing below 16 L / 24, so such a case would test
behaviour that it does not promise. The tile's assertion ``start_spacing`` now
stops every run that brings two block starts closer than 128 cycles, so the
two cycles of margin are held by the assertion. The mutant itself still
survives, because no specified input shows it.

**92 and 108, the base of a resent block.** ``current_base`` is read only at a
drop, where it gives ``next_base`` back so that the resent block reuses the
dropped block's ring windows. Loaded in every cycle, it resends at the base
after the dropped block. Never loaded, it resends at a stale base. Only the
ring position of the resent block and of the blocks after it moves. A position
matters only while the previous block's backward recursion still reads its
windows, which ends at age 8(W+1) = 120, and a resent block comes at least
128 cycles after the complete block before it on the same tile (the argument
of 113 above). Each block reads only windows that its own capture wrote, so no
LLR or tuple changes.

**91, the reset of ``word_first``.** ``word_first`` is used only in
``block_start = word_first & word_valid``, and ``word_valid`` is reset in the
same branch. Every cycle in which the mutant's ``word_first`` differs follows
a cycle with ``rst`` high, so ``word_valid`` is 0 and ``block_start`` is 0 in
both designs. This is an induction of one step. The check's own proof did not
run at the top ("survivors were not tried for differences that no output uses:
the design is too large").

Block start spacing
-------------------

The specification gives 16 L / 24 = 128 cycles between two blocks of one
tile, but the tile's assertions let two block starts come as close as 113
cycles, the end of the forward work. ``tile_capture`` now asserts the
specified spacing (``start_spacing``), computed from ``BLOCK_LEN``. A dropped
block gives its start back, as it gives back its ring windows, so a block that
a restart sends again is measured from the start before the dropped one.

To see the assertion fail we copied the case ``tile_min_spacing`` into a
scratch folder and took out line 100 of its tile stimulus and expectation, a
word between the last sample of block 0 and the start of block 1, with the
tile line count in ``case.hex`` lowered by one. Block 1 then starts 127 cycles
after block 0. The tile bench stops at that start::

    Vmlse_tile_tb +test=spacing +cases=SCRATCH +case=tile_spacing_127 +period_ns=0.931
    [135000] %Error: tile_capture.sv:227: Assertion failed in mlse_tile_tb.dut.u_capture.start_spacing: 'assert' failed.

=============================================== ============================ ========================
run                                             RTL before                   RTL with ``start_spacing``
=============================================== ============================ ========================
``tile_min_spacing`` copy, blocks 127 apart     BENCH PASS (147 LLR words,   stops on ``start_spacing``
                                                17 tuples)
tile bench, five runs                           not run again                pass
top bench, eleven runs                          not run again                pass
=============================================== ============================ ========================

The give-back matters in ``gap_busy``, where tile 0 gets a new ``smp_first``
three cycles after a start whose block it dropped. A scratch copy of the
assertion without the give-back stopped that run of the tile bench on
``start_spacing``. The assertion sits in the code that synthesis leaves out,
and a synthesis of the tile with it wrote the same netlist as the flow's
(same SHA-256).
The tile's sign-off checks of design, bench and coverage passed with it.

Figures
-------

The recorded tile check ran on RTL older than db245f7. Its draw of control
mutants has changed since, and no longer holds 113, so we also ran the old
benches on the current RTL to compare like with like.

================================= ============== ==============
Check                             all            control
================================= ============== ==============
tile, recorded check              27 of 30, 90%  19 of 20, 95%
tile, old benches, current RTL    27 of 30, 90%  20 of 20, 100%
tile, with ``ties``               29 of 30, 97%  20 of 20, 100%
top, recorded check               29 of 30, 97%  15 of 20, 75%
top, with the APB release check   30 of 30, 100% 15 of 20, 75%
================================= ============== ==============

The tile's five runs take 0.19 s together in the simulator, ``ties`` 0.04 s.
The top's eleven runs take about 10 s, ``apb_reset`` 0.16 s and
``both_resets`` 0.46 s. The tile's check (bench, coverage and mutants) took
2.4 minutes and the top's 16 minutes.

Open
----

The survivors above that no input shows stay survivors in the check's count,
which replaces a mutant only when its own proof settles it. At the top that
proof does not run. Spacings below 128 cycles, and with them the two-cycle
margin of the tag register (106), are now stopped by the tile's own assertion
in every run of both benches.

The tile's mutant check ran again on 7abd440, just before the assertion, and
on the landing checks of a clean clone after it. Both drew the same mutants
with the same verdicts: 29 of 30 and 19 of 20 in control, with 113 drawn
again and surviving, where the row for ``ties`` above has 20 of 20. The top's
check after the assertion gave 30 of 30 and 15 of 20, as in the table.
