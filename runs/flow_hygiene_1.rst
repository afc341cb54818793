Top flow: four repeated pieces removed
======================================

The top's flow scripts each did four jobs twice, in two ways. We removed
the second way of each from release 1.2's flow (9d4fb71, the same flow as
ac965b4) and rebuilt the top from its floorplan. Every layout came out
byte-identical to the release 1.2 build's.

Changes
-------

Repeater search
   ``middle_site`` in ``flow/mlse_top/clock.tcl`` ran the same search as
   ``branch_sites``, for one repeater in place of two. Both are now
   ``repeater_sites``, which takes the count. With two sites the candidates
   are pairs, one a step from the hub and one a step from the tile pin. With
   one site the far end is the group's tap. The cost (the free wire's error
   plus 2 for each repeater within 4 um), the order of the candidates and
   the rule that the first lowest cost wins are all as before, so the same
   sites are chosen.

Tile pads at the tree stage
   The tree stage padded each tile branch to the latest tile pin, then sized
   the repeater at each pin. In the release 1.2 build's tree log
   (``build/mlse_top/logs/4_cts.log``) the loop ended in its first round
   without a pad::

      clock: 4_cts round 0, tile pins at 239.1 to 246.4 ps, target 246.4 ps, pad 20.0 ps
      clock: 4_cts tile pins at 245.0 to 247.0 ps after sizing, 0 pads in the chains

   The earliest pin was 7.3 ps early, under the half pad (10 ps) at which
   the loop pads. We removed the loop and ``remove_pad``, which only the
   loop called. An early branch is still padded by ``balance_clock`` after
   global routing. The sizing stays, because it moves the pins from 239.1 to
   246.4 ps up to 245.0 to 247.0 ps and so changes the layout. It aims at
   the latest tile pin, which was the loop's target in that round.

Hold cells around a repair
   ``repair_hold`` in the settings let hold repair use the kit's delay cells,
   and the routing and ECO scripts did the same by hand around
   ``repair_extracted_timing``. The settings now have ``with_hold_cells``,
   which runs one command with the delay cells allowed. ``repair_hold`` and
   both repairs on extracted wires use it.

Port registers in the tile-insertion check
   ``scripts/tile_insertion.tcl`` took a tile's port registers as the
   sequential cells behind its data pins, while the clock records find them
   with ``register_clocks`` in ``scripts/clock_record_lib.tcl``. The check
   now uses ``register_clocks`` and keeps the clock pins inside the first
   tile. ``register_clocks`` now fails through the caller's ``verdict``. In
   the clock records that is their ``fail``, so their output is unchanged,
   and in the check it is the CHECK line.

The comment on the clock balance in the settings was cut to two sentences
on the rounds that may pad and the kept aim.

Rebuild
-------

A stage runs again when the hash of one of its inputs changes, and the
top's settings are an input of every top stage. We copied the release 1.2
build and ran::

   make FLOW_THREADS=8 top-eco

It reran the top from the floorplan to the ECO's GDS and SPEF in 5 min 53 s.
Synthesis and the tile did not run again. The table compares each output
with the release 1.2 build (sha256, first 12 digits).

=================== ============== ============== ===========================
file                release 1.2    rebuilt        result
=================== ============== ============== ===========================
2_floorplan.def     b53ea12850f6   b53ea12850f6   same
2_floorplan.odb     dcbd15d4b60f   dcbd15d4b60f   same
power_sources.toml  a50884466585   a50884466585   same
scan_chains.txt     6544062905b6   6544062905b6   same
3_place.def         116b52a92043   116b52a92043   same
3_place.odb         9e6b70e2436c   9e6b70e2436c   same
4_cts.def           57accc95879a   57accc95879a   same
4_cts.odb           9ed98c7ebad9   9ed98c7ebad9   same
5_route.def         8e5e26b4d696   8e5e26b4d696   same
5_route.odb         e3eb58c766e1   e3eb58c766e1   same
6_final.def         b0994b0eba66   b0994b0eba66   same
6_final.odb         3240217747f5   3240217747f5   same
6_final.v           90b8c011cf1f   90b8c011cf1f   same
6_final.spef        07b7dbcce359   07b7dbcce359   same
7_eco.def           16ce42f888a5   16ce42f888a5   same
7_eco.odb           097b723fb300   097b723fb300   same
7_eco.v             85412f8bb054   85412f8bb054   same
7_eco.gds           bff3e4fc5ebc   a544c9de38fd   dates only (see below)
mlse_top.spef       e8a73c1049c4   0953800aa45b   ``*DATE`` line only
=================== ============== ============== ===========================

The two GDS files have the same 15,242,257 records. The only records that
differ are the 347 BGNLIB and BGNSTR records, which carry the time of
streaming. The SPEF files differ only in their ``*DATE`` line. Apart from run
times, memory and paths, the stage logs match line for line. The tree
log's only change is the new summary line in place of the loop's two::

   clock: 4_cts tile pins at 239.1 to 246.4 ps, sized to 245.0 to 247.0 ps

The ECO ends as before::

   eco: 7_eco ss setup WNS 67.8 ps, hold WNS 27.7 ps
   eco: 7_eco ff setup WNS 353.5 ps, hold WNS 12.0 ps

Checks
------

``make -f tools/checks.mk tile-insertion`` ran on the copied build with the
old script and with the new one, and with the new one again after the
rebuild. The bad input is the case from ``own-checks-bad``, which has a
hold buffer as each tile's clock root. We ran it alone, as the same target
with ``CHECKS_TILE_NETLIST`` set to that netlist and an output folder of
its own.

=============== ======== ========================================= ====================
input           script   figures                                   verdict
=============== ======== ========================================= ====================
release layout  old      6,560 port registers, 119.0 to 133.4 ps   PASS, mean 125.6 ps
release layout  new      6,560 port registers, 119.0 to 133.4 ps   PASS, mean 125.6 ps
rebuilt layout  new      6,560 port registers, 119.0 to 133.4 ps   PASS, mean 125.6 ps
bad clock root  old      6,560 port registers, 358.8 to 373.6 ps   FAIL, mean 365.8 ps
bad clock root  new      6,560 port registers, 358.8 to 373.6 ps   FAIL, mean 365.8 ps
=============== ======== ========================================= ====================

The check wants sign-off's parasitics to be newer than the top's DEF. The
rebuild wrote a new ``7_eco.def`` with the same bytes, so the run after the
rebuild named the release 1.2 build's ``7_eco.def`` as ``CHECKS_TOP_DEF``.
It read the rebuilt netlist.

``make clock-record`` passed on the rebuilt build. Its top and tile records
call ``register_clocks``::

   PASS clock_record_top SS: 122 clock_* cells in 26 branches, 136 clkbuf_* below the taps, 314 port registers
   PASS clock_record_tile SS: root clkbuf_root_0, 4 levels, 144 clock gates, 5913 registers (434 at ports)

Not run
-------

The top's abstract and timing views, sign-off and the other own checks
were not run on the rebuilt layout. The tile's tree, routing and ECO
scripts still wrap their repairs in the delay cells by hand. A shared
procedure for them belongs in the tile's settings, which this change
leaves alone.
