Tile views against flat timing, check 1
========================================

Sign-off times the top with the 16 tiles by their Liberty views, so its
slack at a tile pin is only as good as the view. ``make tile-views-check``
times the top twice in the ``func`` mode, once with the tiles by their view
and once flat (both netlists, the tile's parasitics read for every
placement, the top's own), and pairs the two by tile pin: for each tile
instance and pin, the worst path through it. Setup is compared at SS and
hold at FF. The integration notes (section Timing views) hold the view to
the flat slack within 10 ps either way, and a pin over that fails the check.

We ran it on the layouts of the whole sign-off from a clean checkout of
fc46148 (see "Top: the clock at the tile boundary, runs 11 to 16", section
Whole sign-off), with that sign-off's own parasitics of both levels, by
pointing ``CHECKS_TILE_OUT``, ``CHECKS_TOP_OUT`` and the two
``CHECKS_*_PARASITICS`` variables at its build folder. The rebuild at
ba7fcb6 gave byte-identical DEF files and netlists of both levels, but had
no sign-off parasitics of its own yet, so it was not used.

Results
-------

The check fails at SS on 16 pins and passes at FF::

    tile-views-check: FAIL SS setup 16 pins over 10.0 ps, first u_tile_3/adp_smp[6]; 6608 pins paired,
        largest difference +10.4 ps at u_tile_3/adp_smp[6] (view 454.7, flat 465.0), worst slack 17.7 by
        the view and 23.0 flat, 400 unconstrained in both, 96 pins with tile registers at both ends
        (+13.4 to +39.2 ps)
    tile-views-check: PASS FF hold 6608 pins paired, largest difference -4.6 ps at u_tile_7/adp_smp[6]
        (view 215.2, flat 210.6), worst slack 43.8 by the view and 46.8 flat, 400 unconstrained in both,
        96 pins with tile registers at both ends (+0.9 to +13.8 ps)

A positive difference means that flat timing finds more slack than the
view. Of the 7,104 tile pins other than ``clk``, 6,608 have paths to the
top's registers or ports. The 400 left out have no constrained path in
either run: the 384 ``llr_own`` outputs, which the top does not read, and
``scan_en``, which is held at 0.

======================================  =============  ============
Figure                                  SS setup       FF hold
======================================  =============  ============
worst slack through a tile pin, view    17.7 ps        43.8 ps
worst slack through a tile pin, flat    23.0 ps        46.8 ps
largest difference, flat minus view     +10.4 ps       -4.6 ps
pins over 10 ps                         16             0
======================================  =============  ============

The five worst pins each way, of the twenty that the check reports
(``build/checks/views/CORNER/pins.rpt``), in ps:

======  =========  ========================  =====  =====  ==========
corner  way        pin                       view   flat   difference
======  =========  ========================  =====  =====  ==========
SS      into       u_tile_8/smp_first        111.9  116.9  +4.9
SS      into       u_tile_15/cfg_tag[2]      118.5  118.0  -0.6
SS      into       u_tile_9/cfg_pos[7]       127.1  127.9  +0.8
SS      into       u_tile_15/smp_data[24]    137.1  136.8  -0.3
SS      into       u_tile_15/smp_data[39]    139.5  140.0  +0.5
SS      out of     u_tile_3/llr_data[130]    21.2   23.0   +1.9
SS      out of     u_tile_3/llr_data[139]    17.7   23.2   +5.6
SS      out of     u_tile_2/llr_data[68]     51.8   54.4   +2.6
SS      out of     u_tile_3/llr_data[92]     52.2   55.8   +3.7
SS      out of     u_tile_3/llr_data[10]     54.4   57.7   +3.3
FF      into       u_tile_7/scan_in[0]       43.8   46.8   +3.0
FF      into       u_tile_4/smp_first        64.7   64.4   -0.4
FF      into       u_tile_4/lvl_data[2]      71.2   70.7   -0.5
FF      into       u_tile_4/smp_data[62]     71.6   71.6   +0.0
FF      into       u_tile_4/lvl_data[49]     73.0   71.8   -1.3
FF      out of     u_tile_6/llr_data[127]    51.0   50.5   -0.5
FF      out of     u_tile_6/llr_data[116]    51.8   51.1   -0.7
FF      out of     u_tile_6/llr_data[82]     52.8   52.0   -0.7
FF      out of     u_tile_6/llr_data[118]    53.4   52.5   -0.9
FF      out of     u_tile_6/llr_data[108]    53.6   53.0   -0.6
======  =========  ========================  =====  =====  ==========

The failing pins
----------------

The 16 pins over the tolerance are ``adp_smp[6]`` of every tile, at +10.1
to +10.4 ps, with 261 to 524 ps of flat slack. The view is pessimistic there. Its
clock-to-output arc reads 385.5 ps, and the same path timed flat reads
374.6 ps (205.5 ps of the tile's clock tree, then the register, an
``INVx1`` and the output buffer)::

     8.6   81.9   45.8  753.5 v u_tile_3/_24017_/Y (INVx1_ASAP7_75t_L)
     3.4   23.9   53.4  807.0 v u_tile_3/output265/Y (BUFx2_ASAP7_75t_L)

The views are written from the router's own extraction of the tile, and the
flat run reads sign-off's. We timed the flat run at SS again with the tile's
``6_final.spef`` (the router's extraction) in place of sign-off's. The same
pin of ``u_tile_3`` then reads 450.3 ps against the view's 454.7 ps, and the
largest difference over all 6,608 pins drops to -5.0 ps (``u_tile_11/smp_first``),
so the check would pass. The difference comes from the two extractions of
that inverter's 8.6 fF output, not from how the view was written. Two fixes
would remove it: writing the views from sign-off's tile parasitics, or a
stronger driver on that output. Both change the tile flow and were not made
here, so the check stays failing.

Scan links inside a tile
------------------------

In every tile, ``scan_out[0]`` to ``scan_out[2]`` feed ``scan_in[1]`` to
``scan_in[3]`` of the same tile through the top's buffers, so their paths
have tile registers at both ends. Timed flat, the two registers share most of
the tile's clock tree, and the clock reconvergence credit on the worst of
them (``u_tile_8/u_llr.beta_raw[15]`` to ``beta_raw[16]``) is 84.8 ps. The
view can credit only the top's part of the tree, so it reads those 96 pins
pessimistic, by +13.4 to +39.2 ps at SS and +0.9 to +13.8 ps at FF. They
lie outside the boundary paths that the tolerance is written for, so the
check lists them apart and fails them only where the view is optimistic by
more than 10 ps, which none is.

Bad input
---------

``make own-checks-bad`` reads the tile's FF view in the SS run. The check
fails, as it must::

    own-checks-bad: seen to fail, the tile's FF view read at SS: tile-views-check: FAIL SS setup
        5180 pins over 10.0 ps, first u_tile_10/llr_data[90]; 6608 pins paired, largest difference
        -181.2 ps at u_tile_10/llr_data[90] (view 699.7, flat 518.5), worst slack 116.6 by the view and
        23.0 flat, 400 unconstrained in both, 96 pins with tile registers at both ends (-139.6 to -105.5 ps)

The other five bad cases of that target failed for their own reasons in the
same run.

Not run
-------

Only the ``func`` mode was compared, and only setup at SS and hold at FF.
Hold at SS, setup at FF and the ``shift`` mode were not. The SS run with the
router's tile extraction was a diagnosis only and is not part of the check.
