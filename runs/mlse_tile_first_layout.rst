Tile: first layouts at L = 128 and L = 192
==========================================

The tile went from synthesis to GDS with the flow as committed at d5b8028
(constraints ``mlse_tile_func.sdc``, six threads), first at BLOCK_LEN 128 on
the tile RTL of dc5a0f3, then at 192 with the package set to that length and
tile_ctrl of 2296689. Each run took about a minute from synthesis to the
timing views. Timing is at SS with 5% derates and with 28 ps setup and 8 ps
hold uncertainty, and hold is also timed at FF. The flow's estimates are used
up to the tree, and extraction after routing.

Results
-------

=========================  ==============  ==============
Figure                     L = 128         L = 192
=========================  ==============  ==============
Synthesized cells          18,817          22,228
Core side                  77.5 um         84.3 um
Placed cells               20,063          23,901
Placed WNS / TNS           +50.8 / 0 ps    +63.4 / 0 ps
Placed SLVT share          3.7%            3.5%
Placed utilization         60.3%           60.4%
Tree latency / skew        n/a             223 to 232 ps / 9 ps
Routed cells               22,048          26,588
Routed WNS / TNS           +33.4 / 0 ps    +58.0 / 0 ps
Routed hold WNS            +5.8 ps         +5.6 ps
Router violations          0               0
Final SLVT share           0.8%            3.1%
Final utilization          63.9%           64.4%
=========================  ==============  ==============

Sign-off's timing and layout checks were run on the L = 128 final layout
(``--only timing,layout,structure,equiv,size``) from a configuration outside
the repository. All passed except power and ir (setup slack 38.5 ps, hold
5.6 ps). Those two need the bench entry of the design file, which was not
there yet. At L = 192 the same run with drc and lvs added passed all checks
except power and ir, for the same reason (setup slack 64.4 ps, hold 5.2 ps,
cell area 4,540 um2 in a core of 7,101 um2). DRC ran on 36 of the die's 81
windows, as the command draws them, and LVS traced metal and vias to the
cells' pins, since the kit has no LVS deck. Sign-off's early run on the placed
L = 192 DEF passed lock, placement (taps), sdc, constrained and exceptions.

Worst paths
-----------

The worst setup path at each stage runs from a level register of the slot
schedule into a branch metric register of a backward unit, not through a
recursion::

    Startpoint: u_ctrl.front_levels[24]$_DFFE_PP_
    Endpoint: u_acquisition_bm.gamma[70]$_DFF_P_
                                  58.0   slack (MET)

The three recursion loops (``reports/6_final.recursion.rpt``) close with room
at L = 192:

==============  =================  ======================
Unit            Worst into state   State to state
==============  =================  ======================
u_forward       +89.5 ps           (above)
u_acquisition   +96.9 ps           (above)
u_backward      +60.8 ps           +139.5 ps
==============  =================  ======================

The backward loop takes 715 ps from clock to its next register, in LVT but for
its first gate::

    u_backward.state[28]/QN (SDFHx1 L)     77.0
    OA22x2 SL                              56.4   metric select (start)
    FAx1, MAJx2, INV chain (L)            360.3   9-bit add, ripple with majority cells
    INV, OA331x1, AO332x1, XOR2x1 (L)     151.5   modulo compare
    AND3x1, AO22x1, AO221x1 (L)           112.1   one-hot select
    u_backward.state[12]/D setup           23.9

Synthesis did not keep the Kogge-Stone form of ``modulo_sum``. It met the
clock with a ripple of full adders, which its area trade-off allows while the
loop has slack. The loop therefore needs no SLVT, although 2,000 SLVT cells a
tile had been allowed for. If a later RTL change tightens it, the ripple adder
is where time goes first.

Rebuild on the RTL of 5d8d4ce
-----------------------------

The slot schedule then gained a register for the backward start, and the
package was set to L = 192. The earlier netlist failed sign-off's rtl check
on that RTL (backward_start had no partner, and 100 state registers differed
through it) only because the RTL had moved. Rebuilt with the same flow, the
tile has 22,801 synthesized and 27,115 routed cells in an 84.5 um core:

====================  ===========
Figure                Value
====================  ===========
Placed WNS / TNS      +65.3 / 0 ps
Routed WNS / TNS      +52.2 / 0 ps
Routed hold WNS       +6.6 ps
Final SLVT share      2.8%
Final utilization     64.7%
Recursion, worst      +76.9 ps (into u_backward.state), +97.6 ps state to state
====================  ===========

Sign-off was run on it from a configuration outside the repository with
``--only timing,layout,structure,equiv,size,rtl,crossings,drc,lvs``. It passed
all 18 of those checks but power and ir (setup slack 58.3 ps, hold 6.3 ps,
cell area 4,588 um2 in a core of 7,142 um2).

What was not run
----------------

DRC and LVS were not run at L = 128. The function group (bench, gate
simulation, coverage, mutants), power and IR were not run at either length,
because they need the tile's sign-off configuration with its bench. The hold
margin of 6 ps that the flow aims at came out at 5.6 ps after routing, and
sign-off read 5.2 ps.
