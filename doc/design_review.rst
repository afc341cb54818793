Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second set of cases came from a later
reading of the plan and the requirements. Each row gives the failing case
that was shown, its severity, the fix now in the specification, and the test
or run that covers it. Rows R1 to R10 come from the first review and S1 to S4
from the second. Rows C1 to C6 come from the reviews of the sample store's
rotated write and kept read level in release 1.1, each read before it was
committed. Rows K1 to K7 come from a review of the clock trees of release
1.2, read before they were committed, against the requirements and the plan.
Rows T1 to T16 come from a review of release 1.3's scan chains, lock-up
latches and ``shift`` constraints, read before the flow was committed.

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
       released only at the first send of its block number. Every block
       start writes the cache, so a number resent after a bundle applied
       while stopped keeps the set of its first send after the bundle.
     - top bench runs gap_busy with adaptation on and resend_gap (second
       resend 1 to 6 cycles after a first send), bit-exact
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
   * - K1
     - high
     - In the shift mode both clocks come from one tester clock (the scan
       flush bench drives ``clk`` and ``apb_pclk`` from one source), and the
       top's chains are stitched by location through every scan flop of the
       spine, the APB register file's included. On a link from an
       ``apb_pclk`` flop to a ``clk`` flop the capture clock comes about
       190 ps after the launch at FF and 390 ps at SS (release 1.1 record:
       113.8 ps and 209.8 ps at the ``apb_pclk`` registers, 304.5 to
       314.9 ps and about 601 ps at the spine's), so the bit races through
       and the chain loses it. The crossing constraints drop hold between
       the two clocks in both modes and the flush bench runs without
       delays, so nothing times such a link. The new section says that
       every register takes ``clk`` from one tree, which leaves the APB
       flops out.
     - Release 1.3 keeps the ``apb_pclk`` flops together at the tails of
       chains 6 and 7 behind a ``DLLx1`` lock-up latch on ``clk``
       (specification, section Scan), and the ``shift`` constraints time the
       two clocks as one tester clock with 2 ns of skew between the pins.
       Release 1.2's links are recorded as the failing case.
     - ``scripts/scan_links.tcl`` (make ``scan-links``) at SS and FF, which
       failed on release 1.2's layout (run record "Scan links between the
       clocks on release 1.2"); sign-off's ``shift`` timing; the scan flush
       benches with the latches in the chains
   * - K2
     - medium
     - After detailed routing the tree may only be sized, and the aim is
       the latest branch, so every other branch must be slowed by sizing
       alone (BUFx16f is no faster than BUFx12f). By the kit's Liberty at
       SS, the last repeater from BUFx12f to BUFx8 at 10 fF gains 11.3 ps
       and each of the two long-wire repeaters at 25 fF 14.7 ps, about
       41 ps in all, and at FF the same changes give 7.3 and 8.9 ps. A
       branch left later than that, by a detour of detailed routing or a
       pad legalized away from its repeater, has no remedy, and nothing
       stops the flow. The balance is also made at SS only: sizing that
       answers a late wire, whose delay one extraction gives for every
       corner, leaves about 40% of its correction as skew at FF. The
       specification gives neither the window nor the action on a miss,
       while the top's settings put the routed spread of the tile pins at
       about 30 ps, the whole boundary budget.
     - The specification gives the window (about 40 ps at SS by sizing).
       Pads are added after global routing, where they are still legalized
       beside the hub, and the ECO only sizes, round by round until the
       branches lie within 4 ps or three rounds have run, and prints each
       branch against the aim. The balance stays at SS only.
     - boundary skew check at SS and FF
   * - K3
     - medium
     - Four cells from the pin to every register do not give every register
       one delay, because the clock gates (ICGx5, LVT) stand where the
       ungated side has an SLVT BUFx12f. By the kit's Liberty at SS an
       ICGx5 driving 12 registers takes 36.5 ps where a leaf driving 28
       takes 25.2 ps, and an ICGx5 driving three leaves takes 41.4 ps where
       a region buffer driving eight takes 29.4 ps. The 3,712 gated
       registers are therefore clocked 11 to 12 ps after the 2,201 ungated
       ones at SS and about 5.5 ps after at FF, and the tree builder takes
       the tree as it stands. Reads from the sample, alpha and LLR stores
       lose that in setup, and every write into them needs it as hold
       margin at FF, where the tile had 10.4 ps in release 1.1.
     - The clock gates are SLVT ICGx3, like the buffers at their level
       (BUFx6f leaves), and the cells of the top's clk tree are SLVT too, so
       that both levels' trees scale alike from SS to FF.
     - sign-off of the tile (setup at SS, hold at FF); flat timing in both
       modes
   * - K4
     - medium
     - The 30 ps at the tile boundary is not shared out. The builder's
       trees below the group taps take 15 ps of it, and the tile's port
       registers are now held only by the sign-off limit of 30 ps about
       their mean, since the hand-laid tile tree has no skew bound (release
       1.1's builder kept them within 188.1 to 198.0 ps at SS under a 20 ps
       bound). A spine register 7.5 ps late in its group that talks to a
       tile port register 15 ps early in its tile leaves 7.5 ps for the
       branches' residual after the ECO and for the difference between SS
       and FF of row K2.
     - The specification shares the 30 ps out: the tile's port registers
       within 10 ps of their mean (119.0 to 133.4 ps flat about 125.6 ps),
       a group's tree within 7.5 ps, the branches within 5 ps of their aim,
       and about 7 ps on either side of the groups' 8 ps offset for the
       difference between SS and FF. No stage checks the tile's port
       registers against their share.
     - boundary skew check; sign-off clocks of the tile (port registers
       against their mean)
   * - K5
     - low
     - The groups must see their clock one tile insertion after the tile
       pins, but the specification gives neither that figure, nor its
       corner, nor where it comes from. The top's flow pads to a number
       set by hand (133 ps, late at SS, from flat timing of one routed
       tile), and the integration notes still give 181 ps at SS and 108 ps
       at FF. Any rebuild of the tile that moves its tree moves every spine
       register against every tile port register, and the top's clock
       stage does not notice.
     - The specification names the figure (flat, late at SS; 125.6 ps on
       release 1.2's tile against the top's setting of 126.1 ps) and the
       script that measures it. The own check ``tile-insertion`` measures it
       flat on sign-off's parasitics and fails when it lies more than 5 ps
       from the top's setting.
     - ``tile-insertion``; boundary skew check
   * - K6
     - low
     - "5,913 registers need 212 leaves" divides every register by the leaf
       fanout of 28, but 3,712 of them hang below the 144 clock gates. With
       the fanouts of the tree as laid out (28 ungated, 19 below a gate),
       the 2,201 ungated registers need at least 79 leaves, the 48 gates of
       48 or 56 registers three leaves each (144), and the 96 gates of 12
       registers drive theirs directly, so at least 223 leaf buffers and
       319 cells stand at the leaf level. The stage delays that set the
       top's 110 um spacing are placement estimates, not routed M6 and M7
       wire, to which the trunk is kept.
     - The specification now counts the leaves by the three classes (223
       leaves, 319 cells at the leaf level) and gives the fanout below a
       gate and the routed stage delay beside the estimate.
     - run record "Clock trees for release 1.2" (tile tree by level)
   * - K7
     - low
     - The boundary skew check is seen to fail on a tile netlist whose root
       buffer ``clkbuf_0_clk`` (BUFx12f) is swapped for a hold buffer. The
       new tile tree has no such cell (its root is an SLVT BUFx24 of another
       name), so the bad-input run stops at "no clock root buffer to slow
       down", and the check that covers rows K2, K4 and K5 is no longer
       seen to fail.
     - The bad-input case slows the new root, ``clkbuf_root_0``, and the
       new ``tile-insertion`` check is shown failing on the same netlist.
     - bad-input run of the own checks (``own-checks-bad``)
   * - T1
     - high
     - The new Scan section did not build: its subheadings took the
       fourth heading level directly under a section.
     - Subheadings on the third level.
     - docutils on the specification
   * - T2
     - high
     - Sign-off's structure check fails on any latch that is not listed,
       and the plan listed none.
     - ``scan_lockup_6`` and ``scan_lockup_7`` listed as allowed latches
       with their reason in the top's sign-off configuration.
     - sign-off's ``structure`` check on the layout with the latches
   * - T3
     - high
     - Nothing checked that every crossing has a latch on the launching
       clock. After the reorder the remaining links run from ``clk`` to
       ``apb_pclk``, which meet hold without a latch on the trees as
       built (+133 ps at FF on release 1.2), so neither the zero-delay
       flush bench nor a slack check fails when a latch is missing, on
       the wrong clock or on the wrong chain.
     - The scan link check fails a link between the clocks that does not
       leave a lock-up latch, a latch whose clock is not the one that
       launches into it, and a chain that crosses more than once. It is
       an own check of ``make signoff``.
     - ``scan-links`` and its bad inputs in ``own-checks-bad`` (latches
       taken out, one scan flop's ``SE`` tied low)
   * - T4
     - high
     - Capture is not timed. With one tester clock on both pins in
       capture, the functional paths between the clocks become same-edge
       paths that miss hold by up to 169 ps at FF (213 ``D`` pins of
       ``u_adapt`` and two synchronizer stages).
     - The integration notes require the two clocks to be pulsed in
       separate capture cycles, or the listed endpoints to be masked.
     - the integration notes' Scan section
   * - T5
     - medium
     - The written reason for the ``D``-pin exception was wrong: the
       kit's scan flop has hold checks on ``D`` that depend on ``SE`` and
       also one without a condition, which the timer keeps with ``SE`` at
       1. A two-flop netlist gave the same ``D`` hold slack with ``SE``
       at 0 and 1.
     - Reason restated in the constraints and the specification.
     - the premise proof of row T7
   * - T6
     - medium
     - The latch's tolerance follows the tester clock's waveform, which
       nothing stated.
     - The specification and the integration notes state a 100 MHz clock
       of 50% duty cycle and give the tolerance in its phases.
     - ``scan-links`` figures at SS and FF
   * - T7
     - medium
     - The ``D``-pin exception is a false path inside the one tester
       clock and had neither proof nor assertion.
     - The scan link check proves the premise on the netlist: every
       excepted pin is a scan flop's ``D`` with ``SE`` at 1 under the
       ``shift`` case analysis, or the ``D`` of a flop off the chains
       whose outputs reach only such pins and functional outputs. It
       fails otherwise.
     - ``scan-links``, and its bad input with one excepted flop's ``SE``
       tied low
   * - T8
     - medium
     - The specification lacked the skew figures, the chain lengths after
       the reorder and the flop beside which each latch sits.
     - Given in the Scan section from the layout's run.
     - reading
   * - T9
     - medium
     - The text said the latch joins its flop's tree, while the script
       clocks it from ``clk`` ahead of every gate, which puts it in the
       spine's default group.
     - The specification says so. The flop-to-latch link is an ordinary
       ``clk`` path, timed and repaired in both modes.
     - sign-off's hold at FF in both modes
   * - T10
     - medium
     - The ``shift`` mode modelled no skew between the two pins, so any
       skew promised to the chip team was never timed.
     - Inter-clock uncertainty of 2 ns either way in the ``shift`` mode,
       the figure that the integration notes promise.
     - sign-off's ``shift`` timing at SS and FF
   * - T11
     - low
     - Chains 6 and 7 stand in two places, the top's settings and the
       constraints.
     - The scan link check fails a scan output that counts from another
       clock than the one that launches it.
     - ``scan-links``
   * - T12
     - medium
     - The integration notes' Scan section lacked the test clocking that
       the chip team must give.
     - A table of the chains with the capture clock of each ``scan_in``
       and the launch clock of each ``scan_out``, the waveform, the skew
       and the capture rule.
     - reading
   * - T13
     - low
     - Stale figures: a K1 paragraph in the clocking section and arrival
       differences without their run.
     - Paragraph removed, figures given with their run.
     - reading
   * - T14
     - low
     - The top's own equivalence with the latches had not been run; with
       ``scan_en`` at 0 the latch is unobservable.
     - Sign-off's equivalence of the top covers it.
     - sign-off's ``equiv`` and ``rtl`` checks of the top
   * - T15
     - low
     - The flush generator skipped a latch entry anywhere in a chain.
     - A latch entry is accepted only between two of the top's scan
       flops.
     - the flush generator on a chain file with a misplaced latch
   * - T16
     - low
     - The review's own row names clashed with rows S1 to S4.
     - Rows renamed T1 to T16.
     - reading
