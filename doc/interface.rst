Jackfish-MLSE interface
=======================

From outside, ``mlse_top`` is a sample stream in, an LLR stream out, an APB
register file and the scan ports, and each ``mlse_tile`` has its own ports,
which the top drives. A "cycle" is a ``clk`` cycle unless ``apb_pclk`` is
named. The function behind the ports is in the specification.

Top ports
---------

=============== === ===== ============ =========================================
port            dir width clock        meaning
=============== === ===== ============ =========================================
``clk``         in  1                  core clock, 931 ps
``rst_n``       in  1     async        core reset, active low, at least 50 ns
``apb_pclk``    in  1                  APB clock, 10 ns, asynchronous to ``clk``
``apb_presetn`` in  1     async        APB reset, active low, at least 30 ns
``smp_valid``   in  1     ``clk``      sample word valid
``smp_data``    in  168   ``clk``      24 samples of 7 bits, lane 0 in [6:0]
``llr_valid``   out 1     ``clk``      at least one lane holds an LLR
``llr_data``    out 144   ``clk``      24 LLRs of 6 bits, lane 0 in [5:0]
``apb_psel``    in  1     ``apb_pclk`` APB select
``apb_penable`` in  1     ``apb_pclk`` APB enable
``apb_pwrite``  in  1     ``apb_pclk`` APB write
``apb_paddr``   in  12    ``apb_pclk`` byte address
``apb_pwdata``  in  32    ``apb_pclk`` write data
``apb_prdata``  out 32    ``apb_pclk`` read data
``apb_pready``  out 1     ``apb_pclk`` transfer done
``apb_pslverr`` out 1     ``apb_pclk`` transfer error
``scan_en``     in  1                  scan shift enable, 0 in function
``scan_in``     in  16                 scan chain inputs
``scan_out``    out 16                 scan chain outputs
=============== === ===== ============ =========================================

Samples are accepted in every cycle with ``smp_valid`` high; there is no
back-pressure. LLR words leave exactly D = 134 cycles after the sample word
with the same number (specification, section Output). Port budgets are
330 ps before the clock on ``smp_*``, 440 ps on ``llr_*`` and 4.5 ns on APB
ports, each driven by a BUFx4_ASAP7_75t_R and loaded with 4 fF.

The table gives what the ports do in each state. Clock edges are counted from
the first edge after the reset pin changes, so edge 1 is the first ``clk`` (or
``apb_pclk``) edge after ``rst_n`` falls or rises. A reset synchronizer can
take the change one edge late (specification, section Clocks and resets), so
a count such as "edge 4 or 5" gives the edge for both cases.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - ports
     - core reset (``rst_n`` low)
     - no stream
     - stream, stop and restart
   * - ``smp_valid``, ``smp_data``
     - ignored until edge 4 or 5 after ``rst_n`` rises (row first stream
       after a core reset)
     - ``smp_data`` is ignored
     - one word a cycle while ``smp_valid`` is high; a low cycle ends the
       stream and the next high cycle starts a new one
   * - ``llr_valid``, ``llr_data``
     - words due at edges 1 to 4 after ``rst_n`` falls carry in each lane
       its LLR or zero; zero from edge 5 until D cycles after the first word
       of the next stream
     - zero once the last words of the stream are out
     - word n leaves D cycles after sample word n; lanes of dropped blocks
       are zero
   * - ``apb_*``
     - APB-side registers answer; core-side accesses end with
       ``apb_pslverr`` (section Where requests meet)
     - every register answers
     - every register answers

During the APB reset ``apb_pready`` is low and ``apb_pslverr`` is low, so no
transfer completes. ``apb_prdata`` is defined only in the access phase of a
read, and a read that ends with ``apb_pslverr`` returns 0.

Tile ports
----------

================ ==== ===== ====================================================
port             dir  width meaning
================ ==== ===== ====================================================
``clk``          in   1     core clock
``rst``          in   1     synchronous reset, active high
``smp_valid``    in   1     sample word valid, broadcast
``smp_data``     in   168   sample word, broadcast
``smp_first``    in   1     this tile's block starts in this word
``smp_lane``     in   2     start lane of the block divided by 8
``lvl_data``     in   64    the block's level set, v(tr) in [8tr+7:8tr]
``cfg_pos``      in   8     the block's adaptation position p
``cfg_tag``      in   5     the block's number modulo 32
``llr_valid``    out  1     the tile drives at least one lane
``llr_own``      out  24    lanes the tile drives
``llr_data``     out  144   LLRs in output lanes, zero where not owned
``adp_valid``    out  1     adaptation tuple, one cycle
``adp_tag``      out  5     the block's ``cfg_tag``
``adp_smp``      out  7     sample at payload position p
``adp_dec``      out  3     decisions at p-2 (bit 2), p-1 and p (bit 0)
``scan_en``      in   1     scan shift enable
``scan_in``      in   4     scan chain inputs
``scan_out``     out  4     scan chain outputs
================ ==== ===== ====================================================

``lvl_data``, ``cfg_pos`` and ``cfg_tag`` are read only in the cycle of
``smp_first``. The tile registers every input in its first stage and drives
every output from a register. Its first LLR word and its tuple leave exactly
``TILE_LAT`` = 128 cycles after ``smp_first`` (cycle 0), so a tile with
``smp_first`` in cycle 0 drives ``adp_valid`` in cycle 128 and its LLR words in
cycles 128 to 135. A ``smp_valid`` low before the block's last sample has
arrived drops the block: no LLR word and no tuple follow. While ``rst`` is
high the tile drives all outputs low and ignores its inputs.

The ``smp_first`` pulses of one tile come at least 16 L / 24 = 128 cycles
apart, rounded down at other block lengths (specification, sections Windows
and the schedule, and Stop and restart). A dropped block does not count: after
a drop the next ``smp_first`` may come sooner, and it must then be 128 cycles
or more after the start before the dropped one. The tile asserts this spacing
(``start_spacing`` in ``tile_capture``).

Register map
------------

All registers are 32 bits wide at word-aligned byte addresses. Every access
completes in its first access cycle (``apb_pready`` is high whenever
``apb_psel`` and ``apb_penable`` are high), except during the APB reset, when
``apb_pready`` stays low so that no transfer is accepted. Unused bits read 0
and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 14 46

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4A4600C0
     - [31:16] 0x4A46, [15:0] ``BLOCK_LEN``
   * - 0x004
     - ``CTRL``
     - RW
     - 0x00004080
     - [0] ``ADAPT_EN``, [7:4] ``MU``, [15:8] ``POS``, [16] ``PRELOAD``
   * - 0x008
     - ``BOUNDARY``
     - RW
     - 0
     - [15:0] block number at which a running stream takes the bundle
   * - 0x00C
     - ``COMMIT``
     - WO
     -
     - write [0] = 1 sends the staging set to the core, reads 0
   * - 0x010
     - ``KERNEL0``
     - RW
     - 0
     - [11:0] h0, offset
   * - 0x014
     - ``KERNEL1``
     - RW
     - 0
     - [11:0] h1, current bit
   * - 0x018
     - ``KERNEL2``
     - RW
     - 0
     - [11:0] h2, previous bit
   * - 0x01C
     - ``KERNEL3``
     - RW
     - 0
     - [11:0] h3, the bit before that
   * - 0x020
     - ``KERNEL4``
     - RW
     - 0
     - [11:0] h4, current times previous
   * - 0x024
     - ``KERNEL5``
     - RW
     - 0
     - [11:0] h5, previous times the one before
   * - 0x028
     - ``KERNEL6``
     - RW
     - 0
     - [11:0] h6, current times the one before
   * - 0x040
     - ``STATUS``
     - RO, W1C
     - 0
     - [0] ``BUSY``, [1] ``CORE_RST``, [2] ``DROPPED`` (write 1 to clear)
   * - 0x044
     - ``BLOCK``
     - RO
     - core
     - [15:0] next block number, [16] stream running, [17] ``LATE``
   * - 0x048 to 0x060
     - ``KLIVE0`` to ``KLIVE6``
     - RO
     - core
     - h0 to h6 of the live kernel, sign-extended

``CTRL``, ``BOUNDARY`` and ``KERNEL0`` to ``KERNEL6`` form the staging set.
A staging write takes effect at its completing ``apb_pclk`` edge, so the next
transfer reads the new value and a ``COMMIT`` right after it sends it. The
staging set never touches the core directly: the live kernel changes only by
an LMS update or by a bundle with ``PRELOAD`` set. A write of ``CTRL`` with
``POS`` outside 2 to ``BLOCK_LEN``-1 ends with ``apb_pslverr`` and changes
nothing. A write to ``ID``, ``BLOCK`` or ``KLIVE*``, or a write of ``COMMIT``
with bit 0 clear, ends OKAY and changes nothing. An unmapped or unaligned
address ends with ``apb_pslverr``, reads 0 and has no effect.

``BLOCK`` and ``KLIVE*`` are core-side registers. They show the most recent
status snapshot, which the core captures 128 ``clk`` cycles after the previous
snapshot's handshake has closed. Each way of the handshake takes up to three
edges of the receiving clock, so a snapshot follows the previous one within
185 ns (about 19 ``apb_pclk`` periods) and a value read is at most 220 ns old,
except after an APB reset or a stop of ``apb_pclk`` (below). The run
``snapshot_timing`` (also inside ``apb_collisions``) measures both bounds.
Each read returns one field of one snapshot, so the seven ``KLIVE*`` reads can
span two snapshots. Software that needs one consistent kernel reads them until
two passes agree. A core reset clears the snapshot, so from the end of the
reset ``BLOCK`` and ``KLIVE*`` read 0, the values that the reset leaves, until
the first new snapshot. ``LATE`` is set by the core when a bundle was applied
after its boundary block and is cleared only by a core reset.

An APB reset, or a stop of ``apb_pclk``, holds the snapshot handshake. The
core sends at most one more snapshot once the reset or stop begins, so for up
to 250 ns after ``apb_presetn`` rises or ``apb_pclk`` runs again, ``BLOCK``
and ``KLIVE*`` can show a snapshot taken before the reset or stop began, or in
its first 150 ns, however long it lasted. Two passes over ``KLIVE*``
then agree on the old value, so software that needs the current kernel waits
those 250 ns before it reads.

A commit
~~~~~~~~

Writing 1 to ``COMMIT`` copies the staging set into the bundle register, sets
``BUSY`` and raises the request. The core takes the bundle between the third
and the eighth ``clk`` edge after the ``apb_pclk`` edge that completes the
``COMMIT`` write. Block starts and, while the stream is stopped, an LMS update
in flight delay it within that window. Each new stream that starts before the
take can delay it by two more ``clk`` edges, so a stream that stops and
restarts every other cycle holds the bundle back for as long as it does so.

``BUSY`` reads 1 from the next transfer on and clears when the acknowledge
has gone round (specification, section Configuration). Counting from the
first ``apb_pclk`` edge that comes more than one ``clk`` period after the
take, ``BUSY`` reads 0 in every access that completes at the fifth edge after
it or later. For a take within the window above, that is every access that
completes at the sixth ``apb_pclk`` edge after the commit or later. Software
polls ``BUSY`` before it starts traffic or commits again.

A bundle with ``BOUNDARY`` = X is applied at the start of block X-1, after
that block's LMS update, so block X is the first to use it. A bundle that is
held only after block X-1 has started is applied at the next block start, and
``LATE`` is set if block X was already sent by then. Software that sets
``BOUNDARY`` to the number that ``BLOCK`` shows during a stream therefore
always gets ``LATE``, because the snapshot and the crossing take longer than a
block period. While the stream is stopped ``BOUNDARY`` does not matter.

Where requests meet
-------------------

The bench runs named below are those of the top testbench. A row without a
run is held by the reference model's cases or by RTL assertions only, as
noted.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - case
     - outcome
     - bench run
   * - two transfers to one register in consecutive transfers
     - each completes in its first access cycle, so a read returns the value
       of the write before it
     - ``apb_collisions``
   * - ``COMMIT`` while ``BUSY``
     - ``apb_pslverr``, no effect; the open commit goes on
     - ``apb_collisions``
   * - staging write (``KERNELn``, ``CTRL``, ``BOUNDARY``) while ``BUSY``
     - allowed; the bundle already sent keeps the old values
     - ``apb_collisions``
   * - staging write while an LMS update lands on the live kernel
     - no interaction: the write changes the staging register, the update the
       live kernel
     - ``pos_change``, ``resend_stop``
   * - bundle with ``PRELOAD`` and an LMS update at one boundary
     - the update released at the start of block ``BOUNDARY``-1 is made, then
       the preload replaces the kernel, so the update leaves no trace
     - ``resend_stop``
   * - bundle with ``PRELOAD`` while stopped, an update still in flight
     - the core takes the bundle only after the update, so the preload wins
     - ``preload_stopped`` (also inside ``resend_stop``)
   * - bundle while a stream runs
     - applied at its boundary as in section A commit; ``LATE`` if block
       ``BOUNDARY`` was already sent
     - ``pos_change``, ``apb_collisions``
   * - ``BOUNDARY`` equal to the block number that ``BLOCK`` shows
     - applied at the next block start, ``LATE`` set
     - ``apb_collisions``
   * - change of ``POS`` between blocks
     - every block keeps the p it was started with, also when it is resent
       (unless a bundle was applied while stopped, row below); the first
       block at or after the boundary takes the new p
     - ``pos_change``, ``resend_stop``
   * - bundle while another is held
     - the new one replaces the held one
     - ``apb_collisions``
   * - bundle while the stream is stopped
     - applied at once; cached level sets and any held bundle are dropped,
       so a resent block takes the live kernel and p at its first send after
       the bundle, and later resends of it repeat that set
     - ``resend_stop``, ``resend_gap`` (also inside ``resend_stop``)
   * - one-cycle valid gap while tiles are busy
     - complete blocks are decided and emitted, dropped blocks are silent,
       the next stream restarts at the oldest dropped number
     - ``gap_busy``
   * - ``smp_valid`` low while cached level sets are being resent
     - the resent blocks that are incomplete are dropped again, the next
       stream restarts at the oldest of them, and every resend of a number
       carries the level set and p that the number is cached with (rows
       above)
     - ``resend_stop``
   * - LMS update and a status snapshot
     - the snapshot shows the kernel before or after the update, either is
       correct
     - ``apb_collisions`` (reads until stable)
   * - level change at a block start
     - the tile latches the set in the cycle of its ``smp_first``, and keeps
       its previous block's set until that block's slot 0 work is done
     - tile bench ``spacing``
   * - ``STATUS`` read during a core reset
     - OKAY; ``CORE_RST`` reads 1 from the access that completes at edge 3
       or 4 after ``rst_n`` falls, ``BUSY`` reads 0 from edge 4 or 5,
       ``DROPPED`` as set
     - ``core_reset``
   * - ``BLOCK`` or ``KLIVE*`` read, or a write of 1 to ``COMMIT``, while
       ``CORE_RST``
     - ``apb_pslverr``, no effect, read data 0, from the access in which
       ``CORE_RST`` reads 1 (edge 3 or 4 after the fall); accesses completing
       before it may end either way
     - ``core_reset``
   * - write to a staging or read-only register while ``CORE_RST``
     - OKAY; the staging register takes the write, a read-only one ignores it
     - ``core_reset``
   * - ``COMMIT`` open when ``rst_n`` falls
     - withdrawn, and ``DROPPED`` is set, at edge 3 or 4 after the fall,
       unless the acknowledge came back first
     - ``core_reset``, ``crossing_resets``
   * - write of 1 to ``DROPPED`` in the edge that sets it
     - the set wins and ``DROPPED`` stays 1; a write one edge later clears it
     - ``dropped_race`` (also inside ``core_reset``)
   * - first APB access after ``apb_presetn`` rises
     - the synchronizer takes two or three ``apb_pclk`` edges; an access in
       that time waits with ``apb_pready`` low, then completes
     - ``apb_reset``
   * - first core-side access after ``rst_n`` rises
     - ``apb_pslverr`` until ``CORE_RST`` clears; every access that completes
       at edge 5 or 6 after the rise, or later, sees it clear
     - ``core_reset``
   * - both resets rising in one cycle
     - the first access waits one or two edges and reads ``CORE_RST`` = 1;
       core-side accesses follow the row above
     - ``both_resets``
   * - first stream after a core reset
     - the first word taken is the one sampled at edge 4 or 5 after
       ``rst_n`` rises, if ``smp_valid`` was low at the edge before;
       otherwise the stream is ignored until ``smp_valid`` falls. An FFE
       that keeps ``smp_valid`` low through edge 4 has its stream taken in
       both cases
     - ``reset_first_stream`` (also inside ``core_reset``)
   * - core reset alone, mid-traffic
     - ``llr_valid`` is low from edge 5 after ``rst_n`` falls, tiles drop all
       work, the kernel returns to zero and no bundle is held
     - ``core_reset``
   * - APB reset alone, mid-traffic
     - staging registers and ``DROPPED`` return to reset values, an open
       commit ends without setting ``DROPPED`` (the core has taken its bundle
       or not, depending on whether the request had crossed), and traffic
       continues bit-exactly
     - ``apb_reset``, ``crossing_resets``
   * - both resets together
     - as each alone
     - ``both_resets``
