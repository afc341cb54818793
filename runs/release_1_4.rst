Release 1.4
===========

Release 1.4 mends the level set of a number resent after a bundle applied
while the stream is stopped (``resend_gap_1.rst``) and lays the top out
again for it (``top_layout_1_4.rst``). The release run rebuilt both levels
from RTL on a clean checkout of commit 1a7b084, with an empty build folder,
and ran the whole sign-off at the release bars, the project's own checks
and the hand-off views::

    make FLOW_THREADS=8 signoff SIGNOFF_FLAGS=--release
    make FLOW_THREADS=8 views

The checkout stood where the lock check applies, and it passed at both
levels. ``make signoff`` ended with status 0 after 62 minutes (3,722 s).
Both levels ended SIGNOFF PASS at the release bars, ``mlse_tile`` with 28
checks passed and ``mlse_top`` with 30, the comparison with
``runs/signoff.csv`` among them (release 1.3's record, 14 of 14 items at
the tile, 16 of 16 at the top). ``make views`` then ended with status 0
after 14 minutes (828 s), with every view rebuilt and checked and the six
hand-off SDC files within 0.00 ps of the repository's constraints over 84
slacks. The hand-off SDC names these reference registers, the same in both
modes::

    SS  clk u_coll.u_corner.merged[78]$_DFF_P_/CLK, apb_pclk u_apb.staging[84]$_DFFE_PP_/CLK
    TT  clk u_dist.u_corner.feed[140]$_DFF_P_/CLK, apb_pclk u_apb.staging[84]$_DFFE_PP_/CLK
    FF  clk u_dist.u_horizontal.feed[190]$_DFF_P_/CLK, apb_pclk u_cfg_cdc.bundle[54]$_DFFE_PP_/CLK

Sign-off and own checks
-----------------------

::

    SIGNOFF PASS mlse_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mlse_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    scan-flush-tile: PASS 4 chains, 5913 flops, 23664 shifts, 94660 output bits and 76869 flop states as the chain order says
    scan-flush-top: PASS 16 chains, 97804 flops, 122260 shifts, 1956176 output bits and 1662668 flop states as the chain order says
    xreset-netlist-tile: PASS no unknown control output in 220 cycles after reset, 8 LLR words, 1 tuples
    xreset-netlist-top: PASS 654 core cycles and 59 APB cycles checked
    flat-timing: PASS func SS setup 51.2 ps (into tiles 114.2, out of tiles 138.7, between the clocks 420.2), hold 20.0 ps (into tiles 155.4, out of tiles 92.9, between the clocks none timed), setup TNS 0.0 ps
    flat-timing: PASS func FF setup 296.3 ps (into tiles 452.0, out of tiles 446.9, between the clocks 629.1), hold 11.6 ps (into tiles 63.7, out of tiles 51.1, between the clocks none timed), setup TNS 0.0 ps
    flat-timing: PASS shift SS setup 1230.7 ps (into tiles 5009.7, out of tiles 9207.7, between the clocks 2460.8), hold 20.0 ps (into tiles 155.4, out of tiles 92.9, between the clocks 3281.8), setup TNS 0.0 ps
    flat-timing: PASS shift FF setup 1479.6 ps (into tiles 5442.6, out of tiles 9515.9, between the clocks 2655.3), hold 11.6 ps (into tiles 63.7, out of tiles 51.1, between the clocks 3171.7), setup TNS 0.0 ps
    slvt-share: PASS mlse_tile SLVT 2.29% of 24125 cells (552 SLVT, limit 25%)
    slvt-share: PASS mlse_top SLVT 12.11% of 33570 cells (4064 SLVT, limit 25%), 16 mlse_tile not counted
    boundary-skew: PASS func SS worst skew +25.2 ps at u_tile_14/adp_smp[5] (top minus tile, limit 30), 7792 register pairs, 384 tile outputs unread; insertion 398.7 to 421.8 ps at tile port registers, 411.5 to 428.5 ps at the top's
    boundary-skew: PASS func FF worst skew -24.3 ps at u_tile_11/smp_data[156] (top minus tile, limit 30), 7792 register pairs, 384 tile outputs unread; insertion 273.5 to 296.3 ps at tile port registers, 270.6 to 286.7 ps at the top's
    tile-insertion: PASS func SS mean 125.6 ps, the top pads to 126.1 ps
    scan-links: PASS shift SS 2 links between the clocks, worst setup 2460.8 ps, worst hold 3281.8 ps, 317 D pins between the clocks unread while shifting
    scan-links: PASS shift FF 2 links between the clocks, worst setup 2655.4 ps, worst hold 3171.7 ps, 317 D pins between the clocks unread while shifting
    tile-views-check: PASS func SS setup 6608 pins paired, largest difference +1.7 ps at u_tile_4/adp_smp[2] (view 475.7, flat 477.4), worst slack 114.5 by the view and 114.2 flat, 400 unconstrained in both, 96 pins with tile registers at both ends (+12.4 to +15.1 ps)
    tile-views-check: PASS func FF hold 6608 pins paired, largest difference -1.0 ps at u_tile_4/adp_smp[6] (view 129.2, flat 128.2), worst slack 51.2 by the view and 51.1 flat, 400 unconstrained in both, 96 pins with tile registers at both ends (+8.4 to +10.0 ps)
    tile-views-check: PASS func TT setup 6608 pins paired, largest difference +1.3 ps at u_tile_4/adp_smp[6] (view 589.0, flat 590.3), worst slack 335.8 by the view and 336.2 flat, 400 unconstrained in both, 96 pins with tile registers at both ends (+9.6 to +11.7 ps)
    tile-views-check: PASS func TT hold 6608 pins paired, largest difference -1.2 ps at u_tile_4/adp_smp[2] (view 160.3, flat 159.2), worst slack 67.2 by the view and 67.0 flat, 400 unconstrained in both, 96 pins with tile registers at both ends (+9.7 to +11.5 ps)
    tile-views-check: PASS shift SS setup 6608 pins paired, largest difference +1.7 ps at u_tile_4/adp_smp[2] (view 9544.7, flat 9546.4), worst slack 5010.1 by the view and 5009.7 flat, 400 unconstrained in both, 96 pins with tile registers at both ends (+12.4 to +15.1 ps)
    tile-views-check: PASS shift FF hold 6608 pins paired, largest difference -1.0 ps at u_tile_4/adp_smp[6] (view 129.2, flat 128.2), worst slack 51.2 by the view and 51.1 flat, 400 unconstrained in both, 96 pins with tile registers at both ends (+8.4 to +10.0 ps)
    top-views-check: PASS func SS setup 414 ports paired, largest difference +5.6 ps at apb_pwdata[9] (model 381.0, flat 386.6), worst slack -146.2 by the model and -145.7 flat, 16 with no timed path in either run
    top-views-check: PASS func FF hold 412 ports paired, largest difference -2.6 ps at apb_pwdata[9] (model 39.2, flat 36.6), worst slack -231.0 by the model and -230.9 flat, 18 with no timed path in either run
    top-views-check: PASS func TT setup 414 ports paired, largest difference +4.9 ps at apb_pwdata[9] (model 526.9, flat 531.9), worst slack 2.0 by the model and 2.2 flat, 16 with no timed path in either run
    top-views-check: PASS func TT hold 412 ports paired, largest difference -3.9 ps at apb_pwdata[9] (model 67.7, flat 63.8), worst slack -263.6 by the model and -263.6 flat, 18 with no timed path in either run
    top-views-check: PASS shift SS setup 414 ports paired, largest difference +5.6 ps at apb_pwdata[9] (model 1381.0, flat 1386.6), worst slack 1255.5 by the model and 1256.7 flat, 16 with no timed path in either run
    top-views-check: PASS shift FF hold 412 ports paired, largest difference -2.6 ps at apb_pwdata[9] (model 39.2, flat 36.6), worst slack -231.0 by the model and -230.9 flat, 18 with no timed path in either run
    check tile floorplan: CHECK PASS
    check top floorplan: 0 failed
    latency            pass    0.154 s

Sign-off's top figures: setup +86.2 ps at SS (``func``; ``shift`` +1,256.7
ps), hold +12.0 ps at FF in both modes, power 224.4 mW at TT on the
workload, mean clock arrival at the port registers 414.4 ps at SS, port
skew 13.2 ps, clock slew 45.8 ps at TT (limit 60, at the tuple registers'
leaf), static drop 0.93%, 33,570 placed cells of the top's own on
4,430.1 um2. ``make clock-record`` on the release build counts 1,181 hold
buffers in the top (release 1.3: 1,171).

What changed since release 1.3
------------------------------

- The adaptation unit's cache is written at every block start (5de5437),
  and the reference model keeps the set of a number's first send after a
  bundle applied while stopped (fb318aa). The case ``resend_gap`` and its
  top run, also played inside ``resend_stop``, fail on release 1.3's RTL
  at g = 4, 5 and 6 (``resend_gap_1.rst``).
- The scan flow's comment and the lock-up latch waiver's reason in the
  top's sign-off configuration say when the latch closes (5de5437). Both
  are text, and the scan script's commands did not change.
- The tile views check counts both of its runs from sign-off's reference
  registers (80c2624).
- The top's ECO moves the tuple registers to a later leaf of the
  adaptation tree and sizes its driver (1a7b084).
- The clock record's cell make-up knows the lock-up latches (50977e8),
  after the release run. After it, too, the ECO finds the adaptation
  group through the flow's clock groups (0bcb046, rerun byte for byte), and
  the tile views check resolves each mode and corner once and its bad
  inputs run with sign-off's registers (65cfe38).

Testbench and tests against release 1.3
---------------------------------------

No test, case, assertion or bar was removed or weakened. ``git diff
release-1.3 -- tb tests``, file by file:

================================ =====================================================
file                             change and reason
================================ =====================================================
``tb/mlse_top_tb.sv``            The run ``resend_gap``, which plays the case of that
                                 name, and its task, also called at the end of
                                 ``resend_stop``, because the design file lists at
                                 most twelve runs; a task for the core reset and
                                 restart that three tasks share
``tb/bench.mk``                  ``resend_gap`` in the top's list
``tests/cases/README.rst``       The case's row and paragraph (``make vectors``)
``tests/cases/resend_gap/``      The case, written by ``make vectors``
================================ =====================================================

Bad inputs
----------

``make -f tools/checks.mk own-checks-bad`` on the release build, after the
release run, saw all 19 bad inputs fail as they should, none for another
reason. In that run the four tile views cases still picked their own
reference registers, unlike the check. A reading after the release found
this, and the bad cases now resolve sign-off's registers too (65cfe38). Run
again on the release build with that change, ``tile-views-check`` passed
with the same figures and all 19 bad inputs failed as they should, none for
another reason::

    own-checks-bad: seen to fail, the tile's FF view read at SS: tile-views-check: FAIL func SS setup 6608 pins over 10.0 ps, first u_tile_7/rst; 6608 pins paired, largest difference -154.8 ps at u_tile_7
    own-checks-bad: seen to fail, a lock-up latch at the head of a chain: scan-flush-top: FAIL lock-up latch scan_lockup_6 does not stand between two scan flops

Layouts
-------

The release run's top is byte for byte the one that the ECO change was
tried on (sha256, first 16 digits):

=========================  ================
file                       sha256
=========================  ================
``mlse_tile/6_final.def``  8f49069ed70c4630
``mlse_tile/6_final.v``    17fe0970d696cae5
``mlse_top/7_eco.def``     91d0601b53756379
``mlse_top/7_eco.v``       e8ebda543de9127d
=========================  ================

The tile's files equal release 1.3's. The commits after 1a7b084 change
documents, records, own-check scripts and ``runs/signoff.csv``, and one
layout input: 0bcb046 rewrites the ECO's selection of the adaptation group,
and the ECO stage rerun with it gave the same ``7_eco.def`` and ``7_eco.v``
byte for byte.

Not run
-------

``make mutant-proofs`` was not run: no RTL that the proofs read changed.
The simulator ran ``resend_gap`` and ``resend_stop`` in four states on the
changed RTL, not the other top runs. The TT corner was not timed in the
scan link check.
