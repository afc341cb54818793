Top bench cases for four open gaps
==================================

The interface document states four behaviours that no top bench case had
been seen to fail on. Two had no case at all: a ``PRELOAD`` bundle taken while
the stream is stopped and an update is still in flight, and the timing of the
status snapshot. The race of a write of 1 to ``DROPPED`` with its set and the
first stream after a core reset were checked inside ``core_reset``. Each of
the four now has a run of its own in the top testbench, and each run was seen
to fail on a copy of the RTL with that one behaviour broken by hand. The
copies lay outside the repository, and ``rtl/`` was not changed. Every run
passes on the real RTL.

The bench expectations come from the interface document (section Where
requests meet, and the register map's paragraph on ``BLOCK`` and ``KLIVE*``),
from the specification (sections Release rule, Configuration, and Clocks and
resets) and from the reference model's cases. No new case files were needed:
the runs reuse ``adapt_p2``, ``workload`` and ``reset_first``.

============================ ========= =====================================================
run                          time      also runs inside
============================ ========= =====================================================
``preload_stopped``          1.20 s    ``resend_stop``
``dropped_race``             0.11 s    ``core_reset`` (as before)
``reset_first_stream``       0.14 s    ``core_reset`` (as before, now with the stream after
                                       the ignored one)
``snapshot_timing``          0.26 s    ``apb_collisions``
============================ ========= =====================================================

Sign-off runs the twelve plusargs that ``design.json`` lists, which is the
most that its design check accepts, so the four new names are not among them.
To have sign-off's bench, coverage and mutant checks see the new cases, the
same tasks also run inside the listed runs named in the table. In Verilator
(``make -f tb/bench.mk bench-top``) the twelve listed runs took 10.7 s
together (before: 8.4 s), and all sixteen passed. The simulator ran all
sixteen in four states (``sim-top`` of the simulator's make include), and all
passed.

PRELOAD while stopped, with an update in flight
-----------------------------------------------

The interface document gives the outcome: the core takes the bundle only
after the update, so the preload wins. Its table had no bench run for the row.
By the specification, a bundle that arrives while the stream is stopped is
applied at once, the update released at a first send is made and the levels
recomputed within four cycles, and the request crosses into ``clk`` through a
two-flop synchronizer.

Each pass of the run starts from a core reset, commits ``adapt_p2``'s preload
with adaptation on and ``MU`` = 0 (so that the update is the whole error and
cannot round to zero), and stages ``workload``'s bundle (``PRELOAD``, true
kernel, adaptation off) without committing it. It then plays ``adapt_p2`` up
to and including the word that starts block K-1 = 23, whose first send
releases tuple 0 into an update, and drops ``smp_valid``. The ``COMMIT``
completes at an ``apb_pclk`` edge placed 0 to 6 ``clk`` cycles after the edge
that took that last word, one pass per cycle (measured offsets 0.29, 1.79,
2.55, 3.31, 4.81 and 5.57 cycles). The request therefore reaches the core
after the stop, and in the first passes while the update is being made. The
bench then requires ``KLIVE0`` to ``KLIVE6`` to equal the preload, ``BLOCK``
to show 22 (the oldest dropped block), and the next stream, ``workload``'s
first 26 words, to be bit-exact against the model with the resent blocks 22
and 23 and the new block 24 on the preload's levels. The stream before the
stop is checked against ``adapt_p2``'s words for its 22 complete blocks,
which use no update.

The broken copy took a bundle while stopped without waiting for the update
(``quiet`` in ``mlse_adapt`` without its ``update_valid`` and ``step_valid``
terms). The twelve runs as they stood passed on it. The new run fails in its
first pass, where the bundle lands while the update is in flight and the
update is then added to the preloaded kernel::

    ERROR KLIVE0 000001a3, expected 00000003

DROPPED written in the edge that sets it
----------------------------------------

The interface document states that an open ``COMMIT`` is withdrawn, and
``DROPPED`` set, at edge 3 after ``rst_n`` falls. A write of 1 to ``DROPPED``
in the edge that sets it loses to the set, and a write one edge later clears
it.
The run ``dropped_race`` makes the existing ``core_reset`` steps a run of its
own: ``rst_n`` falls 0.5 ns after the ``COMMIT``'s edge E, and a write of 1 to
``DROPPED`` completes at E+2, E+3 and E+4, after which ``STATUS`` must read
``CORE_RST`` with ``DROPPED`` for E+2 and E+3 and without it for E+4, inside
the reset and after it.

Two copies were broken: one with the write's clear ahead of the set
(``mlse_apb``), and one that sets ``DROPPED`` an edge late, from a registered
copy of ``withdrawn``. Both fail ``dropped_race`` and ``core_reset``.

First stream after a core reset
-------------------------------

The interface document states that ``smp_*`` are ignored until the fourth
``clk`` edge after ``rst_n`` rises. The first word taken is the one at the
fourth edge if ``smp_valid`` was low at the third, and a stream that is high
at the third edge is ignored until ``smp_valid`` falls. The run ``reset_first_stream`` holds a
core reset of 50 ns, releases it 0.3 ns after a ``clk`` edge and then either
drives random words from edge 3 on, which must give no LLR, or plays the model
case ``reset_first`` from edge 4, which must be bit-exact. After the ignored
stream it now also plays ``reset_first`` once ``smp_valid`` has fallen, since
the next rise must start a stream.

One copy resets ``last_valid`` to 0 in ``mlse_dist_input``, so that a stream
high at the third edge is taken. The other releases the framing's reset one
edge late, so that the word at the fourth edge is lost, and with it the
stream.

Snapshot timing
---------------

The interface document states that the core captures a snapshot 128 ``clk``
cycles after the previous snapshot's handshake has closed, that a snapshot
follows the previous one within 185 ns, and that a value read is at most
220 ns old. Nothing measured this before.

The run ``snapshot_timing`` reads ``BLOCK`` back to back, one read every 20 ns,
while ``workload`` plays (1,250 words), and dates every number from the
stimulus. A number N is current until block N starts, which is taken as four
``clk`` cycles after the edge that takes the block's first word. No document
gives that delay, so the four cycles are an allowance in the design's favour.
A read at edge R that returns N is therefore at least R less that time old,
and the bench fails when that exceeds 220 ns. A snapshot that is first read
at R1 and still read at R2 was in place for longer than R2 - R1 before the
next one landed, so the bench fails when R2 - R1 reaches 185 ns. It also fails
on a number ahead of the stream, on a number that goes back, and on fewer than
three intervals.

========================================== =========== ===========
figure (``snapshot_timing``, real RTL)     Verilator   simulator
========================================== =========== ===========
intervals measured                         5           5
longest time one snapshot was read         160.0 ns    160.0 ns
longest gap between first reads            180.0 ns    180.0 ns
oldest value, by the dating above          206.3 ns    196.2 ns
========================================== =========== ===========

The gap between first reads lies within 20 ns of the true interval, either
way. The run prints these figures in note lines. As ``FIGURE`` lines they
became sign-off figures in the run below, which its record check would then
require in ``runs/signoff.csv``, so they were changed to notes after that run.

The first copy waits 256 cycles instead of 128 between snapshots
(``WAIT_BITS`` 8 in ``mlse_cfg_cdc``); the second captures the core status at
the start of the wait instead of at the launch, which leaves the interval as it
was and makes every value 128 cycles older.

Runs on the broken copies
-------------------------

Each copy was made of ``rtl/`` with the one edit below, and all sixteen runs of
the top bench were built and run on it in Verilator (``make -f tb/bench.mk
bench-top`` from the copy). Every run not in the table passed. The first
failing line of the new run is given.

=================== ============================================= ===========================================
copy                edit                                          runs that fail
=================== ============================================= ===========================================
``quiet``           ``quiet`` in ``mlse_adapt`` without its       ``preload_stopped``, ``resend_stop``
                    ``update_valid`` and ``step_valid`` terms
``w1c``             clear of ``DROPPED`` ahead of its set         ``dropped_race``, ``core_reset``
                    (``mlse_apb``)
``dropped_late``    ``DROPPED`` set from a registered             ``dropped_race``, ``core_reset``
                    ``withdrawn``, one edge late
``lastvalid``       ``last_valid`` resets to 0                    ``reset_first_stream``, ``core_reset``,
                    (``mlse_dist_input``)                         ``both_resets``
``frame_late``      the framing's reset (``rst_input``) one       ``reset_first_stream``, ``core_reset``
                    register later
``wait8``           ``WAIT_BITS`` 8 in ``mlse_cfg_cdc``           ``snapshot_timing``, ``apb_collisions``
``stale``           ``status_hold`` taken at the start of the     ``snapshot_timing``, ``apb_collisions``
                    wait instead of at the launch
=================== ============================================= ===========================================

::

    quiet         note: COMMIT 0.29 clk cycles after the edge that took the stream's last word
                  ERROR KLIVE0 000001a3, expected 00000003
    w1c           ERROR read of 040 gave 00000002, expected 00000006
                  ERROR STATUS 00000000 after a DROPPED write at edge E+3, expected 00000004
    dropped_late  ERROR read of 040 gave 00000006, expected 00000002
                  ERROR STATUS 00000004 after a DROPPED write at edge E+4, expected 00000000
    lastvalid     ERROR cycle 334 line -1: llr 1000...000, expected 0000...000
    frame_late    ERROR cycle 936 line 0: llr 0000...000, expected 1000...000
    wait8         ERROR BLOCK 0 at 618.2 ns is at least 220.2 ns old, the bound is 220 ns
                  ERROR the snapshot first read at 638.2 ns was still shown at 898.2 ns, the bound is 185 ns
    stale         ERROR BLOCK 5 at 658.2 ns is at least 223.0 ns old, the bound is 220 ns

In ``quiet`` only the first pass fails: there the request arrives in the
cycle of the update, and from the second pass on it arrives with the update's
last step or after it, where applying the bundle overrides the step in both
designs. ``wait8`` measured first reads up to 300 ns apart and values up to
301 ns old, ``stale`` intervals as before (180 ns) and values up to 324 ns old.
The copies ran the bench before its last edit, which changed one comment, the
wording of one note and two line breaks.

The bench as it stood before this change was run on four of the copies. All
twelve runs passed on ``quiet`` and ``wait8``, and ``core_reset`` already
failed on ``w1c`` and ``lastvalid`` (``both_resets`` too on ``lastvalid``).

Sign-off
--------

``signoff run signoff/mlse_top.toml --only bench,coverage,mutants -j 8`` on
commit eccdb9d, with its output in a folder of its own, ended with
SIGNOFF PARTIAL (the three checks passed, the rest not run)::

    PASS  bench        16 of 16 items passed, 258 s
    PASS  coverage     3 of 3 items passed, 346 s
    PASS  mutants      2 of 2 items passed, 1076 s

=============================== ======================= =======================
top                             release 1.2             this run
=============================== ======================= =======================
lines                           100%                    100% (654 of 654)
branches                        100%                    100% (243 of 243)
mutants, all                    100%                    100% (30 of 30)
mutants, control                80%                     80% (16 of 20)
RTL simulation of the 12 runs   not recorded here       20.1 s
=============================== ======================= =======================

After the snapshot figures became notes, ``--only bench`` and ``--only
design`` on commit 902f29b passed, the bench with ``bench_llrs_per_cycle`` as
its only figure (bench 326 s, design 20 s).

The four control survivors are those of release 1.2 (92, 93, 106 and 108, in
tile instances). The tile's bench and RTL were not changed, and its check was
not run here.

Open
----

The interface document's row for a bundle with ``PRELOAD`` while stopped
still reads "none (RTL only)", the rows for the ``DROPPED`` race and the first
stream name only ``core_reset``, and the paragraph on snapshots names no run.
The document was not changed here. The delay from a
block's first word to ``BLOCK``'s number is not stated anywhere, so the age
check rests on the allowance above.
