Hand-off SDC as plain SDC, run 1
================================

The hand-off SDC files of release 1.0 inline the repository's constraints
but still source the installed sign-off's ``sdc.tcl``, whose
``at_mean_arrival`` gives each port budget its reference register. A chip
team's timer has no such file, so the hand-off SDC now holds SDC commands
only. ``scripts/handoff_sdc_resolve.tcl`` runs ``at_mean_arrival`` on the
final layout, and ``scripts/handoff_sdc.tcl`` writes each mode's SDC with
the register's clock pin as a literal ``-reference_pin``. The repository's
constraint files are unchanged and still source the procedures, which
sign-off reads.

Every figure here comes from the release 1.0 layout: the top's
``7_eco.def``, ``7_eco.v`` and ``mlse_top.spef``, and the tile's LEF and
Liberty views of the release run, read from copies of those files. Timing
sessions were OpenROAD sessions on the DEF, with the tiles by their Liberty
view, the SPEF read, ``clock_tree_built`` set to 1 and clocks propagated,
one session a mode and corner.

The generator
-------------

``handoff_sdc.tcl`` evaluates a mode's constraint files in a plain
``tclsh``. Each SDC command prints itself, each object query returns its
own text, and variables, branches and sourced files of the repository come
out resolved. Sourced files outside the repository are not read, and
``at_mean_arrival`` answers from the resolver's table, so any other
installed procedure would stop the generator. A comment block of the
constraint files is copied above the first command that the code below it
gives in that mode, so the reasons for the crossings, the resets and the
case analysis stay with their commands and the branches of the other mode
drop out. The header names the generator, the constraint files, the table
and the layout it was resolved on. Because the budgets count from a pin of
the routed tree, the file also sets ``set_propagated_clock [all_clocks]``,
which the procedure does as a side effect in sign-off's sessions.

OpenSTA's ``write_sdc`` was not used, because it drops every comment and
writes the objects in its own form.

Which register each corner picks
--------------------------------

We ran the resolver with the repository's constraints in both modes, with
each sign-off corner alone and with several loaded together. Both modes
gave the same registers in every case.

=============  ==================================  ==========================
corners        ``clk``                             ``apb_pclk``
=============  ==================================  ==========================
SS             ``u_coll.u_output.llr_data[123]``   ``u_cfg_cdc.status[45]``
TT             ``u_dist.u_input.in_data[105]``     ``u_cfg_cdc.status[69]``
FF             ``u_cfg_cdc.status_hold[38]``       ``u_cfg_cdc.status[69]``
SS and FF      ``u_coll.u_horizontal.merged[12]``  ``u_cfg_cdc.status[69]``
SS, TT and FF  ``u_cfg_cdc.status_hold[47]``       ``u_cfg_cdc.status[69]``
=============  ==================================  ==========================

Each name is an instance with the clock pin ``CLK`` and the suffix
``$_DFF_P_`` or ``$_DFFE_PP_``. The mean arrival of ``clk`` at its
registers is 603.55 ps at SS, 444.81 ps at TT and 353.73 ps at FF, and that
of ``apb_pclk`` 229.46, 174.21 and 143.39 ps.

The procedure ranks registers by the midpoint of their early and late
arrival, but a budget is timed from the late arrival for setup and from the
early one for hold. The candidates' midpoints lie within 0.5 ps of the mean
at SS, yet their early and late arrivals spread by more. The arrivals of
the ``clk`` candidates, read by ``report_arrival`` in one session a corner,
in ps:

=====================  ===============  ===============  ===============
register               SS early, late   TT early, late   FF early, late
=====================  ===============  ===============  ===============
``llr_data[123]``      561.27, 645.83   418.55, 479.47   335.95, 382.95
``in_data[105]``       560.76, 646.08   414.40, 475.22   330.75, 377.37
``status_hold[38]``    560.73, 645.40   414.33, 474.74   330.50, 376.96
``merged[12]``         560.71, 646.36   414.16, 475.06   330.23, 376.92
``status_hold[47]``    561.07, 645.77   414.54, 474.95   330.66, 377.11
=====================  ===============  ===============  ===============

So the SS register is 5.7 ps off the mean at FF, and the SS and FF choice,
``merged[12]``, is 0.53 ps late and 0.56 ps early against the SS register
at SS. Only ``status_hold[47]``, the choice with SS, TT and FF loaded
together, comes within 0.5 ps of the register of each corner on both edges
(0.06 and 0.20 ps at SS, 0.28 and 0.14 ps at TT, 0.15 and 0.16 ps at FF).
For ``apb_pclk``, ``status[69]`` is 0.25 ps late and 0.19 ps early against
``status[45]`` at SS.

The hand-off SDC therefore takes the registers that ``at_mean_arrival``
gives with all three of sign-off's corners loaded. Sign-off itself, one
corner a session, never picks ``status_hold[47]``, and the match within
0.5 ps holds for this layout only. The comparison below is what shows it,
and a later layout must pass it again.

Comparison
----------

``scripts/handoff_sdc_slack.tcl`` writes the worst setup and hold slack of
each port group under one SDC, from the worst path of each path group, and
``scripts/handoff_sdc_compare.tcl`` pairs the repository's constraints with
the hand-off SDC in both modes at SS, TT and FF. It fails on a difference
over 0.5 ps, on a missing table or group and on an unparsed figure. The
port groups are ``smp_*`` inputs, ``llr_*`` outputs, APB inputs, APB
outputs, ``scan_en`` with ``scan_in*``, and ``scan_out*``. The row ``all``
is the worst slack of the whole block.

A first version of the slack script took each port's own slack property.
At an input that reaches nothing (``apb_pwdata[31]``) or only through case
analysis (``scan_en`` in ``func``) that property reads minus the input
delay, -4,746 ps and -4,646 ps at SS, so it was replaced by the path search.

With the SS and FF registers the check fails::

    CHECK FAIL handoff-sdc 15 of 84 slacks differ by more than 0.5 ps, first smp setup at SS in func:
        265.56 against 265.03

With the SS, TT and FF registers it passes::

    CHECK PASS handoff-sdc 84 slacks within 0.5 ps, largest difference +0.28 ps

Setup at SS and hold at FF, in ps, for the repository's constraints
(repo), the hand-off SDC as now generated with the SS, TT and FF registers,
and the one with the SS and FF registers:

=====  ========  ==========  ==============  ===========  =========  =============  ==========
mode   group     setup repo  setup hand-off  setup SS+FF  hold repo  hold hand-off  hold SS+FF
=====  ========  ==========  ==============  ===========  =========  =============  ==========
func   smp       265.56      265.62          265.03       15.65      15.81          15.37
func   llr       198.43      198.37          198.96       60.99      60.83          61.26
func   APB in    185.21      185.21          185.21       98.09      98.09          98.09
func   APB out   185.21      185.21          185.21       127.29     127.29         127.29
func   scan in   5183.55     5183.61         5183.02      52.11      52.27          51.83
func   scan out  4903.00     4903.00         4903.00      133.54     133.38         133.81
func   all       20.23       20.23           20.23        12.18      12.18          12.18
shift  smp       5664.56     5664.62         5664.03      15.65      15.81          15.37
shift  llr       5707.43     5707.37         5707.96      60.99      60.83          61.26
shift  APB in    1185.21     1185.21         1185.21      98.09      98.09          98.09
shift  APB out   1185.21     1185.21         1185.21      127.29     127.29         127.29
shift  scan in   5183.55     5183.61         5183.02      52.11      52.27          51.83
shift  scan out  5548.83     5548.77         5549.36      133.54     133.38         133.81
shift  all       1185.21     1185.21         1185.21      12.18      12.18          12.18
=====  ========  ==========  ==============  ===========  =========  =============  ==========

The whole block's worst slack is +20.23 ps of setup at SS and +12.18 ps of
hold at FF under both files, as in the release run's sign-off (+20.2 and
+12.2 ps). The APB setup figures do not move, because their worst path runs
from ``apb_paddr`` to ``apb_prdata``, and both ends count from the same
register. The other corners and checks, in the check's report, differ by
0.28 ps at most.

Reading the SDC alone
---------------------

``scripts/views_read_check.tcl`` now tries each command of a hand-off SDC
in an interpreter that knows only the SDC commands and object queries and
holds no variables, and fails on a ``source`` line before that. It then
copies the top's netlist, the SDC and the tile's SS view into an empty
temporary folder and reads them there in ``sta -no_init``, failing on any
warning or error. Both new files pass::

    CHECK PASS mlse_top_func.sdc reads with no warning: clocks apb_pclk clk, worst setup slack 148.1 ps
        without parasitics
    CHECK PASS mlse_top_shift.sdc reads with no warning: clocks apb_pclk clk, worst setup slack 1538.1 ps
        without parasitics

It fails on the release 1.0 SDC, made by that release's ``inline_sdc.py``
from the same constraints, on an unknown command, on ``expr``, on a
reference pin that is not in the netlist and on a port that matches
nothing::

    CHECK FAIL mlse_top_func.sdc 1 source lines, the first at line 81: source /opt/signoff/sdc.tcl
    CHECK FAIL unknown_func.sdc line 59 is no plain SDC: invalid command name "set_lod"
    CHECK FAIL expr_func.sdc line 68 is no plain SDC: invalid command name "expr"
    CHECK FAIL mlse_top_func.sdc stops with: Error 130: mlse_top_func.sdc line 68, pin  not found.
    CHECK FAIL warn_func.sdc 1 warnings, the first: Warning 366: warn_func.sdc line 55, port 'scan_enable'
        not found.

The netlist part of the check still links the top with its tiles (494,430
timed leaf instances, 16 tiles of 55,555).

The steps of the hand-off SDC (resolver, generator, read check and
comparison) were run in that order as one make recipe on the release
layout. The whole recipe, with the comparison's 12 sessions, took 13
minutes at 4 threads.

Open points
-----------

* Only OpenSTA has read the hand-off SDC. The reference pins are escaped
  instance names with ``$`` and ``.`` in them
  (``u_cfg_cdc.status_hold[47]$_DFFE_PP_/CLK``), written in braces, and
  other timers were not tried on them.
* The SDC carries no ``set_units``. Its times are in ps and its loads in
  fF, the units of the kit's Liberty files.
* The reference register of ``clk`` is within 0.5 ps of sign-off's own
  choice at each corner by 0.22 ps at the least. A layout on which no
  single register meets that would need budgets referred to a register by
  its early and late arrival at each corner, which ``at_mean_arrival``
  does not do.
