Top: scan budgets, regions and repeater rows at placement
==========================================================

The top was placed with the real tile views (86.67 um abstract, BLOCK_LEN
192) and the top netlist synthesized from ``rtl/mlse_top.f`` with the tile as
a black box (11,382 cells, 3,210 registers). Timing is at SS with 5% derates
and 28 ps setup uncertainty, first on the placement estimate and then on the
trial global route, whose layer values are those of M2 to M7. Each run of
``make top-place`` took 20 to 35 seconds on six threads.

scan_en in the core clock
-------------------------

The first placed run missed by 354 ps, and all failing paths started at
``scan_en``::

    330.0  330.0 v input external delay
     36.6  366.6 v scan_en (in)
    ...
     63.8  908.6 v u_tile_15/scan_en (mlse_tile)
                -354.0   slack (VIOLATED)

The flow leaves ``scan_en`` free so that hold repair sees the shift paths.
The constraints gave it the sample port's 330 ps in the core clock, and
repair spent its buffers on a signal that is static in that mode. scan_en
now keeps the shift mode's 4 ns input budget in the func mode too, and under
``::scan_en_free`` its paths are bounded by the 10 ns shift period
(``set_max_delay``, with the reason beside it). Sign-off's func mode still
holds it at 0.

The next run showed the same kind of miss on ``scan_in`` into the far tiles
(-198 ps at ``u_tile_9/scan_in[0]``, 220 um from the left edge) once the
wires were buffered. The scan data ports carry data only while shifting and
got the same treatment. They have 4 ns budgets and ``set_max_delay 10000``
from ``scan_in`` and to ``scan_out``, in the func mode as sign-off reads it.

Regions and repeater rows
-------------------------

Legalization displaced 522,000 um in total (19 um on average, 208 um at
most). Repair buffers join no region, and the exclusive fences pushed each
one that repair had put inside them out to the open spine. Cells that repair
adds now join the region that they stand in, and rows were added to the
channels under one exclusive region, ``channels``, which takes the buffers
and inverters off the spine. The channels hold only repeaters, taps and
(later) fill, which the floorplan check confirms. On a copy of the placed
database with one flop moved into the channel beside ``u_tile_1`` the check
failed as it should::

    check channel_cells  FAIL  14271 repeaters and physical cells, 1 other cells
      in a channel {u_adapt.adapt_en$_DFFE_PP_ (SDFHx1_ASAP7_75t_L)}

The flow holds each net of the top to 150 ps of slew, so that the
spine-to-tile wires are buffered for the tiles' inputs. With that alone the
APB read path (``apb_paddr`` to ``apb_prdata``, combinational, 972 ps between
the two 4.5 ns budgets, twice 190 um between the left edge and the spine)
missed by 249 ps on chains of small buffers. ``repair_timing`` now follows
``repair_design`` at placement, and the path meets with 193 ps.

Results
-------

================================  ================  ================  ==========================
Figure                            before            scan_en only      all fixes
================================  ================  ================  ==========================
Placed WNS / TNS                  -354 / -7.5n      -35 / -120        +43 / 0
Placed hold WNS                   -5.2              -5.1              -1.6
Trial global route WNS / TNS      -331 / -15n       -160 / -4.7n      +54 / 0
Displacement, total / mean / max  648k / 23 / 239   522k / 19 / 208   109k / 2.8 / 186
Cells (with repeaters)            23,834            22,915            26,808
SLVT share of the top's cells     11.5%             12.0%             53.8%
Tile input slew, worst            320 ps            318 ps            216 ps (28 pins over 150)
Tile output slew, worst           n/a               n/a               164 ps (10 pins over 150)
Global route, edges short         6                 25                none
================================  ================  ================  ==========================

Times are in ps, TNS in ns where marked n. The "before" column is the last
run with the real tile views before these changes.

What is open
------------

The SLVT share of the top's cells rose to 54% at placement, where
``repair_timing`` first ran. After the clock tree it falls to 6%, and the
tiles' 3% dominate the chip's share. The placement figure is not held to any
limit. About 30 tile pins stay over 150 ps on the global route's values. The
worst are where a tile's output drives a long channel before its first
repeater (``u_tile_9``, the farthest tile). Because the trial global route at
placement has no layer adjustment, its "none over capacity" does not say that
detailed routing will close.
