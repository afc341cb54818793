Port budgets from one reference, run 1
======================================

Every port budget of the top counts from the mean clock arrival at its
registers. The constraints ask sign-off's procedure ``at_mean_arrival`` for
it, and the procedure returns the register nearest that mean as a
``-reference_pin``. Three sessions read the same constraint files: the
top's sign-off, with the tiles by their Liberty views; the resolver of the
hand-off SDC, set up the same way on the final layout; and the flat timing
check, which reads the netlists of both levels. A chip team sees only the
hand-off SDC, so all three must count from one register for each clock.
Until now the flat check did not.

Unless a section says otherwise, every figure comes from release 1.2's
layouts in the working build, with sign-off's own parasitics of both
levels, which are newer than both DEF files:

=========================  ================
file                       sha256
=========================  ================
``mlse_tile/6_final.def``  8f49069ed70c4630
``mlse_tile/6_final.v``    17fe0970d696cae5
``mlse_top/7_eco.def``     16ce42f888a50c59
``mlse_top/7_eco.v``       85412f8bb0541077
=========================  ================

Cause
-----

In the flat session the tiles are netlists, and their registers (94,608 of
the block's 97,804 scan flops) outweigh the top's own in the mean of
``clk``. The procedure then picks a tile register, whose arrival scales from
SS to FF unlike the top's registers. ``apb_pclk`` reaches no tile, so all
three sessions pick the same register for it.

We read the references of the top's sign-off from its ``effective.sdc`` in
each mode and corner, ran ``scripts/handoff_sdc_resolve.tcl`` for each mode
and corner with sign-off's parasitics and with the hand-off SPEF, and asked
``at_mean_arrival`` once more in a flat session loaded as the check loads
it. Both modes give the same registers, and the resolver gives sign-off's
registers with either SPEF. Arrivals are late and early, in ps, as the flat
session reads them:

======  ======================================  ==============  =====================================================  ==============
corner  top's register (sign-off, hand-off)     late, early     flat session's register                                late, early
======  ======================================  ==============  =====================================================  ==============
SS      ``u_adapt.present[25]$_DFFE_PP_``       432.12, 375.39  ``u_tile_15/u_llr.path_sum[0][5][0]$_DFF_P_``          427.08, 369.61
TT      ``u_adapt.cache_lvl[0][40]$_DFFE_PP_``  336.63, 294.04  ``u_tile_1/u_capture.g_octet[31].stored[19]$_DFF_P_``  340.16, 295.99
FF      ``u_coll.u_centre.centre[41]$_DFF_P_``  285.18, 249.93  ``u_tile_1/u_backward_bm.gamma[74]$_DFF_P_``           293.54, 256.91
======  ======================================  ==============  =====================================================  ==============

The reference of ``apb_pclk`` is ``u_apb_rst_sync.rst$_DFF_PN1_`` at SS
(179.12, 154.36), ``u_cfg_cdc.status[63]$_DFFE_PP_`` at TT (142.52,
123.57) and ``u_cfg_cdc.status[24]$_DFFE_PP_`` at FF (123.18, 107.24) in
every session. Against the top's register, the flat one is 5.0 ps early at
SS, 3.5 ps late at TT and 8.4 ps late at FF.

At FF that difference covers the whole shortfall at the LLR outputs. In
the flat session the hold of ``llr_data[52]`` was +6.69 ps. With only the
outputs' delays set again from ``u_coll.u_centre.centre[41]`` it is
+22.49 ps: 8.36 ps of that is the later capture arrival of the tile
register, and 7.45 ps is common clock path that the tile register does not
share with the output register (reconvergence credit 8.72 ps against 16.17
ps)::

    flat reference  293.54  clock network delay (propagated)   -8.72  clock reconvergence pessimism    6.69  slack (MET)
    top reference   285.18  clock network delay (propagated)  -16.17  clock reconvergence pessimism   22.49  slack (MET)

Fix
---

Since 3f7c12d the constraints still ask ``at_mean_arrival`` for each clock,
unless the variable ``::port_reference_pins`` names the registers, which
only the flat timing check sets. Sign-off, the flow and the hand-off
generator never set it. The flat timing check now runs the hand-off resolver
first, for its mode and corner, on the top's DEF with sign-off's parasitics
and the tiles' Liberty views, and hands the resolver's table to the flat
session through ``CHECK_REFERENCES``. The check fails without the table, on
a table resolved for another mode or corner, and on a register that the flat
netlist does not have. Each run prints its registers, and its folder keeps
the table and the resolver's log.

We checked that the references are one:

- ``signoff run signoff/mlse_top.toml --only timing -j 4`` on an export of
  3f7c12d, into a folder of our own, picked the registers above in both
  modes at SS, TT and FF, the same as the flat check's tables. It took
  4 minutes. Setup was +68.0 ps at SS and hold +12.0 ps at FF in ``func``,
  and in ``shift`` hold missed on the scan links between the clocks
  (-245.5 ps at SS, -191.7 ps at TT, -169.1 ps at FF, 313 or 314 of 10,467
  endpoints).
- The hand-off generator, run on the constraints before and after the
  change with the same table, writes both modes' SDC byte for byte alike.
- The hand-off steps of ``make views-collect`` (resolver, generator, slack
  of both files and comparison), run one session at a time into folders of
  our own, took 13.5 minutes on 3f7c12d. The six tables name the
  registers above, and the comparison passed::

      CHECK PASS handoff-sdc 84 slacks within 0.5 ps, largest difference +0.00 ps

The flat check
--------------

The check reports a third class of paths beside those into and out of the
tiles: those between the clocks, whose launch clock is not their capture
clock. In ``shift`` one tester clock drives both pins, and every scan link
between ``clk`` and ``apb_pclk`` registers is timed for setup and hold. In
``func`` the crossings are bounded by ``set_max_delay`` for setup and carry
no hold check, so the class reports setup and "none timed" for hold. The
check fails when the class misses, naming the count of endpoints, and it
fails when the class has no path at all where one is timed.

Each class used to take the slack of the first path group in its report.
Out of the tiles at SS that was the ``path delay`` group (574.2 ps), while
the ``clk`` group held 137.0 ps. Each class now takes the worst over every
group.

We ran ``make -f tools/checks.mk flat-timing`` with ``CHECKS_THREADS=4``
and a ``CHECKS_DIR`` of our own in exports of 3f7c12d and of 1955b46, both
with the flat check's scripts and make rules of 1955b46. Each run took 3.4
to 3.8 minutes, the resolver's four sessions included. The table gives
release 1.2's layouts before (the release run, the flat mean as reference,
the constraints of ac965b4) and after (3f7c12d's constraints, the top's
reference), in ps. Each cell lists the worst slack, then into the tiles, out
of the tiles and, after the change, between the clocks:

=========  ========================  ===================================  ===================  ===================================
case       setup before              setup after                          hold before          hold after
=========  ========================  ===================================  ===================  ===================================
func SS    51.2, 98.0, 574.2         51.2, 98.0, 137.0, 355.9             27.7, 89.0, 85.0     27.7, 94.8, 85.0, none timed
func FF    353.0, 428.6, 746.4       353.4, 428.6, 440.9, 600.6           6.7, 46.9, 40.3      11.6, 40.0, 40.3, none timed
shift SS   1187.9, 5001.5, 9643.2    1187.9, 4996.5, 9206.0, 9339.8       27.7, 89.0, 85.0     -245.6, 94.8, 85.0, -245.6
shift FF   1467.4, 5446.7, 9815.4    1467.4, 5455.0, 9509.9, 9597.5       6.7, 46.9, 40.3      -169.1, 40.0, 40.3, -169.1
=========  ========================  ===================================  ===================  ===================================

The release run's ``shift`` mode still kept the functional crossing
exceptions. With the two clocks timed as one it fails::

    flat-timing: FAIL shift SS 314 hold endpoints between the clocks miss, worst -245.6 ps: setup 1187.9 ps
        (into tiles 4996.5, out of tiles 9206.0, between the clocks 9339.8), hold -245.6 ps (into tiles 94.8,
        out of tiles 85.0, between the clocks -245.6), setup TNS 0.0 ps
    flat-timing: FAIL shift FF 314 hold endpoints between the clocks miss, worst -169.1 ps: setup 1467.4 ps
        (into tiles 5455.0, out of tiles 9509.9, between the clocks 9597.5), hold -169.1 ps (into tiles 40.0,
        out of tiles 40.3, between the clocks -169.1), setup TNS 0.0 ps

On the constraints of 1955b46, which also allow 2 ns of skew between
the two clock pins in ``shift``, the same layouts give::

    flat-timing: FAIL shift SS 204 hold endpoints between the clocks miss, worst -2245.6 ps: setup 1187.9 ps
        (into tiles 4996.5, out of tiles 7339.8, between the clocks 3368.8), hold -2245.6 ps (into tiles 94.8,
        out of tiles -1542.7, between the clocks -2245.6), setup TNS 0.0 ps
    flat-timing: FAIL shift FF 204 hold endpoints between the clocks miss, worst -2169.1 ps: setup 1467.4 ps
        (into tiles 5455.0, out of tiles 7597.5, between the clocks 3606.2), hold -2169.1 ps (into tiles 40.0,
        out of tiles -1725.3, between the clocks -2169.1), setup TNS 0.0 ps

The bad input
-------------

``scripts/scan_lockup_remove.py`` writes a copy of the top's netlist with
each lock-up latch ``scan_lockup_*`` taken out and the net on its D joined
to the loads of its Q, which turns the new chains back into release 1.2's
kind. ``make own-checks-bad`` runs it on the current top netlist and then
the flat check in ``shift`` at SS, and expects the class between the clocks
to miss. Release 1.2's netlist has no latch, so the generator copies it
unchanged::

    own-checks-bad: seen to fail, the scan chains without lock-up latches (0 lock-up latches taken out of
        build/mlse_top/7_eco.v): flat-timing: FAIL shift SS 204 hold endpoints between the clocks miss,
        worst -2245.6 ps: setup 1187.9 ps (into tiles 4996.5, out of tiles 7339.8, between the clocks 3368.8),
        hold -2245.6 ps (into tiles 94.8, out of tiles -1542.7, between the clocks -2245.6), setup TNS 0.0 ps

``make -f tools/checks.mk own-checks-bad`` on 1955b46 with
``CHECKS_THREADS=4`` and our own ``CHECKS_DIR`` ended with status 0 after
4.2 minutes. All 15 bad inputs were seen to fail, each for its own reason.

We also ran the generator on a trial layout of the new chains, with the
latches ``scan_lockup_6`` and ``scan_lockup_7`` (top DEF sha256
8086e63e8da52e65, netlist 9c8f581c746ae552, with sign-off's parasitics of
that layout), on the constraints of 10aa260, which equal those of 1955b46.
The flat check passes on the layout as built, and fails on the netlist with
both latches taken out. The trial folder was rebuilt before the make rule
could run on that netlist, so the failing runs are flat sessions of the
check run by hand, with the tables that the passing run had resolved. The
two joined nets lack parasitics for their new loads, which the check also
reports::

    flat-timing: PASS shift SS setup 1122.8 ps (into tiles 5097.7, out of tiles 9230.4, between the clocks 2577.4),
        hold 29.2 ps (into tiles 116.0, out of tiles 87.3, between the clocks 3253.0), setup TNS 0.0 ps
    flat-timing: PASS shift FF setup 1408.8 ps (into tiles 5515.4, out of tiles 9550.1, between the clocks 2734.1),
        hold 11.6 ps (into tiles 49.5, out of tiles 49.4, between the clocks 3149.6), setup TNS 0.0 ps
    CHECK FAIL shift SS 2 hold endpoints between the clocks miss, worst -1735.1 ps, 2 loaded nets without
        parasitics, 0 of them in tiles: setup 1122.8 ps (into tiles 5097.7, out of tiles 9230.4, between the
        clocks 7471.9), hold -1735.1 ps (into tiles 116.0, out of tiles 87.3, between the clocks -1735.1), setup
        TNS 0.0 ps
    CHECK FAIL shift FF 2 hold endpoints between the clocks miss, worst -1844.8 ps, 2 loaded nets without
        parasitics, 0 of them in tiles: setup 1408.8 ps (into tiles 5515.4, out of tiles 9550.1, between the
        clocks 7685.2), hold -1844.7 ps (into tiles 49.5, out of tiles 49.4, between the clocks -1844.8), setup
        TNS 0.0 ps

Flat hold at FF from one reference
----------------------------------

With the top's reference the flat hold at FF is +11.6 ps in both modes, once
the links between the clocks are left aside in ``shift``. The worst path
lies inside the tiles (``u_llr_store.g_entry[51].stored[9]`` to
``g_entry[3].stored[0]``, its scan input), equal to the tile's own sign-off
(+11.6 ps). The classes at FF on release 1.2's layouts and 3f7c12d's
constraints, from a flat session loaded as the check loads it, in ps:

=============================  ========  ========
class                          func      shift
=============================  ========  ========
``clk`` to ``clk``             +11.6     +11.6
``apb_pclk`` to ``apb_pclk``   +13.3     +13.3
LLR outputs                    +22.5     +22.5
sample inputs                  +12.3     +12.3
``scan_in`` to tiles           +40.0     +40.0
``apb_pclk`` to ``clk``        none      -169.1
``clk`` to ``apb_pclk``        none      +133.1
=============================  ========  ========

So the +10 ps that release 1.2 aimed at is met at FF in ``func``, and in
``shift`` it fails only on the scan links from ``apb_pclk`` to ``clk``
registers. ``apb_pclk`` reaches its registers about 160 ps before ``clk``
at FF, so a link launched by ``apb_pclk`` into a ``clk`` register cannot
hold. The redesigned chains put every ``apb_pclk`` flop at a chain's tail
behind a lock-up latch clocked by ``clk``, so no link is launched by
``apb_pclk``, and on the trial layout every class holds at FF (+11.6 ps,
between the clocks +3,149.6 ps). No layout change beyond those chains is
needed for the aim. The sample inputs, at +12.3 ps, are now the closest
port class: they count from a reference 7 ps earlier at FF than the flat
session's.

What failed or was not run
--------------------------

- On 1955b46 the hand-off generator stops on the ``shift`` constraints
  (``invalid command name "get_full_name"``), in the exception on
  functional D pins between the clocks, which lists its pins through object
  queries that the generator does not evaluate. The ``func`` files came out,
  and their 42 port-group slacks at SS, TT and FF equal those of the
  repository's constraints (largest difference 0.00 ps). The reference
  change does not touch either branch. The whole comparison passed on
  3f7c12d, above.
- The flat check runs at SS and FF only, as before. The TT references come
  from the resolver and a flat probe.
- The other flat sessions (tile views check, boundary skew, tile insertion,
  scan links, clock record) still count port budgets from the flat mean,
  because they do not set ``CHECK_REFERENCES``.
- Neither a whole ``make signoff`` nor ``make views`` was run. The README's
  open item on flat hold and the integration notes still give release
  1.2's figures.
