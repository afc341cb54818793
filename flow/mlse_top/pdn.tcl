# mlse_top power grid

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Most of the spine's drop lies between the rails and M7. Wider M5 straps
# (0.216 um) and M7 every 5.4 um took the worst drop on one placement from
# 3.8% to 2.8%. Denser M5 gave 2.1% but left the router short of tracks in
# the spine, and M6 keeps its pitch for the long runs over the tiles. M8
# carries no signal, so its straps are as wide and dense as its rules allow.
# The M6 straps meet the tiles' M5 pins, and each bump column lies over an
# M9 strap.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.216 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width $m6_strap_width -spacing [expr {$m6_pair_step - $m6_strap_width}] \
    -pitch $m6_strap_pitch -offset $m6_strap_offset -extend_to_boundary
add_pdn_stripe -grid top -layer M7 -width $m7_strap_width -spacing [expr {$m7_strap_pitch / 2 - $m7_strap_width}] \
    -pitch $m7_strap_pitch -offset $m7_strap_offset -extend_to_boundary
# A strap that ends under the notch's horizontal edge closer than M8's 1.0 um
# spacing is cut short of the die's right edge. The straps therefore step
# from the notch: one centre stands 0.5 um above its edge, and the strap
# below it keeps 1.5 um.
set m8_offset [expr {fmod($notch_y + 0.5 - $core_bottom, 3.0)}]
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset $m8_offset -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 23.0 -pitch 50.0 -offset 24.2 -extend_to_boundary
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Tiles
define_pdn_grid -name tiles -macro -cells [list [$tile_master getName]] -grid_over_boundary
add_pdn_connect -grid tiles -layers {M5 M6}

pdngen

# Bumps
# Each rail's bumps stand on a 50 um grid, VSS offset by half a pitch both
# ways, so that every bump column lies over an M9 strap of its rail. A bump is
# kept where its 16 um pad lies wholly in the die. It feeds its strap at five
# points 4 um apart under the pad, since one point a bump overstates the drop
# in the thin M9.
set bump_pitch 50.0
set pad_size 16.0
proc strap_centres {net layer} {
    set centres {}
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $layer} continue
            lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}]
        }
    }
    lsort -real -unique $centres
}

proc in_die {x y half} {
    global die_right die_top notch_x notch_y
    expr {$x - $half >= 0 && $y - $half >= 0 && $x + $half <= $die_right && $y + $half <= $die_top
          && !($x + $half > $notch_x && $y + $half > $notch_y)}
}

set feed_points [open $::env(FLOW_OUT)/power_sources.toml w]
puts $feed_points "# Bump feed points of mlse_top, written by the floorplan: layer, x, y in um"
puts $feed_points "\[power\]"
set bump_count {}
foreach {net row_offset} [list VDD 0.0 VSS [expr {$bump_pitch / 2}]] {
    set points {}
    set bumps 0
    set columns [strap_centres $net M9]
    foreach x $columns {
        for {set y [expr {$bump_pitch / 2 + $row_offset}]} {$y < $die_top} {set y [expr {$y + $bump_pitch}]} {
            if {![in_die $x $y [expr {$pad_size / 2}]]} continue
            incr bumps
            foreach step {-8 -4 0 4 8} {
                lappend points [format {["M9", %.3f, %.3f]} $x [expr {$y + $step}]]
            }
        }
    }
    puts $feed_points "sources.$net = \[\n    [join $points ",\n    "]\n\]"
    dict set bump_count $net $bumps
}
close $feed_points
puts "floorplan: bumps $bump_count, feed points in $::env(FLOW_OUT)/power_sources.toml"
