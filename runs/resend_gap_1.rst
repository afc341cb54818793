Resends after a bundle applied while stopped
============================================

A bundle applied while the stream is stopped drops the cached level sets, so
the next send of each dropped number takes the live kernel and position. The
adaptation unit cached only first sends. A number resent without a cached set
therefore took the live kernel at every send, and the kernel can change
between two such sends. When the first send of d+1 releases a tuple, the
update reaches the kernel at the fourth ``clk`` edge after that block start,
and a restart can bring the next resend of d sooner or later than that. The
level set that block d carried then depended on the gap before the restart.
The reference model had no rule for the case either, and stopped with "block
d sent again but not cached".

The rule is now that such a number takes the live kernel and position at its
first send after the bundle, and keeps that set for later resends as a first
send does (specification, sections Stop and restart and Configuration).

Case and run
------------

The model keeps the set of that first send (``Core.block_start``) and has two
new unit tests, one for the rule and one that refuses a resend whose set was
never dropped. The case ``resend_gap`` (``make vectors``, 4,373 lines at
``BLOCK_LEN`` = 192) preloads a kernel near the channel's with adaptation on,
runs 30 blocks, and then makes six restarts. Before each one a commit in the
gap (``ADAPT_EN`` = 1, ``MU`` = 0, no preload) is applied while stopped. A
stream of L/24 + 1 = 9 words resends d and makes the first send of d+1, which
releases an update, and both are dropped. The next stream starts g cycles
later, g = 1 to 6, and resends d. The generator asserts that each first send
of d+1 released an update whose levels differ from d's, so every restart can
tell the two readings apart.

The top testbench plays the case in the run ``resend_gap``, and the run
``resend_stop``, which ``design.json`` lists, plays it too after a core reset.

================================ =========================== ================
RTL                              ``resend_gap``              ``resend_stop``
================================ =========================== ================
before the change (fb318aa)      FAIL, 24 word errors         FAIL, same errors
after the change (5de5437)       pass, 0.75 s                 pass, 1.93 s
================================ =========================== ================

Before the change, the errors were the eight output words of block d in the
restarts with g = 4, 5 and 6 (lines 2,966, 3,656 and 4,347 of the case). With
g = 1 to 3 block d still carried its earlier set on this case. Every other top
run passed on both RTL versions (Verilator, ``make bench-top``), and the
simulator ran ``resend_gap`` and ``resend_stop`` on the changed RTL in four
states and passed.

Fix
---

Every block start now writes the cache slot of its number with the set that
the root sent (``event_valid`` in place of the release strobe in
``mlse_adapt``). A first send writes what it wrote before. A resend of a
cached number writes the same set again. A resend after a bundle applied
while stopped writes the live set, which every later resend of the number
then takes. The change adds no register and moves no pipeline stage.
