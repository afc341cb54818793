Top ECO on run 9
================

The top's ECO stage (``make top-eco``) takes the final database of run 9 (see
"Top: grid, clock trunk and corner, run 9"), repairs its timing and its router
violations in place and writes ``7_eco`` (database, DEF, netlist, SPEF and the
GDS with the tile merged). Only the top's cells, pins and wires change, and the
16 tiles stay fixed. It was run with ``TOP_OUT=build/mlse_top_eco`` on a copy
of run 9. Setup is timed at SS with 5% derates and 28 ps uncertainty, hold at
FF, both on the stage's own extraction.

Router violations
-----------------

The router's check on run 9's final database counted 36 violations. 30 of
them lay on the left edge, where the pins of the scan outputs and of APB
stood on the M6 supply pairs, which reach the die's edge::

    violation type: Short
        srcs: net:apb_pwdata[1] net:VDD
        bbox = (0.0000, 212.0960) - (0.0830, 212.1280) on Layer M6

The floorplan excludes the pairs from the pin placer, but each group of pins
is placed as one ordered run and so crossed the excluded spans (the VDD strap
at 212.24 um covers 212.096 to 212.384 um, and ``apb_pwdata[1]`` sat at
212.112 um). The ECO moves each pin that lies within 0.3 um of a strap to the
nearest free slot on the pins' 0.128 um step, 33 pins in all, and routes
their nets again. The straps are not touched.

Two more were metal of ``apb_paddr[11]`` past the die's edge, and four were
shorts within 1 um of the notch's inner corner. The gcells there lie half
outside the die, and the routing stage's congestion report already showed
the corner's gcell over its capacity::

    comment: capacity:9 usage:14 congestion:5
    bbox = (241.6800, 241.1100) - (242.2500, 241.6800) on Layer -

Routing only the nets that the check named did not converge. The router
swung between 5 and 22 violations at the corner for nine minutes and was
stopped. Moving the 85 cells within 2 um of the corner out of it did not
help either (14 to 40 violations, all at the corner, stopped after three
minutes). The wires through the corner were therefore the cause, not its
pins. The stage now halves the global router's capacity on M2 to M7 within
1.5 um of the corner and routes again the 261 nets whose guides cross that
square.
Detailed routing then reached 0 within a minute, and the router's check on
the filled layout counts 0.

Setup
-----

The 15 misses of run 9 were in the adaptation. After the first repair
(44 cells resized, 72 hold buffers) and the new routes, four endpoints still
missed. The worst was ``u_adapt.kernel[8]`` at -11.0 ps, on a path from
``u_adapt.kernel[0]`` through a ripple carry of nine ``FAx1`` cells, already
SLVT, whose last gate drives a long wire::

     1   17.7  103.2   62.9 1381.6 ^ _17060_/Y (AO32x2_ASAP7_75t_SL)
     1   12.5   21.6   38.5 1420.0 ^ rebuffer37343/Y (BUFx12f_ASAP7_75t_SL)
                                   -11.0   slack (VIOLATED)

The first repair had estimated that wire at -2 ps and stopped. A repair on
the extracted wires, as in the routing stage, with no threshold swaps, added
5 buffers and 1 hold buffer, resized 2 cells and swapped the pins of 5, and
routed those nets again.

Results
-------

==========================================  ===================  ===================
Figure                                      run 9 (6_final)      ECO (7_eco)
==========================================  ===================  ===================
Setup WNS / TNS at SS, failing endpoints    -23.0 / -123 ps, 16  +4.7 / 0 ps, 0
Hold WNS at FF / at SS                      +5.3 / +19.3         +6.2 / +20.9
Router violations (the router's check)      36                   0
Wiring faults (opens, dead ends)            not run              0
Cells of the top                            33,971               34,049
Cells added / resized                       n/a                  78 / 46
SLVT share of the top's cells               17.07%               17.03%
Cell area over the rows (stage figure)      11.53%               11.55%
Tile input slew, worst (pins over 150)      286.4 ps (3)         286.4 ps (3)
Tile output slew, worst (pins over 150)     205.0 ps (20)        205.0 ps (20)
Pins over the top's 150 ps slew limit       300                  298
==========================================  ===================  ===================

Setup at FF is +276.5 ps in both. The figures are those that the stage
prints (``eco:`` and ``figure`` lines of its log) and its reports.

What is open
------------

* Slew: the tiles' pins over 150 ps are the same as in run 9, and
  298 of the top's pins break the top's 150 ps limit (Liberty allows
  twice that). The stage repairs timing only, as the routing stage does.
* The router leaves one violation among cells or fill uncounted
  (Lef58EolKeepOut on M2), as in run 9. It was not looked at.
* The incremental global route ended with 371 gcell edges over the adjusted
  capacity among the rerouted nets, all with free tracks.
* Not run on ``7_eco``: sign-off, equivalence of the new netlist (the repair
  inserted buffers and swapped pins), the static drop and any check of the
  GDS. The timing is the stage's own.
