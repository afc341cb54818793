Views checks in the shift mode, check 1
========================================

Sign-off times the top's ``shift`` mode with the 16 tiles by the same
Liberty views as the ``func`` mode, and a chip team that times the block's
scan ports reads the top's timing models. Both views checks used to compare
the ``func`` mode alone. They now also compare the ``shift`` mode, setup at
SS and hold at FF, with the same pairing, the same rules and the same 10 ps
tolerance as the functional cases. In both modes they read the views that
the flow writes from the functional constraints, since those are the views
that sign-off and the hand-off carry.

Views, one corner a session
---------------------------

``flow/mlse_tile/views.tcl`` and ``flow/mlse_top/views.tcl`` read the kit's
Liberty files of one corner and, for the top, the tile's view of that
corner alone. Make writes each corner's view in a run of its own. We wrote
all six again from release 1.2's layouts into a folder of our own. Each log
reads 11 Liberty files, every one of its own corner, each view took 3.0 to
3.6 s, and all six equal the build's files byte for byte. Nothing needed
mending.

Run
---

The layouts are release 1.2's (sha256, first 16 digits), with sign-off's
own parasitics of both levels from the working build, which are newer than
both DEF files:

=========================  ================
file                       sha256
=========================  ================
``mlse_tile/6_final.def``  8f49069ed70c4630
``mlse_tile/6_final.v``    17fe0970d696cae5
``mlse_top/7_eco.def``     16ce42f888a50c59
``mlse_top/7_eco.v``       85412f8bb0541077
=========================  ================

We ran ``make -f tools/checks.mk tile-views-check top-views-check`` with
``CHECKS_THREADS=4`` and our own ``CHECKS_DIR``, its layout variables
pointing at copies of those files, on the constraints of e27c2d1. The tile's
check took 107 s for its six cases and the top's 65 s. Every case passed::

    tile-views-check: PASS shift SS setup 6608 pins paired, largest difference +5.2 ps at u_tile_2/scan_in[0]
        (view 5275.8, flat 5281.0), worst slack 4996.3 by the view and 5001.5 flat, 400 unconstrained in both,
        96 pins with tile registers at both ends (+12.4 to +15.1 ps)
    tile-views-check: PASS shift FF hold 6608 pins paired, largest difference +7.5 ps at u_tile_15/scan_in[0]
        (view 266.1, flat 273.6), worst slack -1725.4 by the view and -1725.3 flat, 400 unconstrained in both,
        96 pins with tile registers at both ends (+8.4 to +10.0 ps)
    top-views-check: PASS shift SS setup 414 ports paired, largest difference +2.8 ps at apb_paddr[7]
        (model 1308.7, flat 1311.5), worst slack 1211.6 by the model and 1212.6 flat, 16 with no timed path
        in either run
    top-views-check: PASS shift FF hold 412 ports paired, largest difference -2.2 ps at apb_pwdata[6]
        (model 54.9, flat 52.7), worst slack -1603.8 by the model and -1603.4 flat, 18 with no timed path in
        either run

The worst hold slacks in the shift mode are paths between the clocks on
release 1.2's chains, which have no lock-up latches, under the shift
constraints' 2 ns of skew between the clock pins: ``u_tile_11/scan_out[3]``
into a flop of ``apb_pclk``, and ``scan_out[6]`` and ``scan_out[7]``, which
the constraints count from ``apb_pclk`` while their chains still end on
flops of ``clk`` in this layout. They miss by the same amount with the views
and flat, so they are a matter for the chains and not for the views. An
earlier run of both checks on the constraints of 3f7c12d, which time the
shift mode without that skew, gave the same largest difference in every
case.

The functional cases of the same run, for comparison (a positive difference
means that flat timing finds more slack than the view):

=============================  ==============  ==============  ==============  ==============
case                           tile pins       tile, largest   top ports       top, largest
=============================  ==============  ==============  ==============  ==============
``func`` SS setup              6,608           +5.2 ps         414             +2.8 ps
``func`` FF hold               6,607           +7.5 ps         410             -2.2 ps
``func`` TT setup              6,608           -3.8 ps         414             +2.6 ps
``func`` TT hold               6,607           +3.0 ps         410             -2.2 ps
``shift`` SS setup             6,608           +5.2 ps         414             +2.8 ps
``shift`` FF hold              6,608           +7.5 ps         412             -2.2 ps
=============================  ==============  ==============  ==============  ==============

The tile in the shift mode
--------------------------

The shift mode changes the period and the port budgets, and it times the
paths between ``clk`` and ``apb_pclk``. The paths through the tile pins and
their clocks are the same in both modes, so every pin that both modes time
has the same difference in each, within 0.01 ps over 6,704 pins at SS and
6,703 at FF. One pin is timed for hold in the shift mode alone.
``u_tile_11/scan_out[3]`` feeds a scan flop of ``apb_pclk``, a link that the
functional constraints leave without a hold check. In the shift mode the
view gives it -1725.4 ps of hold slack and flat timing -1725.3 ps. The 96
pins with tile registers at both ends are the scan links that leave a tile and
enter it again, as in the functional cases.

The top's models in the shift mode
----------------------------------

A Liberty model is written from one set of constraints, so we asked whether
the top needs models of its own for the ``shift`` mode. It does not. Its
arcs are delays and checks counted from the clock pins, and they do not
depend on the period or on the port budgets, which the chip's constraints
supply. Inside the block, ``scan_en`` at 1 makes every scan flop take its
scan input, but the scan ports reach the same pins in both modes
(``scan_in`` the first flop's scan input, ``scan_out`` the last flop's
output). The kit's scan flops check the scan input without a condition on
the scan enable, so the model written with ``scan_en`` at 0 carries those
checks. Where a path between the two clocks reaches a port (a scan output
that counts from the other clock), the model holds its clock-to-output arc
as for any other output, and the chip's constraints time it against the
other clock. The comparison bears this out, port group by port group, flat
minus model:

============  =====  ============================  ============================
ports         count  ``shift`` SS setup            ``shift`` FF hold
============  =====  ============================  ============================
``smp_*``     169    -0.1 to +0.2 ps               -0.1 to +0.1 ps
``llr_*``     145    +0.3 to +0.7 ps               +0.1 to +0.4 ps
APB inputs    32     +0.1 to +2.8 ps               -2.2 to +0.0 ps
APB outputs   34     +0.3 to +1.0 ps               -0.4 to +0.4 ps
``scan_in``   16     -0.4 to +0.7 ps               -0.8 to +0.6 ps
``scan_out``  16     +0.3 to +0.9 ps               +0.2 to +0.5 ps
resets        2      +0.1 ps                       no hold check
============  =====  ============================  ============================

The scan ports keep the shift budgets in both modes, so their slacks equal
those of the functional cases to the digit, except the hold of
``scan_out[6]`` and ``scan_out[7]``. These count from ``apb_pclk``, which
the functional mode does not hold against ``clk``. In the shift mode the
model gives them -1594.5 and -1603.8 ps and flat timing -1594.0 and
-1603.4 ps. ``scan_en`` has no arc in either mode, since the constraints
hold it by case analysis. ``apb_pwdata[31:17]`` have no timed path in
either mode.

Bad inputs
----------

Each new case is seen to fail in ``make -f tools/checks.mk own-checks-bad``
(same variables and constraints, 131 s). The tile's cases read a view of
the wrong corner. The top's cases damage the model at the scan ports alone: 20 ps is added to
every value of the clock-to-output tables of ``scan_out`` in the SS model
and of the hold tables of ``scan_in`` in the FF model::

    own-checks-bad: seen to fail, the tile's FF view read in the shift mode for setup at SS: tile-views-check:
        FAIL shift SS setup 6608 pins over 10.0 ps, first u_tile_15/rst; 6608 pins paired, largest difference -154.9 ps at
        u_tile_15/rst (view 9364.9, flat 9210.0), ...
    own-checks-bad: seen to fail, the top's SS model with the rising_edge arcs of scan_out 20 ps longer, shift
        mode: top-views-check: FAIL shift SS setup 16 ports over 10.0 ps, first scan_out[6]; 414 ports paired,
        largest difference +21.9 ps at scan_out[6] (model 3192.5, flat 3214.5), ...
    own-checks-bad: seen to fail, the tile's SS view read in the shift mode for hold at FF: tile-views-check: FAIL
        shift FF hold 3816 pins over 10.0 ps, first u_tile_0/scan_out[3]; 6608 pins paired, largest difference
        -108.8 ps at u_tile_0/scan_out[3] (view 155.4, flat 46.6), ...
    own-checks-bad: seen to fail, the top's FF model with the hold_rising arcs of scan_in 20 ps longer, shift
        mode: top-views-check: FAIL shift FF hold 16 ports over 10.0 ps, first scan_in[15]; 412 ports paired, largest
        difference +20.6 ps at scan_in[15] (model -3.9, flat 16.7), ...

The ten older bad inputs failed for their own reasons in the same run.

Not run
-------

The ``shift`` mode was compared for setup at SS and hold at FF only, not at
TT. The decision on the models rests on release 1.2's scan chains. The
chains with lock-up latches end chains 6 and 7 on flops of ``apb_pclk``,
which changes the arcs at those two ``scan_out`` pins, so the shift cases
must pass again on the layout that carries them.
