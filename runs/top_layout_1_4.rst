Top layout after the cache change
=================================

The adaptation unit's cache change (``resend_gap_1.rst``) changes the top's
netlist, so the top was laid out again from synthesis with the flow
unchanged. The tile's RTL did not change, and its layout came out byte for
byte as in release 1.3. The first layout signed off, but two own checks
failed on it. This record gives the cause of each and the fixes, one in the
views check and one in the top's ECO stage.

First layout
------------

A release run on a clean checkout of cb79e40 (``make signoff
SIGNOFF_FLAGS=--release``, 57 minutes) gave SIGNOFF PASS for ``mlse_tile``
(28 checks) and ``mlse_top`` (30 checks, the record comparison among them:
top setup +87.8 ps at SS, hold +12.0 ps at FF, 224.4 mW). Scan flush,
four-state reset, flat timing, SLVT share, tile insertion, scan links, the
top views check and both floorplan checks passed. Two failed::

    boundary-skew: FAIL func FF worst skew -30.9 ps at u_tile_11/adp_smp[6] (top minus tile, limit 30), 7792 register pairs, 384 tile outputs unread; insertion 273.5 to 296.3 ps at tile port registers, 264.7 to 286.7 ps at the top's
    tile-views-check: FAIL func FF hold 16 pins over 10.0 ps, first u_tile_7/scan_in[0]; 6608 pins paired, largest difference +12.2 ps at u_tile_7/scan_in[0] (view 78.0, flat 90.3), worst slack 51.3 by the view and 51.2 flat
    tile-views-check: FAIL func TT setup 1 pins over 10.0 ps, first u_tile_7/scan_in[0]; largest difference -10.0 ps at u_tile_7/scan_in[0] (view 5715.1, flat 5705.0)

The ``shift`` FF hold case failed on the same 16 pins. ``make views`` passed.

Views check: two reference registers
------------------------------------

The 16 pins were the ``scan_in[0]`` of every tile, each +11.7 to +12.2 ps,
and every path through them starts at a top scan input port. Its input delay
counts from the reference register of the port budgets, which each run of
the check picked for itself by the mean arrival. With the tiles by their
view, that was a top register (``u_dist.u_horizontal.feed[88]``, 254.9 ps
at FF). Flat, the mean took in the tiles' registers and landed on
``u_tile_2/u_ctrl.back_age[5]`` (266.5 ps), so every port path read 11.6 ps
more hold flat than by the view, a difference that belongs to neither.

Both runs of the check now count from the registers that sign-off picks, the
resolver's table that flat timing already reads (80c2624). On the first
layout the check then passed all six cases, the largest difference being
+1.7 ps (SS setup at ``u_tile_4/adp_smp[2]``).

Boundary skew: the tuple registers
----------------------------------

The worst pair was ``u_tile_11``'s ``adp`` port registers against the
tuple registers of ``u_adapt``, which take the ``adp`` outputs of all 16
tiles through one OR tree. Worst skew for each module of the top (own
diagnostic session on sign-off's parasitics, top minus tile):

========================= =============== ===============
module                    SS max / min    FF max / min
========================= =============== ===============
``u_adapt``               +12.4 / -13.9   -8.1 / -30.9
``u_dist.u_horizontal``   +14.4 / -6.8    -1.0 / -24.3
``u_dist.u_corner``       +11.6 / -9.7    -0.3 / -21.6
``u_dist.u_vertical``     +19.5 / -3.7    +6.1 / -17.5
``u_coll.u_horizontal``   +15.4 / -2.5    -1.4 / -20.9
``u_coll.u_corner``       +13.4 / -3.3    +1.0 / -16.9
``u_coll.u_vertical``     +20.6 / -0.0    +6.4 / -14.2
========================= =============== ===============

The ECO's balance on extracted wires left the adaptation group 13.7 ps and
the spine group 14.7 ps before their aim at SS. At global routing both had
been within 1 ps of it: the global routes read these two groups' trees
slower than extraction does, more than the other groups'. The ECO sizes but
adds no tree cell, and sizing moved them by 3 ps. At FF the tuple registers
sat at 264.7 to 268.7 ps and ``u_tile_11``'s ``adp`` registers at up to
295.6 ps, while at SS ``u_tile_14``'s branch was 9.6 ps early, so its
``adp`` registers (400.2 ps at SS) bound how late the tuple registers may
be.

The tuple registers hung on five leaves of the adaptation tree, at 407.2 to
413.5 ps at SS and 264.8 to 268.2 ps at FF. Each trial below changed only
the ECO stage on the same ``6_final``, and each was judged with sign-off's
parasitics (``signoff run --only parasitics``) and ``make boundary-skew``:

============================================= =========== ===========
ECO change for the tuple registers            SS worst    FF worst
============================================= =========== ===========
none (first layout)                           +20.6       -30.9
a BUFx2 to BUFx4f pad ahead of each leaf      +33.0       -24.3
a BUFx4f to BUFx16f buffer ahead of each leaf +30.3       -24.4
all on the group's latest leaf, 31 um away    +36.3       -24.2
all on the latest leaf within 20 um           +30.3       -24.3
the same, its driver sized to the aim         +25.2       -24.3
============================================= =========== ===========

Every buffer ahead of the registers added 17 to 20 ps at SS with its own
delay, and the far leaf added its wire. The kept change (1a7b084) moves the
16 tuple registers to the latest leaf whose driver stands within 20 um of
their middle (``clknet_leaf_16`` of the adaptation tap, 11.7 um away) and
sizes that driver to bring them nearest the groups' aim (BUFx10 from
BUFx6f). The worst pairs are then ``u_tile_14/adp_smp[5]`` at SS and
``u_tile_11/smp_data[156]`` at FF, against the horizontal stage. The ECO's
own figures: setup +86.3 ps at SS, hold +12.0 ps at FF.

Not done
--------

The cause, the global routes' reading of the spine and adaptation trees,
stays. The balance is still made at SS alone, and the margin at FF is
5.7 ps. No trial changed the tile branches, whose spread at FF (199.8 to
212.1 ps at the clock pins, against 289.4 to 298.9 ps at SS) is the other
half of the FF skew.
