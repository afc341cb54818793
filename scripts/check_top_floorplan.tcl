# Floorplan targets of the placed top and its flow settings

set repository [file dirname [file dirname [file normalize [info script]]]]
set settings $repository/flow/mlse_top/setup.tcl
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::env(FLOW_OUT)/3_place.odb"}]
set sources [expr {[info exists ::env(CHECK_SOURCES)] ? $::env(CHECK_SOURCES) : "$::env(FLOW_OUT)/power_sources.toml"}]

set failures 0
proc verdict {name pass detail} {
    global failures
    if {!$pass} {
        incr failures
    }
    puts [format "check %-22s %s  %s" $name [expr {$pass ? "pass" : "FAIL"}] $detail]
}

# Targets
set channel_limit 10.0
set tile_count 16
set orientations {R0 MX MY R180}
set top_layer M7
set supply_layers {M8 M9}
set bump_pitch 50.0

# Flow settings, read without running the flow
set text [read [set channel [open $settings]]]
close $channel
foreach name {signal_layers clock_layers channel} {
    if {![regexp "\nset $name (\\S+)" $text -> value]} {
        verdict setting_$name 0 "not found in $settings"
        continue
    }
    set setting($name) $value
}
foreach name {signal_layers clock_layers} {
    if {[info exists setting($name)]} {
        verdict setting_$name [expr {[lindex [split $setting($name) -] end] eq $top_layer}] "$setting($name), top layer $top_layer"
    }
}
if {[info exists setting(channel)]} {
    verdict setting_channel [expr {$setting(channel) <= $channel_limit}] "flow aims at $setting(channel) um"
}

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $::env(TILE_LEF)
read_db $database
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
proc microns {value} {
    global units
    expr {double($value) / $units}
}

# Tiles
set tiles {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend tiles $inst
    } else {
        lappend cells $inst
    }
}
set masters [lsort -unique [lmap inst $tiles {[$inst getMaster] getName}]]
verdict tiles [expr {[llength $tiles] == $tile_count && [llength $masters] == 1}] \
    "[llength $tiles] placements of {$masters}"
set tile [microns [[[lindex $tiles 0] getMaster] getWidth]]
set turned {}
set loose {}
foreach inst $tiles {
    if {[$inst getOrient] ni $orientations} {
        lappend turned "[$inst getName] [$inst getOrient]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend loose [$inst getName]
    }
}
verdict tile_orientation [expr {[llength $turned] == 0}] "[llength $turned] outside $orientations [lrange $turned 0 3]"
verdict tile_fixed [expr {[llength $loose] == 0}] "[llength $loose] tiles not fixed [lrange $loose 0 3]"

# Outline and notch
# The die is the bounding square with its upper-right quarter cut away: an L
# of six corners whose inner corner stands at the middle of the tiles' square.
set outline [lsort -unique [lmap point [[$block getDieAreaPolygon] getPoints] {list [microns [lindex $point 0]] [microns [lindex $point 1]]}]]
set xs [lsort -real -unique [lmap point $outline {lindex $point 0}]]
set ys [lsort -real -unique [lmap point $outline {lindex $point 1}]]
set shape_ok [expr {[llength $outline] == 6 && [llength $xs] == 3 && [llength $ys] == 3}]
verdict outline $shape_ok "die corners {$outline}"
if {$shape_ok} {
    lassign $xs left notch_x right
    lassign $ys bottom notch_y top
    set low_x [tcl::mathfunc::min {*}[lmap inst $tiles {microns [[$inst getBBox] xMin]}]]
    set low_y [tcl::mathfunc::min {*}[lmap inst $tiles {microns [[$inst getBBox] yMin]}]]
    set high_x [tcl::mathfunc::max {*}[lmap inst $tiles {microns [[$inst getBBox] xMax]}]]
    set high_y [tcl::mathfunc::max {*}[lmap inst $tiles {microns [[$inst getBBox] yMax]}]]
    set side_limit [expr {5 * $tile + 4 * $channel_limit}]
    verdict tile_square [expr {$high_x - $low_x <= $side_limit + 1e-3 && $high_y - $low_y <= $side_limit + 1e-3}] \
        [format "tiles span %.2f x %.2f um, at most 5T + 4c = %.2f" [expr {$high_x - $low_x}] [expr {$high_y - $low_y}] $side_limit]
    set notch_pass [expr {[lsearch -exact $outline [list $right $top]] < 0 && [lsearch -exact $outline [list $notch_x $notch_y]] >= 0
        && abs($notch_x - ($low_x + $high_x) / 2) <= 0.3 && abs($notch_y - ($low_y + $high_y) / 2) <= 0.3}]
    verdict notch $notch_pass [format "inner corner (%.2f, %.2f), middle of the tiles (%.2f, %.2f)" \
        $notch_x $notch_y [expr {($low_x + $high_x) / 2}] [expr {($low_y + $high_y) / 2}]]
    set in_notch {}
    foreach inst [concat $tiles $cells] {
        set box [$inst getBBox]
        if {[microns [$box xMax]] > $notch_x && [microns [$box yMax]] > $notch_y} {
            lappend in_notch [$inst getName]
        }
    }
    verdict notch_free [expr {[llength $in_notch] == 0}] "[llength $in_notch] instances reach into the notch [lrange $in_notch 0 3]"
}

# Channels
# Two tiles side by side, or one above the other, leave at most c between
# them, and no tile overlaps another.
set widest 0.0
set overlaps {}
foreach a $tiles {
    set box_a [$a getBBox]
    foreach b $tiles {
        if {[$a getName] >= [$b getName]} continue
        set box_b [$b getBBox]
        set gap_x [microns [expr {max([$box_a xMin], [$box_b xMin]) - min([$box_a xMax], [$box_b xMax])}]]
        set gap_y [microns [expr {max([$box_a yMin], [$box_b yMin]) - min([$box_a yMax], [$box_b yMax])}]]
        if {$gap_x < 0 && $gap_y < 0} {
            lappend overlaps "[$a getName]/[$b getName]"
        } elseif {$gap_y < 0 && $gap_x < $tile} {
            set widest [expr {max($widest, $gap_x)}]
        } elseif {$gap_x < 0 && $gap_y < $tile} {
            set widest [expr {max($widest, $gap_y)}]
        }
    }
}
verdict channels [expr {$widest <= $channel_limit + 1e-6 && [llength $overlaps] == 0}] \
    [format "widest %.3f um, %d overlaps %s" $widest [llength $overlaps] [lrange $overlaps 0 3]]

# Channels hold repeaters only: a cell between two tiles, or in a crossing of
# channels with tiles at all four corners, is a buffer, an inverter or a
# physical cell. The output stage at the foot of a channel, in the lower half
# of the first tile row, is left out.
proc between {x y tiles limit} {
    set sides {}
    foreach tile_inst $tiles {
        set box [$tile_inst getBBox]
        set x0 [microns [$box xMin]]
        set x1 [microns [$box xMax]]
        set y0 [microns [$box yMin]]
        set y1 [microns [$box yMax]]
        set west [expr {$x >= $x1 && $x - $x1 <= $limit}]
        set east [expr {$x <= $x0 && $x0 - $x <= $limit}]
        set south [expr {$y >= $y1 && $y - $y1 <= $limit}]
        set north [expr {$y <= $y0 && $y0 - $y <= $limit}]
        if {$y > $y0 && $y < $y1 && $west} {
            lappend sides west
        } elseif {$y > $y0 && $y < $y1 && $east} {
            lappend sides east
        } elseif {$x > $x0 && $x < $x1 && $south} {
            lappend sides south
        } elseif {$x > $x0 && $x < $x1 && $north} {
            lappend sides north
        } elseif {$west && $south} {
            lappend sides south_west
        } elseif {$east && $south} {
            lappend sides south_east
        } elseif {$west && $north} {
            lappend sides north_west
        } elseif {$east && $north} {
            lappend sides north_east
        }
    }
    expr {("west" in $sides && "east" in $sides) || ("south" in $sides && "north" in $sides)
          || ([llength [lsort -unique [lsearch -all -inline -glob $sides *_*]]] == 4)}
}
set first_row_middle [expr {[tcl::mathfunc::min {*}[lmap inst $tiles {microns [[$inst getBBox] yMin]}]] + $tile / 2}]
set in_channel {}
set repeaters 0
set cell_area 0.0
foreach inst $cells {
    set box [$inst getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {$y > $first_row_middle && [between $x $y $tiles $channel_limit]} {
        if {[regexp {^(BUF|INV|HB|TAPCELL|FILLER|DECAP)} [$master getName]]} {
            incr repeaters
        } else {
            lappend in_channel "[$inst getName] ([$master getName])"
        }
    }
}
verdict channel_cells [expr {[llength $in_channel] == 0}] \
    "$repeaters repeaters and physical cells, [llength $in_channel] other cells in a channel [lrange $in_channel 0 3]"
set spine_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set spine_area [expr {$spine_area + [microns [$box dx]] * [microns [$box dy]]}]
}
puts [format "figure spine_row_area_um2 %.0f" $spine_area]
puts [format "figure spine_cell_area_um2 %.0f" $cell_area]
puts [format "figure spine_utilization %.3f" [expr {$cell_area / $spine_area}]]

# Pins
# Samples on the notch's horizontal edge, LLRs on the bottom edge, all else
# on the left edge.
set misplaced {}
set sides [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[regexp {^smp_} $name]} {
        set want notch
    } elseif {[regexp {^llr_} $name]} {
        set want bottom
    } else {
        set want left
    }
    set side none
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set x0 [microns [$box xMin]]
            set x1 [microns [$box xMax]]
            set y0 [microns [$box yMin]]
            set y1 [microns [$box yMax]]
            if {$x0 <= $left + 0.1} {
                set side left
            } elseif {$y0 <= $bottom + 0.1} {
                set side bottom
            } elseif {$shape_ok && abs($y1 - $notch_y) <= 0.1 && $x0 >= $notch_x} {
                set side notch
            }
        }
    }
    dict incr sides $side
    if {$side ne $want} {
        lappend misplaced "$name ($side)"
    }
}
verdict pin_sides [expr {[llength $misplaced] == 0}] "pins by side {$sides}, [llength $misplaced] misplaced [lrange $misplaced 0 3]"

# Pins off the left edge's straps
# A pin within 0.3 um of an M6 strap that reaches the left edge shorts to it
# or blocks its access.
set spans {}
foreach net {VDD VSS} {
    set db_net [$block findNet $net]
    if {$db_net eq "NULL"} continue
    foreach swire [$db_net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M6" && [microns [$box xMin]] <= $left + 0.1} {
                lappend spans [list [expr {[microns [$box yMin]] - 0.3}] [expr {[microns [$box yMax]] + 0.3}]]
            }
        }
    }
}
set on_straps {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[microns [$box xMin]] > $left + 0.1} continue
            foreach span $spans {
                if {[microns [$box yMax]] > [lindex $span 0] && [microns [$box yMin]] < [lindex $span 1]} {
                    lappend on_straps [$bterm getName]
                    break
                }
            }
        }
    }
}
verdict pins_off_straps [expr {[llength $spans] > 0 && [llength $on_straps] == 0}] \
    "[llength $spans] M6 straps at the left edge, [llength $on_straps] pins within 0.3 um of one [lrange $on_straps 0 3]"

# Tile pin reach
# Every tile output but the clock's reaches a cell on its net within
# tile_pin_reach, and every tile input its driver, so that no tile pin drives
# or is driven through a long wire.
if {![regexp "\nset tile_pin_reach (\\S+)" $text -> reach]} {
    verdict tile_pin_reach 0 "tile_pin_reach not found in $settings"
} else {
    set far {}
    set pins 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "clk"} continue
            lassign [$iterm getAvgXY] -> x y
            set nearest 1e12
            set others [expr {[$iterm isOutputSignal] ? [$net getITerms] : [list [$net getFirstOutput]]}]
            foreach other $others {
                if {$other eq $iterm || $other eq "NULL"} continue
                lassign [$other getAvgXY] -> other_x other_y
                set nearest [expr {min($nearest, abs($other_x - $x) + abs($other_y - $y))}]
            }
            foreach bterm [$net getBTerms] {
                set nearest [expr {min($nearest, abs([[$bterm getBBox] xCenter] - $x) + abs([[$bterm getBBox] yCenter] - $y))}]
            }
            if {$nearest >= 1e12} continue
            incr pins
            if {[microns $nearest] > $reach} {
                lappend far [format "%s/%s %.1f um" [$inst getName] [[$iterm getMTerm] getName] [microns $nearest]]
            }
        }
    }
    verdict tile_pin_reach [expr {$pins > 0 && [llength $far] == 0}] \
        "$pins connected tile pins, [llength $far] with no cell within $reach um [lrange $far 0 2]"
}

# Routing and supply layers
set max_layer [$block getMaxRoutingLayer]
set max_name [expr {$max_layer > 0 ? [[[ord::get_db_tech] findRoutingLayer $max_layer] getName] : "unset"}]
verdict routing_layers [expr {$max_name eq $top_layer}] "signal routing up to $max_name"
foreach net {VDD VSS} {
    set layers {}
    set db_net [$block findNet $net]
    if {$db_net ne "NULL"} {
        foreach swire [$db_net getSWires] {
            foreach box [$swire getWires] {
                if {[$box getTechLayer] ne "NULL"} {
                    lappend layers [[$box getTechLayer] getName]
                }
            }
        }
    }
    set layers [lsort -unique $layers]
    set missing [lmap layer [concat {M6 M7} $supply_layers] {expr {$layer in $layers ? [continue] : $layer}}]
    verdict supply_$net [expr {[llength $missing] == 0}] "straps on {$layers}, missing {$missing}"
}

# Feed points
# Each point lies on an M9 strap of its net, each rail's bumps (five points a
# bump) stand at least a bump pitch apart, and none lies in the notch.
if {![file readable $sources]} {
    verdict feed_points 0 "cannot read $sources"
} else {
    set text [read [set channel [open $sources]]]
    close $channel
    foreach net {VDD VSS} {
        if {![regexp "sources\\.$net = \\\[(\[^\\\]\]*(\\\[\[^\\\]\]*\\\]\[^\\\]\]*)*)\\\]" $text -> body]} {
            verdict feed_$net 0 "no sources.$net in $sources"
            continue
        }
        set points [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $body]
        set off 0
        set centres {}
        foreach {match x y} $points {
            set on 0
            foreach swire [[$block findNet $net] getSWires] {
                foreach box [$swire getWires] {
                    if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M9"} continue
                    if {$x >= [microns [$box xMin]] && $x <= [microns [$box xMax]]
                            && $y >= [microns [$box yMin]] && $y <= [microns [$box yMax]]} {
                        set on 1
                    }
                }
            }
            if {!$on || ($shape_ok && $x > $notch_x && $y > $notch_y)} {
                incr off
            }
            lappend centres [list $x $y]
        }
        set bumps {}
        for {set index 2} {$index < [llength $centres]} {incr index 5} {
            lappend bumps [lindex $centres $index]
        }
        set closest 1e9
        foreach a $bumps {
            foreach b $bumps {
                if {$a eq $b} continue
                set distance [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
                set closest [expr {min($closest, $distance)}]
            }
        }
        verdict feed_$net [expr {[llength $points] > 0 && [llength $points] % 15 == 0 && $off == 0 && $closest >= $bump_pitch - 1}] \
            [format "%d points, %d off the straps or in the notch, closest bumps %.1f um" [expr {[llength $points] / 3}] $off $closest]
    }
}

puts "check top floorplan: $failures failed"
exit [expr {$failures > 0}]
