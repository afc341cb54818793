Jackfish-MLSE specification
===========================

Jackfish-MLSE is the soft-output MLSE equalizer of the 25G PON ONU DSP. It
takes 24 seven-bit samples a cycle from the feed-forward equalizer, cuts the
stream into overlapping blocks, deals the blocks round-robin to 16 identical
tiles that run windowed max-log-MAP, and puts the tiles' LLRs back in order for
the LDPC decoder, 24 six-bit LLRs a cycle. An adaptation unit at the top tracks
the channel by LMS and broadcasts the eight expected levels to every tile.

The block runs at 1.074 GHz (931 ps, the 25.78125 Gb/s line rate over 24) on
ASAP7. It has two levels: the hardened tile ``mlse_tile``, placed 16 times as
``u_tile_0`` to ``u_tile_15``, and the top ``mlse_top``. Ports, registers and
the outcome of every collision are in the interface document. This document
gives the function exactly enough for the reference model (``model/``) to be
bit-exact to the RTL on every output word.

Parameters
----------

============== ======= ====================================================
name           value   meaning
============== ======= ====================================================
``BLOCK_LEN``  192     decided bits per block (L), a multiple of 16 from
                       96 to 192, set from the first synthesis
``WINDOWS``    L/16+2  16-step windows per block, overlaps included
``TILES``      16      tiles, block k goes to tile k mod 16
``ADAPT_LAG``  24      K, the block distance of the adaptation loop
``TILE_LAT``   8W+16   cycles from a tile's ``smp_first`` to its first
                       LLR word, both at the tile's pins (128 at L = 192)
``LATENCY``    8W+22   D, cycles from a word on ``smp_data`` to its LLRs on
                       ``llr_data`` (134 at L = 192)
============== ======= ====================================================

The constants live in the package ``mlse_pkg``. The tile is instantiated with
no parameter override, so one abstract serves all 16 placements.

Stream framing
--------------

A stream starts at a rising edge of ``smp_valid`` and lasts while
``smp_valid`` stays high. Word n of a stream carries samples 24n to 24n+23,
lane 0 in the lowest bits. The first 16 samples serve only as the leading
overlap of the first block, so decided bit b of the stream belongs to sample
b+16.

Block i of a stream decides bits Li to Li+L-1 and needs samples Li to
Li+L+31: 16 samples of leading overlap, L payload samples and 16 samples of
trailing overlap. It starts in word floor(Li/24) at lane Li mod 24. Because L
is a multiple of 16, a block starts at lane 0, 8 or 16. At L = 128 the start
lanes repeat every three blocks (0, 8, 16). At L = 192, a multiple of 24,
every block starts at lane 0 and its payload fills exactly eight words.

Blocks carry a global number, 16 bits wide and modulo 2^16. After a core
reset the first block is number 0. The distributor deals block number B to
tile B mod 16 by raising that tile's ``smp_first`` in the block's first word,
with the start lane on ``smp_lane``. The distributor never copies samples:
every word goes to every tile, and each tile captures its own L+32 samples.

Stop and restart
~~~~~~~~~~~~~~~~

A word with ``smp_valid`` low ends the stream. A block is complete when all
its L+32 samples arrived, and only complete blocks are decided. A block that
has started but is not complete is dropped: its tile emits no LLR and no
adaptation tuple for it. Because blocks overlap by 32 samples, at least one
block is always dropped, and at most two.

The block counter keeps running across a stop. The next stream's first block
takes the number d of the oldest dropped block, so it goes to the tile that
had just given up block d. That tile's previous block, d-16, started at least
16 block periods before d did, so the tile is always free in time. Restarting
at tile 0 would hand a new block to a tile still working on a complete one.

For example, at L = 192 a stream that stops after word 100 (samples up to
2423) completes blocks 0 to 11 (block 11 ends at sample 2335) and drops
block 12 (samples 2304 to 2527). The next stream's block 0 gets number 12 and
goes to tile 12.

A level set and an adaptation position are sent with every block start
(section Adaptation loop). A block number that is sent again after a restart
gets exactly the level set and position that it got at its first send, or at
its first send after the last bundle applied while stopped.

After a core reset, a stream starts only at a rising edge of ``smp_valid``
seen after the reset has ended. Words of a stream that was already running
when the reset ended are ignored.

Output
~~~~~~

The output has a fixed latency. Word n of ``llr_data`` carries the LLRs of
decided bits 24n to 24n+23 of the stream, lane 0 in the lowest bits, and
leaves exactly D = 134 cycles after word n of ``smp_data`` entered: if word n
is on ``smp_data`` in cycle c, its LLRs are on ``llr_data`` in cycle c+134.
``llr_valid`` is high when at least one lane of the word holds an LLR. Lanes
without an LLR read zero. All lanes of a word are filled except at the end of
a stream, where the lanes of dropped blocks stay zero. When no word is due,
``llr_valid`` and ``llr_data`` are zero.

Each tile drives its LLRs already placed in the right lanes of the right
words, and drives zero on the lanes it does not own, so the collector is an OR
tree. A tile emits a block's LLRs in ceil((lane + L)/24) consecutive words,
starting exactly ``TILE_LAT`` = 128 cycles after the block's ``smp_first`` at
its pins. Lane ownership is exclusive: no two tiles drive one lane in one
cycle (asserted in the collector).

Number formats
--------------

=================== ========================================================
quantity            format
=================== ========================================================
sample y            7-bit two's complement, -64 to 63
kernel term h0..h6  12-bit two's complement in units of 1/32 of a sample
                    step, saturated after each update
kernel sum S        15-bit two's complement, same units
expected level v    8-bit two's complement in half sample steps,
                    -128 to 127 (-64.0 to +63.5)
branch metric       6-bit unsigned, 0 to 63
path metric         9-bit, modulo 512
normalized metric   9-bit two's complement, -126 to 126
LLR sum             10-bit two's complement, -252 to 315
LLR                 6-bit two's complement, -31 to 31
=================== ========================================================

Every rounding is to nearest with ties away from zero. We write
rnd(x / 2^n) for it. For x >= 0 it is floor((x + 2^(n-1)) / 2^n), and
rnd(-x / 2^n) = -rnd(x / 2^n).

Trellis
-------

The channel leaves nonlinear ISI across three bits, so the trellis has memory
two. After step t the state is s = 2 b(t-1) + b(t). The transition at step t
has the index

    tr = 4 b(t-2) + 2 b(t-1) + b(t)

It leaves state tr >> 1, enters state tr mod 4, and decides bit tr mod 2.
There are four states and eight transitions.

Expected levels
~~~~~~~~~~~~~~~

With the signs s2 = 2 b(t-2) - 1, s1 = 2 b(t-1) - 1 and s0 = 2 b(t) - 1 of a
transition, the second-order Volterra kernel gives

    S(tr) = h0 + s0 h1 + s1 h2 + s2 h3 + s0 s1 h4 + s1 s2 h5 + s0 s2 h6

and the expected level is v(tr) = sat(rnd(S(tr) / 16)), saturated to -128 and
127. A sum of +63.75 (S = 2040) rounds to 128 and saturates to 127; it must
not wrap to -128. The eight levels travel as one 64-bit bus, v(tr) in bits
8 tr + 7 to 8 tr.

Branch metrics
~~~~~~~~~~~~~~

For sample y and level v, with d = 2y - v (9 bits, -255 to 254),

    gamma = min(63, (d * d + 32) >> 6)

which is the squared error in sample steps divided by 16, rounded and
saturated. A squared error beyond 63.5 saturates, so the multiplier needs
only six bits of magnitude.

Recursions
~~~~~~~~~~

Metrics are costs, and each recursion keeps the minimum. The forward
recursion is

    alpha(t, s) = min over b(t-2) of alpha(t-1, 2 b(t-2) + (s >> 1)) + gamma(t, 4 b(t-2) + s)

and the backward recursion is

    beta(t-1, s) = min over b(t) of gamma(t, 2 s + b(t)) + beta(t, (2 s + b(t)) mod 4)

Step t uses sample t of the block (0 to L+31). The forward recursion starts
with equal metrics (zero) before sample 0. In the hardware each recursion
advances two steps a cycle (radix-4): with memory two, every state after two
steps has exactly four predecessors, one path each, so the result equals two
single steps exactly.

Path metrics are kept modulo 512 and compared by the sign of their 9-bit
difference. Any state reaches any other in two steps, so the metrics of one
step spread by at most 2 x 63 = 126, and the four radix-4 candidates of a
state by at most 252, inside the 255 that a modulo compare allows.

Windows and the schedule
~~~~~~~~~~~~~~~~~~~~~~~~

A block has W = L/16 + 2 windows of 16 steps. Window 0 is the leading
overlap, windows 1 to L/16 the payload and window W-1 the trailing overlap.
The tile runs W slots of eight cycles. In slot s the forward recursion works
on window s (s = 0 to W-2), the backward acquisition on window s+1 from its
end with equal metrics (s = 1 to W-2), and the backward recursion on window
s-1 (s = 2 to W-1), starting from the metrics acquired in slot s-1 and
reading window s-1's forward metrics.

So the backward recursion of window w starts from beta(16w+15, s), which is
the result of a 16-step acquisition over window w+1 that starts from zero
metrics after sample 16w+31. This is the model's definition, not an
approximation of it: the model runs the same acquisition.

Forward work takes W-1 slots, 8(W-1) cycles, against 16L/24 cycles between a
tile's blocks. Slot W-1 has only backward work, so the next block's slot 0
may overlap it. The margin per block is 16L/24 - 8(W-1) = L/6 - 8 cycles:
8 at L = 96, 13.3 at L = 128 and 24 at L = 192. The tile asserts that no
recursion is asked to start a window while it still works on another.

The sample store is a ring of W+2 windows. A new block starts writing two
windows past the end of the previous one, so capture never overwrites a
window that the previous block's backward recursion still reads (slot W-1
reads window W-2). The level set and the adaptation position are
double-buffered, and a block switches to its own at its slot 0. The tile
asserts both.

LLRs
~~~~

For bit t, forward metrics before the step and backward metrics after it are
first normalized to their state 0 value off the loop,
a(s) = (alpha(t-1, s) - alpha(t-1, 0)) mod 512 read as a signed 9-bit number,
and likewise b(s) from beta(t, s). This is exact because the spread is at
most 126. Adding the raw modulo metrics would be wrong, since each is known
only modulo 512. Then, in plain 10-bit arithmetic,

    m(tr) = a(tr >> 1) + gamma(t, tr) + b(tr mod 4)
    M0 = min of m(tr) over tr with b(t) = 0,  M1 likewise with b(t) = 1
    LLR = sat31(rnd((M0 - M1) / 2))

saturated to -31 and 31. The decision is 1 when the LLR is positive and 0
otherwise, so an LLR of zero decides 0.

Adaptation loop
---------------

Tuples
~~~~~~

For each complete block the tile returns one tuple on ``adp_*``: the sample
at payload position p (block sample 16+p) and the decisions at p-2, p-1 and
p, which form a transition index. The position p comes with the block's level
set at ``smp_first`` and lies in 2 to L-1. The tile sends the tuple exactly
``TILE_LAT`` cycles after ``smp_first``, when every decision of the block is
known, so tuples keep block order and block spacing. Blocks of one stream
start floor(L/24) or more cycles apart (4 at L = 96). A restart can bring two
block starts as close as two cycles, and one tile can get a new ``smp_first``
three cycles after a start whose block it dropped, but the earlier block is
then dropped and sends no tuple. Complete blocks therefore start at least
floor(L/24) cycles apart, and tuples from different tiles never meet on the OR
tree into ``mlse_adapt``. The tuple carries the block number
modulo 32 as a tag.

Update
~~~~~~

For a tuple with sample y and transition tr, with the kernel as it stands
when the tuple is released and the programmed step mu (0 to 15),

    e = 32 y - S(tr)            (16 bits, full precision)
    q = rnd(e / 2^mu)           (q = e for mu = 0)
    h_i = sat12(h_i + r_i q)    for i = 0 to 6

with the regressors r0 = 1, r1 = s0, r2 = s1, r3 = s2, r4 = s0 s1,
r5 = s1 s2, r6 = s0 s2 of the transition, and sat12 saturating to -2048 and
2047. A term at +2047 with a positive update stays at +2047. With adaptation
frozen (``ADAPT_EN`` = 0) a released tuple changes nothing.

Release rule
~~~~~~~~~~~~

The level set that block B uses is the kernel after the tuples of all
complete blocks up to B-K, K = 24, applied in block order. To keep this
bit-exact whatever p is, ``mlse_adapt`` queues tuples by their tag and
releases tuple j exactly when block j+K-1's level set is sent for the first
time, never earlier. Tuple j reaches the queue about TILE_LAT + 6 cycles after
block j starts at the distribution root (134 at L = 192, 86 at L = 96), and
block j+K-1 starts at least 23 floor(L/24) cycles after block j (184 at
L = 192, 92 at L = 96), so a tuple of a complete block is always queued before
its release. The RTL asserts that,
and that no tuple arrives at a tag that is still occupied. A released tag
that holds no tuple (a dropped block, or a number below zero after reset)
changes nothing.

At each block start with number B, in this order:

1. If B has not been sent before (B is above the highest number sent, H), the
   level set is the eight levels of the current kernel and the position is
   the configured one. Both are cached. Otherwise the cached level set and
   position of B are sent again, except after a bundle applied while stopped
   (section Configuration).
2. If B was above H, H becomes B, and tuple B-K+1 is released.
3. If a bundle is held whose boundary X is at most B+1 (in 16-bit modulo
   order: X is at most B+1 when (B+1-X) mod 2^16 is below 32,768), it is
   applied now, after the update of step 2, so a preload wins over an update
   that meets it. This holds for resends too.

The levels for the next block are then recomputed, within four cycles, which
is the shortest distance between two first sends. After a restart the cached
sets of the last two numbers sent cover every dropped block, since at most
two are dropped, and the first block above H starts at least five cycles after
the last first send.

Configuration
~~~~~~~~~~~~~

Software writes a staging set over APB (``CTRL``, ``BOUNDARY``, ``KERNEL0``
to ``KERNEL6``) and commits it. The set crosses to the core as one held
bundle. A bundle that arrives while the stream is stopped is applied at once,
and the cached level sets are dropped, so the next blocks, whatever their
numbers, use the new kernel and position. This is how a kernel preloaded
before traffic reaches block 0. A bundle that arrives while a stream runs is
held and applied at step 3 above for its boundary block. If that block was
already sent when the bundle is applied, the sticky ``LATE`` status bit is
set. Block numbers sent again after a bundle was applied while stopped take
the live kernel and position at their first send after the bundle, release no
tuple, and keep that set for later resends, as a first send does. A second
bundle that arrives while one is held replaces it, and a bundle applied while
the stream is stopped drops a held one.

Applying a bundle sets ``ADAPT_EN``, ``MU`` and the position, and with
``PRELOAD`` set it also replaces the kernel with ``KERNEL0`` to ``KERNEL6``.
The core acknowledges a bundle once it is held or applied and the levels are
recomputed, so a commit that ends before traffic starts is certain to reach
the first block.

After a core reset the kernel is zero, adaptation is frozen, ``MU`` is 8 and
the position is 64, and no bundle is held. The APB staging registers keep
their values across a core reset, so software commits again.

Clocks and resets
-----------------

``clk`` (931 ps) clocks the tiles and all core logic. ``apb_pclk`` (10 ns,
asynchronous to ``clk``) clocks only the APB register file and its side of
the crossings. The configuration bundle crosses to ``clk`` as held data under
a four-phase request and acknowledge through two-flop synchronizers, and a
status snapshot crosses back the same way. Both are qualified crossings.

Each reset has a synchronizer in its own domain with asynchronous assertion
and synchronous release. All other flops have a synchronous reset or none,
because ASAP7 has no scan flop with an asynchronous reset. The core reset
reaches the tiles through a pipeline as deep as the sample path (three
registers), and each tile's ``rst`` is synchronous.

``rst_n`` and ``apb_presetn`` can change at any time, and the constraints
bound their wires to the synchronizers only to one ``clk`` period. A
synchronizer can therefore take a release, or an assertion close to a clock
edge, one edge later than the count from the pin gives. The edge counts in
this section and in the interface document carry that allowance ("edge 3 or
4").

``rst_n`` also has a synchronizer in the ``apb_pclk`` domain, followed by two
plain ``apb_pclk`` flops before any APB logic uses it. The synchronizer's
output rises (asserts) asynchronously when ``rst_n`` falls, which would break
the setup time of flops with synchronous controls, so the two extra stages
take it back to clock edges. From ``apb_pclk`` edge 3 or 4 after ``rst_n``
falls, the APB side treats the core as in reset: it withdraws an open commit
(setting the sticky ``DROPPED`` bit), and accesses to core-side registers end
with ``apb_pslverr`` and no effect.

.. list-table::
   :header-rows: 1
   :widths: 15 65 20

   * - reset
     - what it must clear
     - minimum
   * - ``rst_n``
     - core synchronizer (2 or 3 ``clk``), tile pipeline (3 ``clk``),
       APB-side detection and withdrawal (3 or 4 ``apb_pclk``) and the
       request's way back into the core (2 or 3 ``clk``)
     - 50 ns
   * - ``apb_presetn``
     - APB-side state (cleared at ``apb_pclk`` edge 1 or 2) and the drop of
       an open request on the core side (2 or 3 ``clk``)
     - 30 ns

A core reset alone stops the core: streams, tiles, the kernel and any held
bundle return to their reset state, ``llr_valid`` stays low, and no sample is
accepted until the reset has ended and a new stream starts. The APB side keeps
its staging registers and answers accesses to its own registers.
An APB reset alone returns the staging registers to their reset values and
ends any open commit; traffic and the core's configuration are untouched.

Scan
----

Every flop but the reset and crossing synchronizers is a scan flop on a chain.
The tile has four chains and the top sixteen, each top chain threading four
tile chains and a share of the top's flops. The scan ports stand in the RTL
with outputs tied low and are stitched by location after global placement.
Clock gates (ASAP7 ``ICGx*`` with their test enable on ``scan_en``) sit behind
``mlse_clock_gate`` and synchronizers behind ``mlse_sync``.

In the ``shift`` mode one tester clock of 100 MHz with a 50% duty cycle
drives both ``clk`` and ``apb_pclk``, and ``scan_en`` is 1. The constraints
give the two clocks the same period and waveform, so every scan link between
them is timed for setup and hold like any other path, and they allow 2 ns of
skew between the two pins either way.

Chain order
~~~~~~~~~~~

Chain i runs from ``scan_in[i]`` through the four chains of ``u_tile_i``,
then through its share of the top's ``clk`` flops, in bands along the spine,
to ``scan_out[i]``. The 335 scan flops of ``apb_pclk`` (the APB register file
and the APB side of ``u_cfg_cdc``) are kept together at the tails of chains 6
and 7, behind a lock-up latch, and those two chains take correspondingly
fewer ``clk`` flops. Each of the two crosses between the clocks once, and no
other chain crosses. The chains keep the lengths of release 1.2:

======= =========== ============ ================= ===============
chains  tile flops  top ``clk``  top ``apb_pclk``  in all
======= =========== ============ ================= ===============
6       5,913       32           168               6,113
7       5,913       33           167               6,113
others  5,913       199 or 200   0                 6,112 or 6,113
======= =========== ============ ================= ===============

The 335 flops are more than one chain's share of 200, so two chains are the
fewest that keep the chains balanced. A single chain holding them all would
cross once in all, but it would be 135 flops longer than the others and set
the shift time. The placement stage gives the ``apb_pclk`` flops to the
chains that ``scan_pclk_chains`` names in the top's settings, and the
constraints count ``scan_out[6]`` and ``scan_out[7]`` from ``apb_pclk``.

Lock-up latches
~~~~~~~~~~~~~~~

Each crossing has a kit latch, ``DLLx1`` (transparent while its clock is
low), named ``scan_lockup_6`` and ``scan_lockup_7``. The placement stage puts
it on the last ``clk`` flop of its chain's ``clk`` part (``D`` on that flop's
``QN``) and places it beside that flop. Its clock pin takes ``clk`` ahead of
every clock gate, and the tree stage hangs it on the tree of the spine's
default group. The latch opens on the falling edge of ``clk``. It closes at
the rising edge at which the ``clk`` flop launches its next bit, so it holds
the previous bit through the high phase, while the ``apb_pclk`` flop takes it.
The new bit passes at the falling edge. The latch adds no bit to the chain.

The ``apb_pclk`` pin may then be late by up to the high phase, less the
difference of the two trees' insertion at the flops, before the ``apb_pclk``
flop takes the new bit, and early by up to the low phase, less the latch's
delay and the flop's setup time, before it misses the bit. On the layout
with the latches (flow extraction, run record "Scan chains with lock-up
latches"), the two links keep these slacks with the 2 ns of skew already
taken off:

====== ================ ================
corner hold (ps)        setup (ps)
====== ================ ================
SS     3,253            2,577
FF     3,150            2,734
====== ================ ================

So ``apb_pclk`` may come up to about 5.2 ns after ``clk`` or 4.6 ns before it
at the pins. The 2 ns that the constraints allow is the figure that the
integration notes promise.

Without a latch, a link from an ``apb_pclk`` flop to a ``clk`` flop takes
the new bit in place of the old one. On release 1.2, whose chains passed
between the clocks 202 times, those links missed hold by up to 169.1 ps at FF
and 245.6 ps at SS (run record "Scan links between the clocks on release
1.2"). The other direction met hold, but only by the difference of the two
trees, which the chip's clocking does not promise.

The functional data inputs between the two clocks, the ``D`` pins of the
scan flops and of the synchronizers' first stages, carry no hold check in
the ``shift`` mode. While ``scan_en`` is 1 a scan flop takes ``SI`` alone,
and the synchronizers' outputs reach only ``D`` pins of scan flops and
functional outputs, so nothing sampled there reaches a chain. Beside its
checks on ``D`` that depend on ``SE``, the kit's scan flop has one without a
condition, which the timer keeps in the ``shift`` mode. The scan link check
proves the premise on the netlist: it fails if an excepted pin belongs to a
scan flop whose ``SE`` is not 1, or to a flop off the chains whose outputs
reach anything else. Capture is not one of the timed modes. Between the
clocks it needs the two clocks pulsed in separate capture cycles, as the
integration notes say.

Floorplan and clocking
----------------------

Tiles are square, side T, from 58% utilization. Channels between tiles are
plain, c = 10 um. The die's bounding box is a square of side S = 5T + 4c plus a
pin margin, and its upper-right quarter is the FFE's notch, blocked on every
layer. Ten tiles fill the left band (2 columns by 5 rows), six fill the bottom
right (3 columns by 2 rows), and the L-shaped spine between them and the
notch holds all top-level logic. The tiles' centroid lies at the spine's inner
corner, where the distribution root, the collector's centre stage and
``mlse_adapt`` sit. Samples enter on the notch's horizontal edge, LLRs leave on
the bottom edge below the channel between the first two columns, and APB,
clocks, resets and scan come in on the left edge.

Pipeline depth, counted in registers between the named points:

======================================== ================================ =====
path                                     registers                        bound
======================================== ================================ =====
``smp_data`` pin to a tile's ``smp_*``   input, root, regional = 3        4
a tile's ``llr_*`` to the ``llr_data``   regional OR, centre OR,          4
pin                                      output = 3
levels, configuration, resets            as deep as the samples or more   none
======================================== ================================ =====

The worst stage runs about 300 to 380 um of Manhattan wire, under 270 ps of
buffered M6/M7 wire at SS, so no stage needs more than one cycle. The tile's
pin budgets follow from that (constraints and the flow documentation give
them).

Clock trees
~~~~~~~~~~~

Every register of the block, in the tiles and in the spine, takes ``clk``
from one tree. Registers that exchange data across a tile's edge must see
their clock together, within the 30 ps that the tile's port budgets leave,
and the chip balances its own tree against the mean arrival at the top's
port registers. The tree is built so that these arrivals come out equal by
its structure, with little left for pads, and so that registers that talk
to each other share as much of their clock path as the floorplan allows,
because OCV is charged on the part that they do not share.

The stage delay of the kit's buffers over the top's clock layers sets the
spacing. Measured at SS on the placed top (``scripts/clock_stage_delay.tcl``,
placement estimate, four repeaters in a row, the middle stage timed), a
BUFx12f stage costs:

=========== =================== ===================
spacing     LVT: delay, slew    SLVT: delay, slew
=========== =================== ===================
60 um       34.8 ps, 26 ps      30.5 ps, 25 ps
80 um       39.4 ps, 34 ps      34.6 ps, 33 ps
100 um      44.7 ps, 44 ps      39.2 ps, 43 ps
120 um      50.9 ps, 56 ps      44.2 ps, 54 ps
140 um      57.2 ps, 68 ps      49.7 ps, 67 ps
=========== =================== ===================

BUFx16f is no faster per um and BUFx24 is slower, since their input load
costs the stage before them more than they gain. Beyond about 110 um the
gain per um is small and the slew passes 50 ps, so branches are built from
BUFx12f at about 110 um. The cells of clk's trees at both levels are SLVT, which
takes about an eighth off each stage, and which keeps the two levels'
trees scaling alike from SS to FF. Routed and extracted,
an SLVT BUFx12f stage of 110 um took 34 to 45 ps on the layout of release 1.2.

Top
^^^

``clk`` enters on the left edge in the channel that leads to the spine's
inner corner, where the tiles' centroid lies. Two repeaters, 90 um apart,
carry it 180 um to the hub (BUFx24) at the foot of the vertical arm. From
the hub, every tile's ``clk`` pin has a branch of its own: a repeater beside
the hub, three wires of equal length with a repeater after each, and a last
repeater beside the pin, which gives the tile's root a sharp edge (driven
over a whole wire, the pin saw 119 ps of slew). The wire length is the
hub's Manhattan distance to the farthest tile pin divided by three
(328 um / 3 = 109 um). Every branch therefore has the same cells and the
same wire. The far tiles' repeaters stand on their shortest way, and the
near tiles' stand off it, on a detour of the same length. Repeaters stand
only in the channels and the spine, while the wires may cross the tiles
on M6 and M7, to which the trunk's nets are kept.

The spine's registers talk mostly among themselves (adaptation to root,
input to root, root to the regional stages), so all of them share one
trunk from the hub: a repeater beside it, the shared pads, and the trunk's
root (BUFx24). From the trunk's root, each stage group (and the LLR output
stage) has a branch of two equal wires, half the distance to the farthest
group's tap (82 um), to a tap at the middle of its registers, and the tree
builder balances the group's registers below the tap with 15 ps of skew.
The groups must see their clock one tile insertion after the tile pins, as
the tiles' port registers do. That insertion is the mean arrival at a
tile's port registers after its ``clk`` pin, late at SS and flat across the
hierarchy, measured by ``scripts/tile_insertion.tcl`` (the run record
"Clock trees for release 1.2" gives the figure of each tile). The groups
aim 8 ps later than that at SS, because against the top's registers the
tiles' port registers come about 15 ps later at FF than at SS, and the
boundary skew must hold at both. The structure leaves that difference, less the group's own
tree, to pads (SLVT BUFx2 cells): the shared pads take up the
groups' mean and a group's own pads, ahead of its tap, the rest. The output
stage is padded to the input stage, because the port budgets count from the
mean arrival at both.

Routing lengthens some branches round the spine's crowd, by up to 40 um,
and the routed tile pins spread over about 30 ps. After global routing, a
branch more than 14 ps early gets pads ahead of its first repeater, beside
the hub, where the rows still have room. Then, and again in the ECO on
sign-off's extraction, every branch is brought to the latest by sizing its
last repeater and its pads, and then its long-wire repeaters, which stay
BUFx8 or larger. Sizing alone can slow a branch by about 40 ps at SS. The
ECO adds no cell to the tree, since by then the rows at the hub are full.
The global routes read the spine and adaptation groups' trees slower than
extraction does, and those groups can come out up to 15 ps early. The tuple
registers of the adaptation unit face all 16 tiles through one OR tree, so
the ECO moves them to the group's latest leaf within 20 um and sizes that
leaf's driver to bring them to the groups' aim. A buffer ahead of them
would add at least 15 ps at SS, too much against the earliest tile.
Hold is repaired only after each balance. The balance is made at SS, and
the boundary skew check holds the result at SS and FF.

The 30 ps at the tile boundary are shared out as follows: the tile's port
registers lie within 10 ps of their mean, a group's tree within 7.5 ps of
its mean, and the branches within 5 ps of their aim after the balance,
which leaves about 7 ps on either side of the groups' 8 ps offset for the
difference between SS and FF.

Tile
^^^^

The tile's tree is laid out from its registers' places and then taken over
by the tree builder as it stands. A root (BUFx24) stands halfway from the
``clk`` pin to the registers' centroid. Below it, trunks (BUFx16f) feed
region buffers and the large clock gates, region buffers feed leaves and
the small clock gates, and leaves drive up to 28 registers, 19 below a
gate, so four cells separate the pin from every register. The leaf fanout
follows from the register clock slew, which stays under 45 ps at TT
against the 60 ps limit. Of the 5,913 registers, 2,201 are ungated and need
79 leaves, the 48 gates of 48 or 56 registers need three leaves each, and
the 96 gates of 12 registers drive theirs directly, which gives 223 leaves
and 319 cells at the leaf level, more than one cell can drive. The clock
gates are sized up to ICGx3, because each drives up to three leaves or
twelve registers, and the leaves are BUFx6f. All clock cells, gates
included, are SLVT, so that a gate takes about what a buffer at its level
takes. Larger leaves (BUFx12f) and gates (ICGx5) took 2 ps off the
insertion for 0.45 mW more at TT in each tile.

Figures
^^^^^^^

The insertion of each tree, from the routed layouts of release 1.2, is in
the integration notes, and the comparison with release 1.1 is in the
README. The run record "Clock trees for release 1.2" gives the floor that
the outline allows and each attempt.

Budgets
-------

=================== ====================================================
budget              value
=================== ====================================================
``clk``             931 ps, uncertainty 28 ps setup and 8 ps hold, 5% OCV
``smp_*`` input     330 ps (top, ``func``)
``llr_*`` output    440 ps (top, ``func``)
APB                 4.5 ns in and out on 10 ns
port driver, load   BUFx4_ASAP7_75t_R, 4 fF
SLVT                at most 25% of cells at each level
routing             tile M1 to M5, top M1 to M7, supply to M9
static IR drop      1.0% inside the tile, 2.0% from bumps to tile pins
=================== ====================================================

RTL freeze
----------

The RTL was frozen at commit db245f7, once both benches passed bit-exactly,
coverage reached 100% of lines and 98.9% of branches in the tile and passed
its bar at the top, and the tile had signed off. From then on, an RTL change
needs a reason from a report, a review or a failing test, named in its commit
message.

Release
-------

Release 1.0 is tagged ``release-1.0``. Its design files, flow and checks are
those of commit 9056628, on which the release run was made (run record
"Release 1.0"), and the commits after it up to the tag change only documents
and records. The RTL freeze commit is db245f7. The one RTL change since then,
db4df27, added the tile's assertion on the spacing of block starts and left
the synthesized netlist unchanged.

Release 1.0.1 is tagged ``release-1.0.1``. It adds the top's abstract, the
top's timing models and plain hand-off SDC, and its ECO stage extracts the
final layout once. Its release run was made on commit 1462e0c (run record
"Release 1.0.1"), and gave layouts and netlists byte-identical to those of
release 1.0. The RTL is that of release 1.0.

Release 1.1 is tagged ``release-1.1``. It trims the tile: two changes to
the sample store's RTL, 7ed1d03 (the broadcast word rotated once by its
ring position mod 3, which replaces a three-way choice on the 1,792 stored
bits) and 9897d22 (the shared first level of the descending read kept as a
net), each with its reason in the
run record "Tile area recovery for release 1.1" and its rows C1 to C6 in
the design review, keep the function bit-exact and the latency. The tile's
logic at synthesis is 20.0% smaller, and the tile and top outlines follow
from it. Its release run was made on commit 9e6b150 and repeated, with
the hand-off views, on 708b6b1 (run record "Release 1.1").

Release 1.2 is tagged ``release-1.2``. It redesigns both clock trees from the
floorplan (section Clock trees) with the RTL of release 1.1. Its release run
was made on commit ac965b4 (run record "Release 1.2").

Release 1.3 keeps the RTL, the outlines and the pins of release 1.2 and the
tile's layout byte for byte. The top's chains keep the ``apb_pclk`` flops
behind lock-up latches (section Scan), and the ``shift`` mode times the two
clocks as one (run record "Release 1.3").

Release 1.4 changes the adaptation unit's cache (section Release rule): every
block start writes it, so a number resent after a bundle applied while
stopped keeps the set of its first send after the bundle. The tile's RTL and
layout are those of release 1.3, and the top was laid out again (run record
"Release 1.4").
