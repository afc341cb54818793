Release 1.3
===========

Release 1.3 makes scan shift correct and timed across ``clk`` and
``apb_pclk``, brings flat hold at FF back above +10 ps and closes the
testbench's open gaps. The release run rebuilt both levels from RTL on a
clean checkout of commit 6fd70d1, with an empty build folder, and ran
the whole sign-off at the release bars, the project's own checks and the
hand-off views::

    make FLOW_THREADS=8 signoff SIGNOFF_FLAGS=--release
    make FLOW_THREADS=8 views

The checkout stood where the lock check applies, and it passed at both
levels. ``make signoff`` ended with status 0 after 76 minutes (4,589 s).
Both levels ended SIGNOFF PASS at the release bars, ``mlse_tile`` with 28
checks passed and ``mlse_top`` with 30, the comparison with
``runs/signoff.csv`` among them (14 of 14 items at the tile, 16 of 16 at the
top). ``make views`` then ended with status 0 after 19 minutes (1,146 s),
with every view rebuilt and checked: the top's abstract, the netlist with
the tiles, the six hand-off SDC files read with no warning (the ``shift``
files now carry the timing between the clocks), and their port-group slacks
within 0.00 ps of the repository's constraints over 84 slacks. The hand-off
SDC names these reference registers, the same in both modes::

    SS  clk u_dist.u_input.in_data[161]$_DFF_P_/CLK, apb_pclk u_cfg_cdc.status[27]$_DFFE_PP_/CLK
    TT  clk u_dist.u_root.root[92]$_DFF_P_/CLK, apb_pclk u_cfg_cdc.bundle[79]$_DFFE_PP_/CLK
    FF  clk u_adapt.queue_dec[27][0]$_DFFE_PP_/CLK, apb_pclk u_cfg_cdc.status[60]$_DFFE_PP_/CLK

The flat check counts from the same registers, which it resolves in its own
run for each mode and corner.

Sign-off and own checks
-----------------------

::

    SIGNOFF PASS mlse_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mlse_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    scan-flush-tile: PASS 4 chains, 5913 flops, 23664 shifts, 94660 output bits and 76869 flop states as the chain order says
    scan-flush-top: PASS 16 chains, 97804 flops, 122260 shifts, 1956176 output bits and 1662668 flop states as the chain order says
    xreset-netlist-tile: PASS no unknown control output in 220 cycles after reset, 8 LLR words, 1 tuples
    xreset-netlist-top: PASS 654 core cycles and 59 APB cycles checked
    flat-timing: PASS func SS setup 51.2 ps (into tiles 76.1, out of tiles 161.4, between the clocks 377.2), hold 29.2 ps (into tiles 116.0, out of tiles 97.0, between the clocks none timed), setup TNS 0.0 ps
    flat-timing: PASS func FF setup 349.7 ps (into tiles 414.2, out of tiles 481.1, between the clocks 615.7), hold 11.6 ps (into tiles 49.5, out of tiles 50.5, between the clocks none timed), setup TNS 0.0 ps
    flat-timing: PASS shift SS setup 1122.8 ps (into tiles 5097.7, out of tiles 9230.4, between the clocks 2577.5), hold 29.2 ps (into tiles 116.0, out of tiles 97.0, between the clocks 3252.9), setup TNS 0.0 ps
    flat-timing: PASS shift FF setup 1408.7 ps (into tiles 5515.4, out of tiles 9550.1, between the clocks 2734.1), hold 11.6 ps (into tiles 49.5, out of tiles 50.5, between the clocks 3149.6), setup TNS 0.0 ps
    slvt-share: PASS mlse_tile SLVT 2.29% of 24125 cells (552 SLVT, limit 25%)
    slvt-share: PASS mlse_top SLVT 15.10% of 34217 cells (5167 SLVT, limit 25%), 16 mlse_tile not counted
    boundary-skew: PASS func SS worst skew +22.8 ps at u_tile_5/adp_smp[5] (top minus tile, limit 30), 7792 register pairs, 384 tile outputs unread; insertion 383.3 to 402.9 ps at tile port registers, 388.5 to 408.6 ps at the top's
    boundary-skew: PASS func FF worst skew -21.0 ps at u_tile_13/smp_data[156] (top minus tile, limit 30), 7792 register pairs, 384 tile outputs unread; insertion 265.6 to 284.0 ps at tile port registers, 260.1 to 270.7 ps at the top's
    tile-insertion: PASS func SS mean 125.7 ps, the top pads to 126.1 ps
    scan-links: PASS shift SS 2 links between the clocks, worst setup 2577.5 ps, worst hold 3252.9 ps, 317 D pins between the clocks unread while shifting
    scan-links: PASS shift FF 2 links between the clocks, worst setup 2734.1 ps, worst hold 3149.6 ps, 317 D pins between the clocks unread while shifting
    tile-views-check: PASS func SS setup 6608 pins paired, largest difference +4.4 ps at u_tile_0/scan_in[0] (view 5493.9, flat 5498.3), worst slack 76.6 by the view and 76.1 flat, 400 unconstrained in both, 96 pins with tile registers at both ends (+12.4 to +15.1 ps)
    tile-views-check: PASS func FF hold 6608 pins paired, largest difference +8.5 ps at u_tile_8/scan_in[0] (view 155.7, flat 164.2), worst slack 49.2 by the view and 50.5 flat, 400 unconstrained in both, 96 pins with tile registers at both ends (+8.4 to +10.0 ps)
    tile-views-check: PASS func TT setup 6608 pins paired, largest difference -5.2 ps at u_tile_8/scan_in[0] (view 5607.9, flat 5602.7), worst slack 294.7 by the view and 294.3 flat, 400 unconstrained in both, 96 pins with tile registers at both ends (+9.6 to +11.7 ps)
    tile-views-check: PASS func TT hold 6608 pins paired, largest difference +5.1 ps at u_tile_8/scan_in[0] (view 211.1, flat 216.2), worst slack 69.9 by the view and 69.8 flat, 400 unconstrained in both, 96 pins with tile registers at both ends (+9.7 to +11.6 ps)
    tile-views-check: PASS shift SS setup 6608 pins paired, largest difference +4.4 ps at u_tile_0/scan_in[0] (view 5493.9, flat 5498.3), worst slack 5098.5 by the view and 5102.8 flat, 400 unconstrained in both, 96 pins with tile registers at both ends (+12.4 to +15.1 ps)
    tile-views-check: PASS shift FF hold 6608 pins paired, largest difference +8.5 ps at u_tile_8/scan_in[0] (view 155.7, flat 164.2), worst slack 49.2 by the view and 50.5 flat, 400 unconstrained in both, 96 pins with tile registers at both ends (+8.4 to +10.0 ps)
    top-views-check: PASS func SS setup 414 ports paired, largest difference +4.0 ps at apb_pwdata[0] (model 415.4, flat 419.4), worst slack -142.1 by the model and -141.8 flat, 16 with no timed path in either run
    top-views-check: PASS func FF hold 412 ports paired, largest difference -2.7 ps at apb_pwdata[0] (model 67.1, flat 64.4), worst slack -222.8 by the model and -222.7 flat, 18 with no timed path in either run
    top-views-check: PASS func TT setup 414 ports paired, largest difference +4.2 ps at apb_pwdata[0] (model 546.0, flat 550.2), worst slack 8.7 by the model and 8.9 flat, 16 with no timed path in either run
    top-views-check: PASS func TT hold 412 ports paired, largest difference -3.2 ps at apb_pwdata[0] (model 94.9, flat 91.7), worst slack -252.6 by the model and -252.5 flat, 18 with no timed path in either run
    top-views-check: PASS shift SS setup 414 ports paired, largest difference +4.0 ps at apb_pwdata[0] (model 1415.4, flat 1419.4), worst slack 1146.7 by the model and 1147.4 flat, 16 with no timed path in either run
    top-views-check: PASS shift FF hold 412 ports paired, largest difference -2.7 ps at apb_pwdata[0] (model 67.1, flat 64.4), worst slack -222.8 by the model and -222.7 flat, 18 with no timed path in either run
    check tile floorplan: CHECK PASS
    check top floorplan: 0 failed
    latency            pass    0.298 s

What changed since release 1.2
------------------------------

- Scan: the placement stage keeps the top's 335 ``apb_pclk`` flops at the
  tails of chains 6 and 7, each behind a ``DLLx1`` lock-up latch on ``clk``
  (e27c2d1). The ``shift`` constraints time both clocks as one tester clock
  with 2 ns of skew between the pins, lift hold on functional ``D`` pins
  between the clocks with its reason, and count ``scan_out[6]`` and
  ``scan_out[7]`` from ``apb_pclk`` (9170781, e27c2d1, 4b4085d). The failing
  case of release 1.2 is ``scan_links_1.rst``, the design's runs
  ``scan_lockup_1.rst``, its review rows T1 to T16.
- The own check ``scan-links`` (2bf9a29) and three bad inputs for it and the
  top's flush generator (0ddaf7d); the flat check's class of paths between
  the clocks and its bad input without latches (12cf8a7, 1955b46).
- The flat check counts port budgets from the top's reference registers
  (3f7c12d, 12cf8a7; ``port_reference_1.rst``).
- The views checks cover the ``shift`` mode (10aa260, 9205073;
  ``views_shift_1.rst``).
- The top's flow lost its four repeated pieces, rebuilt byte for byte on
  release 1.2's layout (8f41702; ``flow_hygiene_1.rst``), and its ECO levels
  the worst paths once setup is met (ec5305f).
- ``runs/signoff.csv`` holds the figures of the record run on 4b4085d. The
  tile's rows did not change.

Testbench and tests against release 1.2
---------------------------------------

The testbench was unlocked for this release. No test, case, assertion or
bar was removed or weakened. ``git diff release-1.2 -- tb tests``, file by
file:

======================================= ==============================================================
file                                    change and reason
======================================= ==============================================================
``tb/mlse_top_tb.sv``                   Four runs for the open gaps (``preload_stopped``,
                                        ``dropped_race``, ``reset_first_stream``,
                                        ``snapshot_timing``), each also run inside ``resend_stop``,
                                        ``core_reset`` or ``apb_collisions``, because the design
                                        file lists at most twelve runs and sign-off's bench,
                                        coverage and mutant checks run those; after a stream that
                                        the core ignores, the next one must now be bit-exact; a
                                        staging task split out for reuse (``bench_gaps_1.rst``)
``tb/bench.mk``                         The four run names added to the top's list
``tests/formal/formal.mk``              ``make mutant-proofs``: eight proofs and eight bad inputs
``tests/formal/run_proof.sh``           Runs one proof and judges its status, an undecided or
                                        timed-out step failing
``tests/formal/mutate.py``              Writes the mutated copies of the units, failing unless the
                                        text it replaces stands exactly once
``tests/formal/tile_spacing.sv``        The two environment assumptions of the specification
                                        (block starts 128 cycles apart, ``smp_first`` with
                                        ``smp_valid``)
``tests/formal/tile_harness.svh``,      Shared ports and instances of the tile's units
``tests/formal/tile_ctrl_outputs.svh``
``tests/formal/ctrl_miter.sv``,         The schedule proofs of mutants 93, 106, 113 and 18 and
``tests/formal/tile_ctrl.sby``          their bad inputs
``tests/formal/capture_miter.sv``,      The capture proofs of mutants 92 and 108, the store-write
``tests/formal/capture_write.sv``,      proof and their bad inputs (``mutants_2.rst``)
``tests/formal/capture.sby``
======================================= ==============================================================

No case under ``tests/cases`` changed: the new runs reuse ``adapt_p2``,
``workload`` and ``reset_first``.

Bad inputs
----------

``make -f tools/checks.mk own-checks-bad`` on the release build, after the
release run, saw all 18 bad inputs fail as they should, among them the
three of the scan fix, the flat check's case without latches and the four
``shift`` cases of the views checks::

    own-checks-bad: seen to fail, the scan chains without lock-up latches (2 lock-up latches taken out of build/mlse_top/7_eco.v): flat-timing: FAIL shift SS 2 hold endpoints between the clocks miss, worst -1735.2 ps
    own-checks-bad: seen to fail, the scan chains without lock-up latches: scan-links: FAIL shift SS 2 links between the clocks ... without a lock-up latch
    own-checks-bad: seen to fail, the scan enable of one excepted flop cut: scan-links: FAIL shift SS ... u_adapt.held[57]$_DFFE_PP_/D (apb_pclk to clk) is read in the shift mode
    own-checks-bad: seen to fail, a lock-up latch at the head of a chain: scan-flush-top: FAIL lock-up latch scan_lockup_6 does not stand between two scan flops

The ``scan-links`` check also failed on release 1.2's layout, with 202
links and a worst hold of -245.6 ps at SS (``scan_links_1.rst``).

After the release run, a reading of the scan link check found that its test
of a latch's clock compared the latch's clock with itself and could not
fail. The check now reports a link into a latch from another clock as a
latch on the wrong clock, and a nineteenth bad input clocks
``scan_lockup_6`` from ``apb_pclk``. On the release build, ``scan-links``
passed again with the same figures, and all 19 bad inputs failed as they
should::

    own-checks-bad: seen to fail, the lock-up latch of chain 6 clocked by apb_pclk: scan-links: FAIL shift SS ... first: chain 6: lock-up latch scan_lockup_6 on apb_pclk behind a flop of clk

Layouts
-------

The release run's layouts equal those of the record build of 4b4085d byte
for byte (sha256, first 16 digits):

=========================  ================
file                       sha256
=========================  ================
``mlse_tile/6_final.def``  8f49069ed70c4630
``mlse_tile/6_final.v``    17fe0970d696cae5
``mlse_top/7_eco.def``     163beb4ed3a38d9f
``mlse_top/7_eco.v``       66096014ae6b9681
=========================  ================

The tile's layout is release 1.2's: its stages ran again because the shared
scan script changed (link and latch procedures that the tile does not
call), and every tile file came out the same. The top's layout differs from
release 1.2's from its placement on: the chains are stitched anew, the
latches are placed, and the scan nets take part in the timing-driven
placement and its repair. Before the chain change, the four duplications
that the flow lost gave a byte-identical top (``flow_hygiene_1.rst``). The
commits after 4b4085d change documents, records, the bad inputs of the own
checks and the formal proofs, none of them an input of a layout stage.

Not run
-------

``make mutant-proofs`` ran three times while the proofs were written (8, 11
and 23 minutes, all passing, ``mutants_2.rst``), not in the release run. CI does not run it. The TT
corner was not timed in the scan link check.
