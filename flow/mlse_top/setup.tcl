# mlse_top settings

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/lib/platform.tcl
source $flow_dir/lib/scan.tcl
set_thread_count $::env(FLOW_THREADS)

# Floorplan
set channel 10.0
set pin_margin 5.4
set tile_halo 0.54
set site_width 0.054
set row_height 0.27
# M4 track pitch, on which the tiles' pins stand
set pin_track_pitch 0.048

# Grid
# Offsets are the first strap's centre line. M6 straps come in pairs, VSS
# 0.64 um above VDD, and M7 straps alternate every half pitch. The pins keep
# clear of both where the straps reach the die's edge.
set m6_strap_width 0.288
set m6_strap_pitch 5.4
set m6_strap_offset 1.0
set m6_pair_step 0.64
set m7_strap_width 0.544
set m7_strap_pitch 5.4
set m7_strap_offset 2.0

# Clock
# A tile's own tree, from its clk pin to its registers, in its Liberty at SS
set tile_clock_insertion 205.0

# Routing
set signal_layers M2-M7
set clock_layers M4-M7

# Repair
# Every net of the top is held to the slew that the tile's inputs were
# characterized for. Liberty allows twice that, and the long spine-to-tile
# wires would take it.
set top_slew_limit 150

# Scan
set scan_chains 16
set scan_kept_modules {mlse_sync mlse_rst_sync}

# Instance paths of a module under mlse_top, from the RTL file list. The
# netlist is flat, so the synchronizers are known only by their path.
proc module_paths {module} {
    set repository [file dirname $::flow_dir]
    set children {}
    set list [open $repository/rtl/mlse_top.f]
    foreach file [split [read $list] "\n"] {
        if {$file eq ""} continue
        set channel [open $repository/$file]
        set text [read $channel]
        close $channel
        if {![regexp {\mmodule\s+(\w+)} $text -> parent]} continue
        foreach {match child name} [regexp -all -inline -line {^\s*(\w+)\s*(?:#\s*\(.*\)\s*)?(u_\w+)\s*\($} $text] {
            dict lappend children $parent [list $child $name]
        }
    }
    close $list
    set found {}
    set queue [list [list mlse_top ""]]
    while {[llength $queue] > 0} {
        set queue [lassign $queue entry]
        lassign $entry parent prefix
        if {![dict exists $children $parent]} continue
        foreach pair [dict get $children $parent] {
            lassign $pair child name
            set path [expr {$prefix eq "" ? $name : "$prefix.$name"}]
            if {$child eq $module} {
                lappend found $path
            }
            lappend queue [list $child $path]
        }
    }
    return $found
}

# The tile's abstract and its Liberty at each corner, as the tile's flow
# writes them.
proc load_tile_views {} {
    read_lef $::env(TILE_LEF)
    foreach {corner file} $::env(TILE_LIBS) {
        read_liberty -corner $corner $file
    }
}

proc open_top_stage {name {tree_built 0}} {
    load_platform
    load_tile_views
    read_db $::env(FLOW_OUT)/$name.odb
    cells_kept_out
    read_constraints $tree_built
    apply_slew_limit
    wire_values
}

# Regions of new cells
# Cells that repair adds join no region, and an exclusive region pushes them
# out, 20 um on average. A new cell that stands in a stage's region joins it,
# and a buffer or inverter off the spine joins the channels, so that each
# stays where the repair put it.
proc box_contains {box x y} {
    expr {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]}
}

proc join_regions {} {
    set block [ord::get_db_block]
    set stage_boxes {}
    set channels NULL
    foreach region [$block getRegions] {
        set group [lindex [$region getGroups] 0]
        if {[$region getName] eq "channels"} {
            set channels $group
            continue
        }
        foreach box [$region getBoundaries] {
            lappend stage_boxes [list $box $group]
        }
        if {[$region getName] eq "vertical_arm"} {
            set spine_left [[lindex [$region getBoundaries] 0] xMin]
        } elseif {[$region getName] eq "horizontal_arm"} {
            set spine_bottom [[lindex [$region getBoundaries] 0] yMin]
        }
    }
    set joined [dict create channels 0 stages 0 outside 0]
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} continue
        set master [[$inst getMaster] getName]
        if {[string match TAPCELL* $master]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set target NULL
        foreach entry $stage_boxes {
            if {[box_contains [lindex $entry 0] $x $y]} {
                set target [lindex $entry 1]
                break
            }
        }
        if {$target ne "NULL"} {
            $target addInst $inst
            dict incr joined stages
        } elseif {$x >= $spine_left && $y >= $spine_bottom} {
            continue
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            $channels addInst $inst
            dict incr joined channels
        } else {
            dict incr joined outside
        }
    }
    puts "regions: joined $joined"
}

proc apply_slew_limit {} {
    set_max_transition $::top_slew_limit [current_design]
}

# Worst slew at the tiles' pins, inputs and outputs apart, and the pins over
# the limit
proc report_tile_pins {stage} {
    set report [open $::env(FLOW_OUT)/reports/$stage.tile_pins.rpt w]
    foreach direction {input output} {
        set worst 0.0
        set worst_pin none
        set over 0
        foreach pin [get_pins -of_objects [get_cells u_tile_*] -filter "direction == $direction"] {
            if {[get_property $pin is_clock]} continue
            set slew [get_property $pin slew_max]
            if {$slew > $::top_slew_limit} {
                incr over
                puts $report [format "%-32s %6.1f" [get_full_name $pin] $slew]
            }
            if {$slew > $worst} {
                set worst $slew
                set worst_pin [get_full_name $pin]
            }
        }
        puts [format "figure %s tile_%s_slew_ps %.1f %s, %d over %d" $stage $direction $worst $worst_pin $over $::top_slew_limit]
    }
    close $report
}

# Worst clock slew at the registers and at the tiles' clock pins, and the
# spread of arrival at each
proc report_clock_pins {stage} {
    set register_pins {}
    foreach pin [get_pins -of_objects [all_registers -cells]] {
        if {[get_property $pin is_clock] && ![string match u_tile_* [get_full_name $pin]]} {
            lappend register_pins $pin
        }
    }
    foreach {what pins} [list registers $register_pins tiles [get_pins u_tile_*/clk]] {
        set worst 0.0
        set worst_pin none
        set early 1e9
        set late -1e9
        foreach pin $pins {
            set slew [get_property $pin slew_max]
            set arrival [get_property $pin arrival_max_rise]
            if {$slew > $worst} {
                set worst $slew
                set worst_pin [get_full_name $pin]
            }
            set early [expr {min($early, $arrival)}]
            set late [expr {max($late, $arrival)}]
        }
        puts [format "figure %s clock_%s_slew_ps %.1f %s, arrival %.1f to %.1f ps" $stage $what $worst $worst_pin $early $late]
    }
}
