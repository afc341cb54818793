Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second set of cases came from a later
reading of the plan and the requirements. Each row gives the failing case
that was shown, its severity, the fix now in the specification, and the test
or run that covers it. Rows R1 to R10 come from the first review and S1 to S4
from the second. Rows C1 to C6 come from the reviews of the sample store's
rotated write and kept read level in release 1.1, each read before it was
committed.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix or reason for none
     - covered by
   * - R1
     - high
     - LLR sums that add raw 9-bit modulo metrics: with alpha(0) = 505 and
       alpha(1) = 515 stored as 3, the difference reads -502 instead of +10
       and the LLR saturates with the wrong sign. A bit-exact model would copy
       the error.
     - Alpha and beta are normalized to their state 0 value off the loop,
       (x - x(0)) mod 512 read as signed 9 bits, and the sums are plain
       10-bit numbers.
     - model test against a floating-point max-log-MAP (signs and error
       bound) and a modulo implementation on metrics that cross 512; tile
       bench on streams whose metrics wrap many times
   * - R2
     - high
     - Tuples applied as soon as they arrived: with p = 2 the tuple of block
       j is ready about 30 cycles after its start, so blocks j+8 to j+23
       used levels that the K rule gives only to block j+24.
     - Tuples are queued by tag and tuple j is released exactly when block
       j+K-1's level set is first sent. The RTL asserts early and late
       release and queue overflow.
     - top bench runs adapt_p2 and adapt_pmax, bit-exact with the kernel
       read back; assertions in mlse_adapt
   * - R3
     - high
     - Tuples closer than the update rate or out of order: at L = 96 a tuple
       every 4 cycles, and at L = 128 a change of p from 100 to 4 lets later
       blocks' tuples overtake an earlier one.
     - p travels with the level set at ``smp_first``, every tuple leaves at
       one fixed cycle after ``smp_first``, and ``mlse_adapt`` takes one
       tuple per 4 cycles.
     - top bench run pos_change; assertion on tuple spacing and order
   * - R4
     - high
     - After a one-cycle valid gap, restarting the rotation at tile 0 gave
       the new block to a tile still deciding a complete block and
       overwrote its samples.
     - The block counter keeps running across a stop and the new stream
       starts at the number of the oldest dropped block.
     - top bench run gap_busy, bit-exact against the model
   * - R5
     - medium
     - An output rule tied to the word that completed a block put several
       words into one cycle and split a shared word across two.
     - Word n of ``llr_data`` leaves exactly D cycles after word n of
       ``smp_data``, with one constant D.
     - latency bench, D for all three block phases
   * - R6
     - medium
     - At L = 96 the tile has no slack, so a block's last branch metrics
       read the next block's levels and capture overwrote a window still
       being read.
     - The next block's slot 0 may overlap the last slot, the sample store
       is a ring two windows longer than a block, and the level set and p
       are double-buffered and switch at slot 0.
     - tile bench case at the shortest block spacing with changing level
       sets; assertions on store overwrite and level switch
   * - R7
     - medium
     - A kernel sum of +63.75 rounded to +64.0 and wrapped to -64.0, and a
       kernel term at +2047 wrapped on a positive update.
     - Levels saturate to -64.0 and +63.5 after rounding, and kernel terms
       saturate after each update, in the RTL and the model.
     - top bench run range_ends; model saturation tests
   * - R8
     - medium
     - The APB side learned of a core reset through a two-flop crossing, so
       a write in that window either hung ``apb_pready`` for the whole
       reset or ended OKAY with no effect.
     - ``rst_n`` has its own synchronizer in the ``apb_pclk`` domain,
       accesses complete with no wait state, core-side accesses end with
       ``apb_pslverr`` while the core is in reset, and an open commit is
       withdrawn and flagged.
     - top bench run core_reset, APB writes in each cycle around the fall
       of ``rst_n`` and a first access after the release
   * - R9
     - medium
     - The recursion loop was estimated at about 830 ps in LVT at SS, about
       900 ps with uncertainty and OCV against 931 ps.
     - The loop is budgeted in SLVT with its adders and comparators
       structured for it.
     - placed timing of the tile at SS with the SLVT share reported
       (runs records)
   * - R10
     - none
     - The locked ``cells`` value is twice each level's estimate.
     - No change. It is a ceiling for the size check. Area is held by the
       58% utilization and the die-area goal added at RTL freeze.
     - utilization check in CI
   * - S1
     - high
     - The ``rst_n`` synchronizer in the ``apb_pclk`` domain asserts
       asynchronously into flops with synchronous controls, so one flop of
       the APB state can see the core reset a cycle before another and an
       access can be left without its response.
     - Two plain ``apb_pclk`` flops follow the synchronizer before any APB
       logic uses it, and the minimum ``rst_n`` length covers them.
     - top bench runs core_reset and crossing_resets
   * - S2
     - high
     - LLR output registers placed in the spine miss the 440 ps output
       budget once the clock tree adds its insertion delay.
     - The output stage is an instance of its own, placed beside the LLR
       pins on the bottom edge.
     - top placement and clock-tree timing at SS (runs records)
   * - S3
     - medium
     - A kernel preloaded while no stream runs waits for a release point
       that never comes, so block 0 uses the reset kernel.
     - A bundle that arrives while the stream is stopped is applied at once
       and acknowledged after the levels are recomputed.
     - every top bench run preloads before traffic and is bit-exact from
       block 0
   * - S4
     - high
     - After a short valid gap the restarted block's level set depended on
       the gap's length, because a tuple released for a dropped block was
       already in the kernel.
     - The level sets and positions of the last two numbers sent are cached
       and sent again for the same numbers after a restart, and a tuple is
       released only at the first send of its block number.
     - top bench run gap_busy with adaptation on, bit-exact
   * - C1
     - none
     - A write that passes the ring's end: with 32 ring octets and
       ``word_octet`` = 31, word octets 1 and 2 go to ring octets 0 and 1,
       which must take the rotated word's octet (q + 32) mod 3, not q mod 3.
     - None needed. Only ring octets 0 and 1 can take such a write, and
       ``word_octet > q`` tells it apart exactly, because an unturned write
       to them has ``word_octet`` at most q and a turned one at least 30.
       All 546 pairs of ring size (20 to 32 octets), ``word_octet`` and
       word octet were compared with the old mapping during the review.
     - ``make capture-compare`` at L = 112, 128 and 192, every ring octet
       against release 1.0.1's store, fails on the wrong turn select
   * - C2
     - low
     - The first comparison bench held reset for 5 cycles, so the module's
       own checks never armed, ran only at L = 192, restarted no dropped
       block early and did not count which writes it reached.
     - The bench holds reset for 12 cycles, restarts one block in six right
       after dropping it, runs at L = 112, 128 and 192 (ring sizes 22, 24
       and 32, each remainder mod 3), and fails unless every ring octet
       took every word octet.
     - ``make capture-compare``
   * - C3
     - low
     - With ``scan_en`` high in the RTL, an octet that is not written now
       loads word data where it loaded zero, so a four-state RTL run in
       shift mode shows x in unwritten octets.
     - None. The clock gate holds such an octet in functional mode, and in
       the netlist every stored bit is a scan flop that shifts its scan
       input, so the value is never used.
     - tile and top benches, and the equivalence check with ``scan_en`` at 0
   * - C4
     - low
     - The rotation matches the old writes only while ``word_octet`` is
       below the ring size. At 20 ring octets a ``word_octet`` of 20 would
       send word octet 0 to ring octet 2.
     - None. ``write_octet`` is always loaded modulo the ring size, so such
       a state cannot be reached.
     - ``make capture-compare``; equivalence of every netlist with the RTL
   * - C5
     - none
     - The ``keep`` attribute on the shared first level of the descending
       read could change the function or stop the layout's repair on the
       read path.
     - None needed. The register records of the builds with and without it
       are identical, synthesis writes no attribute into the netlist, and
       the tile's layout puts no ``dont_touch`` on these nets, so repair can
       still buffer and size them. The read path keeps 161 ps of slack at
       synthesis.
     - ``make capture-compare``; equivalence of the synthesized netlist with
       the RTL
   * - C6
     - low
     - The first comment said that a flat synthesis merged both read levels
       into one choice per reader. Without the attribute the level was
       already shared, only mapped into smaller gates at 200.8 um2 where the
       kept level takes 133.7 um2.
     - The comment now gives that reason.
     - cell count of the fan-in cones of the acquisition and backward read
       registers in both netlists
