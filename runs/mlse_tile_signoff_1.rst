Tile: first full sign-off
=========================

The first whole run of ``signoff run signoff/mlse_tile.toml`` judged the
tile as rebuilt on the RTL of 5d8d4ce at BLOCK_LEN 192, with the flow of
bcbf856 (hold repaired to 6 ps). It passed 25 checks, the function group
included, and failed two::

    FAIL  sdc          18 of 20 items passed, 515 s
            fail driver/func: clk: driven by BUFx4_ASAP7_75t_R, and no [[timing.port]] gives its driver
            fail driver/shift: clk: driven by BUFx4_ASAP7_75t_R, and no [[timing.port]] gives its driver
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for mlse_tile: run once with --record, and commit it
    figures: ... period_ns=0.931 setup_slack_ns=0.058323 hold_slack_ns=0.006325 ...
    SIGNOFF FAIL mlse_tile (not signed off): 25 passed; failed: sdc, record; ...

Clock driver
------------

The tile constraints drive each input from a BUFx4, which stands for the
top's repeater beside the pin, and that includes ``clk``. The configuration's
port table gave a driver only to the data and scan ports. We tried the other
way first, on a scratch copy of the constraints that drives only the data
inputs (``--only sdc``). It failed as well, because a clock port needs a
driving cell too::

    fail driver/func: clk: no set_driving_cell for both edges, min and max

The constraints therefore stay as they are. The configuration now gives
``clk`` the same BUFx4 in a separate port entry, and a scratch copy of the
configuration with that entry passed ``--only sdc`` with 20 of 20 items.

The record check wants a row in ``runs/signoff.csv``, which only a whole run
with ``--record`` writes. It is not a fault of the flow.

Hold margin
-----------

Hold passed sign-off at 6.3 ps, but flat timing across the top reads hold
inside a tile 4 to 6 ps worse than the tile alone. The tile now keeps 10 ps.
Repair after the tree and at global route aims at 12 ps. In the first trial
at 11 ps, detailed routing took hold back to 10.1 ps, and in the run above
sign-off's extraction had read 0.3 ps under the flow's. At 12 ps the routed
tile kept 10.7 ps. The worst hold paths are all scan links at FF and in both
modes, where a flop's QN goes straight into the next one's SI::

    Startpoint: u_llr_store.llr_data[74]$_SDFF_PP0_
    Endpoint: u_llr_store.g_entry[90].stored[8]$_DFF_P_
    Corner: ff
             10.7   slack (MET)

The hold buffers cost 1,477 cells and 1.6 points of utilization. Setup
stayed at +52 ps and no router violation was left.

Results
-------

Flow figures are those of the flow at the final stage. Sign-off figures of the
rebuilt tile come from ``--only timing,layout,structure,equiv,rtl``, with the
configuration's ``clk`` entry. All 16 checks of that run passed::

    PASS  slack        30 of 30 items passed, 280 s
    PASS  sdc          20 of 20 items passed, 737 s
    figures: ... cell_area_um2=4704.1 ... power_mw=14.324 period_ns=0.931 setup_slack_ns=0.059231 hold_slack_ns=0.010299 ...
    SIGNOFF PARTIAL mlse_tile (not signed off): 16 passed; not applicable: macros, antenna; not run: ...

==========================  ====================  ====================
Figure                      Sign-off run          Rebuilt, hold 12 ps
==========================  ====================  ====================
Routed cells                27,115                28,592
Flow setup WNS / TNS        +52.2 / 0 ps          +52.1 / 0 ps
Flow hold WNS               +6.6 ps               +10.7 ps
Sign-off setup slack        58.3 ps               59.2 ps
Sign-off hold slack         6.3 ps                10.3 ps
SLVT share                  2.8%                  2.7%
Utilization (rows)          64.7%                 66.3%
Router violations           0                     0
sdc                         fail (clk driver)     pass
==========================  ====================  ====================

ECO round
---------

``make tile-eco`` had nothing to repair on the rebuilt tile and wrote it
again as ``7_eco``. To see the repair path work, the same script ran on a
copy of the final database of the sign-off run, whose 407 hold endpoints lay
under the 10 ps target::

    eco: 6_final setup WNS 52.2 ps, hold WNS 6.6 ps, misses setup 0 hold 407 slew 0 capacitance 0
    eco: 1567 cells new, resized or moved, 3133 nets routed again
    eco: 7_eco setup WNS 52.1 ps, hold WNS 12.0 ps, misses setup 0 hold 0 slew 0 capacitance 0

The incremental route ended with no violation and no open. Repaired on
extracted wires, hold came out at the 12 ps margin itself. The flow's repair at
global route, by contrast, loses 1 to 1.4 ps in detailed routing.

What was not run
----------------

No whole sign-off of the rebuilt tile was run. Bench, gate simulation,
coverage, mutants, size, crossings, DRC, LVS and the record were not run on it.
Sign-off was not run on the ECO's output of the older layout either. Its GDS
was written, but only the router's wiring check looked at it. The port figures
in the constraints (105 ps of input setup at 150 ps of slew, 150 ps of output
slew at 20 fF) come from the flow's timer on the routed tile, not from
sign-off.
