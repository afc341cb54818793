Top timing models against flat timing, check 1
==============================================

A chip team that places ``mlse_top`` times it by ``mlse_top_SS.lib``,
``mlse_top_TT.lib`` and ``mlse_top_FF.lib``. ``flow/mlse_top/views.tcl``
writes them in the router's shell from the routed top (``7_eco.odb``), one
corner a session, with the 16 tiles by their Liberty views of the same
corner and the top's hand-off SPEF. It reads the functional constraints as
sign-off reads them, behind the clock tree and with ``scan_en`` held at 0,
but with ``set_driving_cell`` turned into a command that does nothing.
Otherwise the driver on ``clk`` and ``apb_pclk`` would be counted into
every arc, and the chip's own driver would then be counted a second time.

``make top-views-check`` times the top twice at each corner. Once the model
stands in a wrapper that has the netlist's ports, and once the top is flat
(both netlists, the tile's parasitics read for every placement, the top's
own). It then pairs the two by port, setup at SS and hold at FF. Both runs
read the same functional constraints, read as before the clock tree, so
every port delay counts from its clock port. A model has no register pin
that a delay could refer to. A port with a timed path in one run only
fails, as does a difference over 10 ps either way.

We ran the writer and the check on the release 1.0 layouts as make rebuilt
them (``7_eco.v`` sha256 61fa379f, ``mlse_top.spef`` 1f0ab8d0,
``mlse_tile/6_final.v`` aef21d05, ``mlse_tile/6_final.spef`` 5fdc8b16),
with both levels' hand-off SPEF files standing in for sign-off's
parasitics, to which they are equal byte for byte. The check's make
variables pointed at those files. Each model took about 3 s to write,
and the check took 22 s for both corners at 4 threads. A second SS session
wrote the same file byte for byte.

Results
-------

::

    top-views-check: PASS SS setup 414 ports paired, largest difference +4.3 ps at apb_prdata[1]
        (model 237.5, flat 241.9), worst slack -447.8 by the model and -447.6 flat, 16 with no timed
        path in either run
    top-views-check: PASS FF hold 412 ports paired, largest difference -2.8 ps at apb_prdata[1]
        (model 225.0, flat 222.2), worst slack -315.1 by the model and -314.9 flat, 18 with no timed
        path in either run

A positive difference means that flat timing finds more slack than the
model. The slacks are not sign-off's, because the budgets count from the
clock pins here and not from the mean arrival at the port registers. The
``llr_*`` outputs at SS and the ``smp_*`` inputs at FF therefore lose the
whole clock insertion (about 604 ps and 354 ps).

============  =====  ==========================  ==========================
ports         count  SS setup, flat minus model  FF hold, flat minus model
============  =====  ==========================  ==========================
``smp_*``     169    -0.2 to +0.2 ps             -0.1 to +0.1 ps
``llr_*``     145    +0.2 to +0.9 ps             +0.2 to +0.6 ps
APB inputs    32     +0.1 to +4.2 ps             -2.4 to +0.0 ps
APB outputs   34     +0.4 to +4.3 ps             -2.8 to +0.3 ps
``scan_in``   16     +0.3 to +2.6 ps             -2.2 to -0.2 ps
``scan_out``  16     +0.2 to +0.5 ps             +0.2 to +0.5 ps
resets        2      +0.5 to +0.9 ps             no hold check
============  =====  ==========================  ==========================

The largest differences are on ``apb_prdata``, whose paths run from
``apb_paddr`` through the read multiplexer, so the model holds them as
combinational arcs. The ports with no timed path in either run are
``apb_pwdata[31:17]``, ``scan_en`` (held at 0) and, for hold, both resets.
The reports are ``build/checks/top_views/CORNER/ports.rpt``.

The reset ports
---------------

The first SS run failed on the two resets::

    rst_n                     923.4      709.4     -214.0
    apb_presetn               931.2      720.7     -210.5

The constraints bound ``rst_n`` and ``apb_presetn`` by one core period
from pin to synchronizer without the clock's latency. A model can't carry
that bound, because its checks count from its clock pin with the latency
already in them. The check now bounds both reset ports with the latency in
both runs, after the constraints are read, and compares them like for like.

===============  ===========================  ============================
port             bound as constrained, SS     bound with the latency, SS
===============  ===========================  ============================
``rst_n``        model 923.4, flat 709.4 ps   model 900.3, flat 900.8 ps
``apb_presetn``  model 931.2, flat 720.7 ps   model 908.1, flat 908.9 ps
===============  ===========================  ============================

Bad input
---------

``make own-checks-bad`` reads the FF model in the SS run. The check fails,
as it must::

    own-checks-bad: seen to fail, the top's FF model read at SS: top-views-check: FAIL SS setup 414
        ports over 10.0 ps, first scan_out[4]; 414 ports paired, largest difference -447.9 ps at
        scan_out[4] (model 5353.7, flat 4905.8), worst slack -62.0 by the model and -447.6 flat, 16
        with no timed path in either run

The other six bad cases of that target failed for their own reasons in the
same run. With no model in the named folder the check stops with ``FAIL
missing``. A model written by OpenROAD from the DEF, which we tried once at
SS, carries the supply pins as ports, so the wrapper found 434 pins for 432
port bits and the check failed before timing. That model was not taken
further.

What the models leave out
-------------------------

- The ``shift`` mode. ``scan_en`` has no arcs, and the scan ports have the
  arcs of the functional mode only.
- The crossings between ``clk`` and ``apb_pclk`` inside the block, and their
  bounds. The writer leaves out every exception with ``-to`` or
  ``-through``. Those are the crossing bounds and the 10 ns bound on
  ``scan_out``, which the hand-off SDC applies again where the model is
  used.
- The reset ports' bound without clock latency, as above. Sign-off holds it
  on the layout.
- Power and crosstalk, as in the tile's views. The models carry the tiles'
  views, so their error against flat timing is in these figures.

Not run
-------

Only setup at SS and hold at FF were compared. The TT model, hold at SS
and setup at FF were not checked.
