Top abstract, run 1
===================

Chip integration places ``mlse_top`` as one hard block, so it needs the
top's abstract, ``mlse_top.lef``. ``flow/mlse_top/abstract.tcl`` writes it in
OpenROAD from the final DEF (``7_eco.def``) with the kit's LEF files and the
tile's abstract. It finds the outline, pins, straps and layers by query and
holds no coordinate of its own. ``scripts/top_lef_check.tcl`` reads the
abstract back and compares it with the same DEF.

We ran both on the release layout of release 1.0 (the read-only copies of
``7_eco.def`` and ``mlse_tile.lef`` from the release build, whose
checksums matched before and after the run), with the recipe of ``make
views`` in a make file of our own that points at those copies. No flow
stage ran, and the DEF and netlists were only read.

The first version of the abstract left M8 and M9 without obstruction, so a
chip router could have run signals in the gaps between our straps. The
hand-off asks for an obstruction on every layer that the block uses, except
where a pin must be reached, so the writer now closes M8 and M9 as well
(see Layers and supply pins). The figures below are from the rerun with
that change. The writer took 74 s and the check 91 s. Two runs of the writer
gave byte-identical files (4,330 lines, sha256 ``96c1d503...``). Against
the first version (4,065 lines), they only add the M8 and M9 obstructions,
so the pins and every other layer are unchanged.

Outline
-------

The die is the six-corner L of the integration notes, with the notch at x
242.028 to 484.110 um and y 241.380 to 483.030 um. LEF can say this
directly only by an obstruction on a layer of type OVERLAP. The kit's
technology LEF has its OVERLAP layer commented out, and OpenROAD drops such
an obstruction with a warning::

    [WARNING ODB-0176] error: undefined layer (OVERLAP) referenced

A chip team that reads the kit's technology as it is would lose the outline
without noticing, so we gave the other form that LEF allows. ``SIZE`` is the
bounding box (484.110 x 483.030 um), and every layer that the block uses is
obstructed over the L only, so the notch is free on every layer. A placer
that sees only ``SIZE`` will count the notch as taken, so the FFE block is
placed into the notch as a fixed instance.

Layers and supply pins
----------------------

A layer counts as used when a cell, the tile, a wire, a strap, a via or a
pin of the layout has a shape on it. The release layout uses LVTN, LVTP,
SLVTN, SLVTP and M1 to M9 with V1 to V8, and every one of them is
obstructed over the L. On M8 and M9 the only shapes are the grid's straps,
so those two layers carry the supply pins, and their obstruction is the L
less the straps. The obstruction abuts the straps and overlaps none of them.
It also covers the ends of the L that the straps stop short of: the M8
straps in the left arm end at x 237.172 (``VDD``) and 239.872 (``VSS``),
before the notch's edge at 242.028, and the M9 straps in the bottom arm end
at y 239.400 and 236.400, before 241.380.

===== ========== ========== ================== ===============
layer VDD straps VSS straps obstruction before obstruction now
===== ========== ========== ================== ===============
M8    78         79         none               238 rectangles
M9    9          9          none               25 rectangles
===== ========== ========== ================== ===============

The writer takes the straps by query and assumes one form for them: each is
a rectangle in its layer's direction that lies in the L, starts on an
outline edge and runs to the edge that it faces, or stops short of it by
less than its net's strap pitch on that layer (6 um on M8, 50 um on M9).
It stops with an error on any other strap. On an edited copy of the DEF,
with the ``VDD`` M9 strap at x 54.6 um cut to end at y 300 um, the writer
stopped with::

    abstract: VDD strap 53.600 0.000 55.600 300.000 on M9 does not run across the L from an outline edge

``VDD`` (87 shapes) and ``VSS`` (88 shapes) are every M8 and M9 strap in
full, not only their ends at the die's edge. The drop figures assume that
the chip's bumps feed the M9 straps from above, and the chip's own M8 and
M9 straps can meet ours at the outline. The DEF's edge pins on M8 and M9 (130
of VDD, 132 of VSS) lie on these shapes. Its edge pins on M6 and M7 (262 and
264) are left under the obstruction, because the chip's grid does not run on
M6 or M7 and a supply brought in there would bypass the mesh that the drop
was measured on.

The chip may not route over the block on any of M1 to M9 or V1 to V8. It
reaches the grid only on the M8 and M9 straps, which are pins. The block
leaves V9 and Pad unused, so they are not obstructed, and the bumps can
reach the M9 straps through them.

Signal pins and openings
------------------------

Each of the 432 signal pins is written with the DEF's layer, shape,
direction and use: 118 on M6 on the left edge and 314 on M7 on the bottom
and notch edges. The DEF gives every pin ``USE SIGNAL``, ``clk`` and
``apb_pclk`` included, and the abstract keeps that.

A pin's opening in its own layer's obstruction is the pin stretched to the
nearest outline edge and widened along the edge by the spacing that the
layer's table gives a wide shape (0.072 um on M6 and M7). Other layers stay
closed over the pin. The wide spacing is needed because a chip wire that
ends on the pin sees the obstruction beside it as a wide shape. With the
minimum spacing (0.032 um) instead, OpenROAD's pin access found no access
point for ``apb_paddr[11]``::

    [ERROR DRT-0073] No access point for u_mlse_top/apb_paddr[11] (mlse_top).

Two cases needed more than the rule:

- The pins on the notch's edge (``smp_data``, ``smp_valid``) stand 0.080 um
  inside it (y 241.230 to 241.300 against 241.380), so their openings bridge
  that gap.
- The layout has wires of other nets on the free tracks between pins, within
  0.070 um of the edge, at four places on M6 (``apb_prdata[23]`` at y 205.248
  and 208.448 among them) and one on M7 (x 224.704). With the plain rule,
  five openings uncovered them, and a first version of the check failed
  with ``10 shapes of other nets lie in a pin's opening``. The writer now
  keeps every shape of another net that reaches into an opening obstructed
  in its exact outline.

The database's Tcl interface gives a wire's segments and vias but not its
rectangle patches, so both scripts read the patches from the DEF's routing
statements. A patch in a form they do not parse stops the writer and fails
the check.

Check results
-------------

::

    CHECK PASS read: mlse_top.lef reads with the kit's technology LEF, no warning or error
    CHECK PASS macro: class BLOCK, origin 0 0, symmetry X 1 Y 1 R90 0
    CHECK PASS placement: one instance at (5.760, 5.760) R0 covers 5.760 5.760 489.870 488.790;
        pin access found 1846 access points for 432 signal pins, none without
    CHECK PASS size: SIZE 484.110 BY 483.030, the die's bounding box 0.000 0.000 484.110 483.030
    CHECK PASS outline: the obstruction of LVTN, LVTP, SLVTN, SLVTP, M1, V1, M2, V2, M3, V3, M4, V4,
        M5, V5, V6, V7, V8 reads back as one polygon 0.000 0.000 484.110 0.000 484.110 241.380
        242.028 241.380 242.028 483.030 0.000 483.030, equal to the die's 6 corners; the notch
        {242.028 241.380 484.110 241.380 484.110 483.030 242.028 483.030} is free on every layer;
        M6 and M7 are obstructed over the outline but within the signal pins' openings, and every
        signal pin is open to the outline; M8 and M9 are obstructed over the outline except on the
        supply pins, which no obstruction overlaps
    CHECK PASS openings: 3736 layout shapes within 1.000 um of the outline on M6 and M7 (of them
        patches read from the DEF: 28) held against the open parts, none of another net inside one
    CHECK PASS layers: the layout uses LVTN LVTP SLVTN SLVTP M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
        V7 M8 V8 M9; obstructed LVTN LVTP SLVTN SLVTP M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8
        M9; supply pins on M8 M9 (layout: the supply's own M8 M9)
    CHECK PASS pins: 432 signal pins equal the layout's in name, direction, use, layer and shape
        (118 on M6, 314 on M7)
    CHECK PASS supply: pins equal the layout's straps on M8 M9: VDD 87 straps, 130 edge pins on
        them, 262 obstructed; VSS 88 straps, 132 edge pins on them, 264 obstructed

The placement item reads the abstract into an empty design with the kit's
technology alone, places one instance at R0 on a 2.88 um grid (where every
layer's tracks of the kit meet the block's), puts a net on each signal pin
and runs OpenROAD's pin access, which stops with an error on a pin that it
cannot reach.

Each edited copy of the abstract below failed the check with exit status 1,
as did a run with the DEF missing (``CHECK FAIL layout: missing ...``).
The first eight copies were made again from the new abstract and checked
again with the new check. The last three test the closing of M8 and M9.

================== ===================================== =========================================
copy               edit                                  failing items
================== ===================================== =========================================
pin moved          ``clk`` up one M6 track (0.064 um)    pins; placement (no access point for clk)
pin dropped        ``smp_valid`` left out                pins (1 missing)
notch filled       M1 obstruction over the notch         outline (M1 covers the notch)
OVERLAP outline    outline as an OVERLAP polygon         read (ODB-0176 warning)
direction          ``llr_valid`` as an input             pins
strap dropped      one VDD M8 strap left out             supply (strap missing, two edge pins off
                                                         their straps); outline (M8 open beyond its
                                                         pins)
bridge closed      M7 obstruction over the gap between   outline; placement (no access point for
                   ``smp_data[0]`` and the notch's edge  ``smp_data[0]``)
wire uncovered     the obstruction over a wire of        openings (``apb_prdata[23]`` in an
                   another net beside ``apb_pwdata[6]``  opening)
                   opened
gap opened         the M9 obstruction between the straps outline (M9 open beyond its pins at x
                   at x 254.6 and 279.6 um left out      255.600 to 278.600)
strap covered      the first VDD M8 strap (y 9.400 to    outline (M8 obstructs a pin)
                   11.400) added to the M8 obstruction
first version      the abstract of the first run, with   outline (M8 and M9 hold pins but are not
                   M8 and M9 unobstructed                obstructed); layers
================== ===================================== =========================================

What was not checked
--------------------

- The check places the block at R0 only. By hand, on the first version
  (its signal pins and M6 and M7 obstructions are unchanged), pin access
  also found every pin at MX, MY and R180 (1,701, 1,610 and 1,465 access
  points), with the origin moved off the 2.88 um grid to bring the mirrored
  pins onto the kit's tracks: y by 0.010 um for MX, x by 0.018 um for MY,
  both for R180. The bounding box is not a whole number of M6 or M7 pitches, so a
  mirrored placement on the grid puts the pins off their tracks, and pin
  access then fails.
- KLayout read the new abstract with the kit's technology LEF and showed
  the same shape counts (M8 157 pin and 238 obstruction shapes, M9 18 and
  25). No other chip tool read it.
- The check runs pin access on the signal pins only, because OpenROAD's pin
  access does not take supply pins. No router was run to join a chip strap
  to ours at the outline, where the obstruction beside our strap meets the
  chip's strap at a corner.
- The abstract carries no antenna figures, so a chip antenna check cannot
  see the gates behind the pins.
- No chip-level routing was run against the abstract, only pin access.
