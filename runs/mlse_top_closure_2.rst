Top: sign-off's extraction in the views and the ECO, runs 17 to 20
==================================================================

The first tile views check ("Tile views against flat timing, check 1")
failed at SS on the 16 ``adp_smp[6]`` pins, where the Liberty view read
10.1 to 10.4 ps less slack than flat timing, against a tolerance of 10 ps.
Both levels had been signed off on these layouts, so the miss lay in the
views and not in the design.

Views from the router's extraction
----------------------------------

The views were written in a session that extracted the tile with the
router's own engine, while flat timing read sign-off's parasitics. The
router's engine reads up to 10% more capacitance on long wires (see "Top:
the clock at the tile boundary, runs 11 to 16", section Flat setup), and
``adp_smp[6]`` is driven by an INVx1 over a long wire to the tile's edge. We
found that OpenROAD's extractor with the kit's rules, and the kit's via
resistances from its RC settings, writes a SPEF byte-identical to
sign-off's, for the tile and for the top. The tile's views now read that
SPEF (``flow/lib/extract.tcl``, run by the tile's SPEF target), and so do
the hand-off SPEF files of both levels.

Run 17 rebuilt the tile (its DEF is unchanged) and the top from the
floorplan on, because the top reads the tile's views. The views check on
the signed-off top with the new views, before the top was rebuilt::

    tile-views-check: PASS SS setup 6608 pins paired, largest difference +1.5 ps at
        u_tile_10/llr_data[141] (view 563.2, flat 564.7)
    tile-views-check: PASS FF hold 6608 pins paired, largest difference +2.9 ps at
        u_tile_3/scan_in[0] (view 112.4, flat 115.4)

Hold at the sample input registers
----------------------------------

Sign-off on run 17 (``--only`` the timing checks) passed, but with 0.6 ps of
hold at FF, where the ECO had repaired hold to 12.1 ps by its own reading::

    hold/func/FF 0.00057 ns (at least 0), smp_data[162] to u_dist.u_input.in_data[162]$_DFF_P_/D

Two causes added up. The ECO extracted with the router's engine too, so in
run 18 every ECO round extracts as sign-off does. That took the ECO's setup
reading to sign-off's (+19.0 against +19.2 ps), but hold stayed at 0.6 ps.
The rest came from the port budgets. They refer to the register nearest the
mean clock arrival at the port registers, which the constraints pick when
they are read. The ECO read them at its start and then balanced the clock,
which moved the mean, so its reference register arrived about 12 ps later
than sign-off's at FF. A fresh session on run 18's layout read -0.1 ps at
that input register. In run 19 the ECO reads the constraints again after the
clock balance, and its hold repair then added 607 cells where run 18 added
384.

Boundary skew
-------------

On run 19 the boundary skew check failed at SS, 33.7 ps against 30::

    boundary-skew: FAIL func SS worst skew -33.7 ps at u_tile_0/cfg_tag[3] (top minus tile, limit 30)

The ECO's clock balance had left ``u_tile_0/clk`` 21.6 ps late. Its branch
was 37.5 ps early, so it got two pads at the guessed 24 ps each, but on
sign-off's extraction they were worth 37 ps each and took it 36 ps late. A
branch that had got a pad in the ECO could never lose one, so only sizing
brought it back part of the way. In run 20 a branch loses ECO pads once its
step has been measured. That does not make one count certain, because the
pads on a branch are not worth the same: on ``u_tile_0`` the fifth pad was
worth 57 ps and the sixth 16 ps. The branch went from 4 to 6, 5, 4 and 5
pads, and stopped there only because the last measured step (57 ps) put 5
pads inside its window. Sizing then took it to 7.0 ps late, and the tiles'
clock pins lie from 435.0 to 444.1 ps at SS. The pad rounds stop after
eight in any case::

    boundary-skew: PASS func SS worst skew -21.1 ps at u_tile_0/cfg_tag[3] (top minus tile, limit 30)
    boundary-skew: PASS func FF worst skew -21.5 ps at u_tile_0/adp_tag[3] (top minus tile, limit 30)

Results
-------

=======  =============================  ==============  ==============  =========
run      change                         ECO setup, SS   ECO hold, FF    sign-off
=======  =============================  ==============  ==============  =========
16       signed off (views from the     +8.2 ps         +12.1 ps        +9.6 ps,
         router's extraction)                                           +11.0 ps
17       views from sign-off's          +11.6 ps        +12.1 ps        +15.3 ps,
         extraction                                                     +0.6 ps
18       ECO rounds extract as          +19.0 ps        +12.2 ps        +19.2 ps,
         sign-off does                                                  +0.6 ps
19       constraints read again after   +19.4 ps        +12.2 ps        +20.3 ps,
         the clock balance                                              +12.2 ps
20       ECO pads removable once the    +19.3 ps        +12.2 ps        +20.2 ps,
         step is measured                                               +12.2 ps
=======  =============================  ==============  ==============  =========

The sign-off column gives setup at SS and hold at FF, from
``signoff run --only slack,clocks,electrical,sdc,constrained,exceptions,parasitics,corners``
on each layout. Run 20 is the flow of the release run (``runs/release_1_0.rst``),
where flat timing read +19.3 ps of setup at SS and +10.3 ps of hold at FF,
and the tile views check +1.9 ps at most at SS.
Each extraction in the ECO writes the DEF and runs OpenROAD, which adds about
a minute a round. The top's flow then took about 8 minutes at 8 threads.
