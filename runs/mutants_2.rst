Mutant check 2: proofs for the survivors that no input shows
=============================================================

Six mutants of the tile's control were left open by the first round (run
record "Mutant check 1"). Four are the top's draws in tile instances, one is
the tile's earlier draw of the level load, and one is the survivor of the
tile's present draw. None of them can be seen at a port with any input that
the specification allows, so each now has a formal proof instead of a test.
The proofs run outside CI with ``make mutant-proofs``. Neither the RTL nor
the draw was changed, and no bench was changed.

========== ======================================================= ================================ ==========================
Mutant     Mutation                                                Unit of the proof                Outcome
========== ======================================================= ================================ ==========================
92 (top)   ``current_base`` loaded in every cycle (``u_tile_6``)   capture and schedule, two copies proved, k-induction, k = 2
108 (top)  ``current_base`` never loaded (``u_tile_4``)            capture and schedule, two copies proved, k-induction, k = 2
93 (top)   ``front_level_load`` inverted (``u_tile_10``)           schedule, two copies             proved, unbounded (PDR)
106 (top)  ``back_tag`` loaded in every cycle (``u_tile_7``)       schedule, two copies             proved, unbounded (PDR)
113 (tile) ``front_level_load`` stuck at 1                         schedule, two copies             proved, unbounded (PDR)
18 (tile)  ``acquisition`` reset value inverted (first round's 20) schedule, two copies             proved, unbounded (PDR)
========== ======================================================= ================================ ==========================

No proof is bounded. Each proves that, from a start of zeros (as the
mutant check's own proof starts) and under every input sequence that the
environment below allows, the original and the mutated unit agree in every
cycle on every output that the rest of the tile reads, and on the mutated
output in every cycle in which the tile reads it.

Why no input shows them
-----------------------

All six change state that the tile reads only while a block is in progress,
or change it only in a way that the next reader overwrites first. The
interface document (section Tile ports) promises that the ``smp_first``
pulses of one tile come at least 16 L / 24 = 128 cycles apart, with a
dropped block's start given back, and the specification (section Stream
framing) puts ``smp_first`` in the first word of a block, which is a valid
word. A block reads its samples up to age 119 and its front level set up to
age 112, and takes its tag into the tuple at age 127, so under that spacing
the next block's start never reaches those reads. The first round gives the
argument for each mutant. For 92, 93, 106, 108 and 113 the spacing is what
hides them, and the bad inputs below show 93, 106 and 113 with block starts
100 cycles apart. The argument for mutant 18 does not use the spacing: its
stray alpha writes, in a reset and the two cycles after it, are written over
by the next block's forward recursion before the backward recursion reads
them. Its proof still runs under the spacing, like the others.

Environment and what is compared
--------------------------------

Every proof drives the tile's inputs freely, with ``scan_en`` at 0 (the
mutant check holds it there too), and assumes only two things, both from the
documents above: ``smp_first`` comes with ``smp_valid``, and a block start
comes no earlier than the spacing allows (``tests/formal/tile_spacing.sv``,
the same rule as the tile's ``start_spacing`` check, with the give-back). The
reset is free, with no minimum length.

The schedule (``tile_ctrl``) is the smallest unit that holds 93, 106, 113
and 18. The proof (``tests/formal/ctrl_miter.sv``) feeds one capture unit's
framing to an original and a mutated copy and compares every output of the
schedule in every cycle, except:

* 106: ``back_tag`` is compared when ``tuple_send`` is high. Its only reader
  is the tuple register, ``adp_tag <= send ? tag : '0`` with
  ``send = tuple_send``.
* 93 and 113: ``front_levels`` is compared at ages 9 to 112 of a block. Its
  readers are the forward and acquisition branch metrics, which take the
  levels one cycle after each sample read (ages 8 to 111), and the handover
  to ``back_levels`` at age 23, which is compared in every cycle. What the
  branch metrics compute outside those reads is not kept: the forward and
  acquisition recursions restart from equal metrics at their start pulses,
  and the alpha store is written only during acquisition reads.
* 18: ``forward_active`` and ``acquisition_active`` are left out, since they
  feed only the recursions' spread check, which synthesis leaves out.
  ``alpha_write`` is followed into the store: an entry counts as equal in
  both copies when both last wrote it in the same cycle (both stores take
  the same forward metrics), and every entry that the LLR unit uses, three
  cycles after its read in the cycle of ``llr_write``, must be equal.

92 and 108 are in the capture unit, where they move the ring position of a
block that follows a drop. The proof (``tests/formal/capture_miter.sv``) runs
capture and schedule twice, with the mutated capture in one copy, and
compares the framing (start, lane, drop) and every schedule output but the
ring windows, which only the capture reads. The store itself is followed by
taint: an octet is marked when it is written from the watched word octet in
a watched cycle (both chosen freely), and every sample read that the
recursions use must find the mark in both copies or in neither. A second
proof (``tests/formal/capture_write.sv``, by induction) shows for the
original and the mutated capture that every write takes the word octet that
its source names, at every ring position. Together they give equal samples
at every read that is used. The induction holds the copies to a fixed ring
offset for the newest block, and needs a few invariants of the schedule's
ages against the spacing, which it proves with the rest. The offset
arithmetic is the ring's mod 16 at ``BLOCK_LEN`` = 192.

The mutated units are written by ``tests/formal/mutate.py``, which makes the
change of each drawn mutant in a copy of the RTL and fails unless the text
it replaces occurs exactly once. The mutant check describes the changes as
follows, and the copies make the same ones::

    92   rtl/tile_capture.sv:118: u_tile_6.u_capture.block_start stuck at 1 as the condition of 'current_base <= next_base;'
    108  rtl/tile_capture.sv:118: u_tile_4.u_capture.block_start stuck at 0 as the condition of 'current_base <= next_base;'
    93   rtl/tile_ctrl.sv:159: u_tile_10.u_ctrl.front_level_load inverted as the condition of 'front_levels <= pending_levels;'
    106  rtl/tile_ctrl.sv:240: u_tile_7.u_ctrl.handover stuck at 1 as the condition of 'if (handover) begin', in the logic of u_tile_7.u_ctrl.back_tag
    18   bit 5 of a constant inverted in 'memwr_v2', in the logic of u_ctrl.front_pipe (Yosys's $memwr_v2, pin DATA, bit 5 of 7)

The tile's present draw no longer holds 113, which the first round gives as
``front_level_load`` stuck at 1. Bit 5 of the front pipe's word is its
``acquisition`` bit, so 18 sets that bit in the reset write.

The top's four are tile mutants in one instance each. The proofs are made on
the tile's units under the spacing that the top's distributor keeps for
every tile, which is the assumption above, so they answer the top's draws
too. The top itself was not put through a proof.

Engines
-------

The schedule proofs use ABC's PDR through SymbiYosys and end with PASS, an
unbounded proof. The capture proof is a k-induction: SymbiYosys checks the
base case over 4 steps from the start of zeros (``abc bmc3``), and ABC
proves the inductive step on the same model after signal correspondence, in
at most 3 frames (it closed at 2). PDR without the invariants did not close
the capture proof in 25 minutes, and SymbiYosys's own induction with Yices
did not finish in 20. A time-out, an undecided step (``STEP_OPEN``) or any
status other than the one expected fails the target.

Seen to fail
------------

Each proof was run on a bad input, and each of these ends in FAIL with a
counterexample. They are part of ``make mutant-proofs``, which fails if one
of them passes.

===================================== =============================================== ============================================
Run                                   Bad input                                       Result
===================================== =============================================== ============================================
``tile_ctrl:tag_short_spacing``       106, block starts 100 cycles apart              FAIL at step 127, ``back_tag`` at the tuple
``tile_ctrl:level_short_spacing``     113, block starts 100 cycles apart              FAIL at step 112, ``front_levels`` in use
``tile_ctrl:inverted_short_spacing``  93, block starts 100 cycles apart               FAIL at step 112, ``front_levels`` in use
``tile_ctrl:pipe_wide_check``         18, alpha entries compared in every cycle of    FAIL at step 28, entry 11 written by a
                                      the back count, not only where used             stray write after a one-cycle reset
``capture:base_octet_late``           92 with a block's first octet one ring octet    FAIL at step 8, the first forward read
                                      late (a second mutation)                        finds the mark in one copy only
``capture:never_octet_late``          108 with the same second mutation               FAIL at step 8, as above
``capture:write_shifted``             write proof against the next word octet         FAIL at step 1
``capture:write_mutant_shifted``      the same on the mutated capture                 FAIL at step 1
===================================== =============================================== ============================================

The two capture runs leave out the induction's invariants, so that the check
of the samples read is what fails, not an invariant about write positions.
We also ran the capture proof for 92 and 108 with block starts 114 cycles
apart (``capture:base_short_spacing`` and ``never_short_spacing``, PDR,
without the invariants), where we expected a block that follows a drop to
overwrite the last windows that the block before it still reads. PDR had
found no counterexample when we stopped both after 32 minutes, so those two
runs show nothing and are not part of the target.

Running
-------

``make mutant-proofs`` (from ``tests/formal/formal.mk``) writes the mutated
units to ``build/formal/mutants``, runs the eight proofs and eight bad
inputs with four at a time, and prints one line for each run: the run, the
status it needs, the status it got and its time. The last run of the target,
on the files of commit 91c3c43, printed::

    capture:base_always PASS PASS 9 s
    capture:base_never PASS PASS 9 s
    capture:base_octet_late FAIL FAIL 5 s
    capture:never_octet_late FAIL FAIL 4 s
    capture:write_mutant PASS PASS 11 s
    capture:write_mutant_shifted FAIL FAIL 2 s
    capture:write_original PASS PASS 13 s
    capture:write_shifted FAIL FAIL 1 s
    tile_ctrl:inverted_short_spacing FAIL FAIL 126 s
    tile_ctrl:level_always PASS PASS 149 s
    tile_ctrl:level_inverted PASS PASS 257 s
    tile_ctrl:level_short_spacing FAIL FAIL 125 s
    tile_ctrl:pipe_reset PASS PASS 267 s
    tile_ctrl:pipe_wide_check FAIL FAIL 11 s
    tile_ctrl:tag_always PASS PASS 1361 s
    tile_ctrl:tag_short_spacing FAIL FAIL 318 s
    mutant-proofs: PASS

The target took 23 minutes (1,369 s) on four cores in that run, and 8 and
11 minutes in two earlier runs. Most of it is the PDR proof of 106
(``tag_always``), which took 346, 629 and 1,361 s in the three runs, so it
stays out of CI. Every run of the target passed.

Figures
-------

The mutant check counts a survivor until its own proof settles it, and it
cannot use these proofs, so its figures do not move. The benches were not
changed. Both checks ran as ``signoff run CONFIG --only
bench,coverage,mutants -j 8`` with their own output folders, the tile's on
the RTL and benches of 9d4fb71 (before) and 91c3c43 (after), the top's on
6f5e5d3.

======================================= ================ ================ ================
Check                                   all              control          lines, branches
======================================= ================ ================ ================
release 1.2, tile                       96.7%            95.0%
release 1.2, top                        100%             80.0%
tile, before (``mut_tile_before``)      29 of 30, 96.7%  20 of 20, 100%   100%, 99.0%
tile, after (``mut_tile_after``)        29 of 30, 96.7%  20 of 20, 100%   100%, 99.0%
top, after (``mut_top_after``)          30 of 30, 100%   16 of 20, 80.0%  100%, 100%
======================================= ================ ================ ================

The tile's survivor is 18, and its control draw sets 104 aside by rule. The
top's survivors are 92, 93, 106 and 108, as before. The tile's check took
2 minutes, and the top's 23 minutes (12 bench runs), with the machine also
running these proofs.

Open
----

The top was not put through a proof of its own: its draws 92, 93, 106 and
108 are answered by the tile proofs under the distributor's spacing. The
capture proof holds at ``BLOCK_LEN`` = 192, the length the RTL is built at.
