Jackfish-MLSE interface
=======================

This document gives what is seen at the ports and registers of ``mlse_top``
and ``mlse_tile``, enough to verify the block from the outside. Timing words
such as "cycle" mean ``clk`` cycles unless ``apb_pclk`` is named. The
function behind the ports is in the specification.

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

``CTRL``, ``BOUNDARY`` and ``KERNEL0`` to ``KERNEL6`` form the staging set. A
write of ``CTRL`` with ``POS`` outside 2 to ``BLOCK_LEN``-1 ends with
``apb_pslverr`` and changes nothing. ``BLOCK`` and ``KLIVE*`` are core-side
registers: they show the most recent status snapshot, which the core sends
about every 20 ``apb_pclk`` periods. ``LATE`` is set by the core when a bundle
was applied after its boundary block and is cleared by a core reset. An
unmapped or unaligned address ends with ``apb_pslverr``, reads 0 and has no
effect.

A commit
~~~~~~~~

Writing 1 to ``COMMIT`` copies the staging set into the bundle register, sets
``BUSY`` and raises the request. ``BUSY`` clears when the acknowledge has
gone round (specification, section Configuration). Software polls ``BUSY``
before it starts traffic or commits again.

Where requests meet
-------------------

================================================ =============================================
case                                             outcome
================================================ =============================================
``COMMIT`` while ``BUSY``                        ``apb_pslverr``, no effect; the open commit
                                                 goes on
``COMMIT`` or a ``BLOCK``/``KLIVE*`` read while  ``apb_pslverr``, no effect, read data 0
``CORE_RST``
write of a staging register while ``BUSY``       allowed; the bundle already sent is not
                                                 changed
APB access in the cycles around ``rst_n``        ends OKAY or with ``apb_pslverr``, never
falling                                          waits; from the third ``apb_pclk`` edge after
                                                 the fall, core-side accesses end with
                                                 ``apb_pslverr``. A commit whose acknowledge had
                                                 not come back is withdrawn and sets
                                                 ``DROPPED``
first APB access after ``apb_presetn`` ends      the synchronizer takes two ``apb_pclk``
                                                 edges; an access in that time waits with
                                                 ``apb_pready`` low, then completes
first APB access after ``rst_n`` ends            core-side accesses end with ``apb_pslverr``
                                                 until ``CORE_RST`` clears, at most four
                                                 ``apb_pclk`` edges after the release
bundle while a stream runs                       applied at its boundary block; ``LATE`` if
                                                 that block was already sent
bundle while the stream is stopped               applied at once, cached level sets dropped
bundle while another is held                     the new one replaces the held one
preload and a tuple release at one boundary      the update is made, then the preload
                                                 replaces the kernel
LMS update and a status snapshot                 the snapshot shows the kernel before or
                                                 after the update, either is correct
level change at a block start                    the tile latches the set in the cycle of
                                                 its ``smp_first``, and keeps its previous
                                                 block's set until that block's slot 0 work
                                                 is done
one-cycle valid gap while tiles are busy         complete blocks are decided and emitted,
                                                 dropped blocks are silent, the next stream
                                                 restarts at the oldest dropped number
core reset alone, mid-traffic                    ``llr_valid`` is low from the fifth cycle
                                                 after ``rst_n`` falls, tiles drop all work,
                                                 the kernel returns to zero; the next stream
                                                 starts at the first rising ``smp_valid``
                                                 after the reset
APB reset alone, mid-traffic                     staging registers return to reset values,
                                                 an open commit ends, traffic continues
                                                 bit-exactly
both resets together                             as each alone
================================================ =============================================
