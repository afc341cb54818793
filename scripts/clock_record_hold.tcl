# Top's hold buffers by the stage that added them and the path they serve

set ::record clock_record_hold
source [file join [file dirname [info script]] clock_record_lib.tcl]
record_settings
set database $build/mlse_top/7_eco.odb
set tile_lib $build/mlse_tile/mlse_tile_SS.lib
set stage_defs [list 4_cts $build/mlse_top/4_cts.def 5_route $build/mlse_top/5_route.def]
need $database $tile_lib {*}[dict values $stage_defs]
file mkdir $out

read_kit_liberty SS
read_liberty $tile_lib
read_db $database
set ::clock_tree_built 1
read_sdc $repository/constraints/mlse_top_func.sdc
set block [ord::get_db_block]

# Hold buffers are named hold<number> by the repair in every stage
proc hold_names {def} {
    set names [dict create]
    set channel [open $def]
    set inside 0
    while {[gets $channel line] >= 0} {
        if {[regexp {^COMPONENTS } $line]} {
            set inside 1
        } elseif {[regexp {^END COMPONENTS} $line]} {
            break
        } elseif {$inside && [regexp {^\s*-\s+(hold[0-9]+)\s} $line -> name]} {
            dict set names $name 1
        }
    }
    close $channel
    if {!$inside} {
        fail "no COMPONENTS in $def"
    }
    return $names
}
set earlier {}
foreach {stage def} $stage_defs {
    dict set earlier $stage [hold_names $def]
}
set holds [lmap inst [$block getInsts] {expr {[regexp {^hold[0-9]+$} [$inst getName]] ? $inst : [continue]}}]
if {[llength $holds] == 0} {
    fail "no hold buffers in $database"
}

set apb_registers [dict create]
foreach cell [all_registers -clock apb_pclk -cells] {
    dict set apb_registers [get_full_name $cell] 1
}
if {[dict size $apb_registers] == 0} {
    fail "no registers on apb_pclk"
}

proc pin_kind {pin side} {
    global apb_registers
    set name [get_full_name $pin]
    if {[get_property $pin is_port]} {
        if {[string match scan_* $name]} {return scan}
        if {[string match apb_* $name]} {return apb}
        return port
    }
    set cell [get_cells -of_objects $pin]
    set port [lindex [split $name /] end]
    if {[get_property $cell ref_name] eq "mlse_tile"} {
        if {[string match scan_* $port]} {return scan}
        return [expr {$side eq "end" ? "tile_in" : "tile_out"}]
    }
    if {$side eq "end" && $port eq "SI"} {return scan}
    if {[dict exists $apb_registers [get_full_name $cell]]} {return apb}
    return register
}

proc path_class {starts ends} {
    if {[llength $ends] == 0} {
        return unreached
    }
    if {[lsort -unique $ends] eq "scan"} {return "scan links"}
    set ends [lsearch -all -inline -not $ends scan]
    if {"apb" in $ends || "apb" in $starts} {return APB}
    if {"tile_in" in $ends} {return "top to tile"}
    if {"tile_out" in $starts} {return "tile to top"}
    if {"port" in $ends || "port" in $starts} {return ports}
    return "inside the spine"
}

# Hold repair uses buffers and delay cells (HB*) under the same names
set tally [dict create]
set masters [dict create]
set mixed 0
foreach inst $holds {
    set name [$inst getName]
    set stage 7_eco
    foreach candidate {4_cts 5_route} {
        if {[dict exists $earlier $candidate $name]} {
            set stage $candidate
            break
        }
    }
    set input [sta::find_pin $name/A]
    set output [sta::find_pin $name/Y]
    if {$input eq "" || $output eq "" || $input eq "NULL" || $output eq "NULL"} {
        fail "no A and Y pins on $name"
    }
    set ends [lsort -unique [lmap pin [get_fanout -from $output -endpoints_only -flat -trace_arcs all] {pin_kind $pin end}]]
    set starts [lsort -unique [lmap pin [get_fanin -to $input -startpoints_only -flat -trace_arcs all] {pin_kind $pin start}]]
    if {"scan" in $ends && [llength $ends] > 1} {
        incr mixed
    }
    set class [path_class $starts $ends]
    if {$class eq "unreached"} {
        fail "$name reaches no endpoint"
    }
    set master [regsub {_ASAP7_75t_.*} [[$inst getMaster] getName] {}]
    dict incr masters [list $master $stage]
    dict incr masters [list $master total]
    dict incr tally [list $class $stage]
    dict incr tally [list $class total]
    dict incr tally [list total $stage]
    dict incr tally [list total total]
}

set channel [open $out/hold.tsv w]
table_line $channel {class 4_cts 5_route 7_eco total}
foreach class {"scan links" "top to tile" "tile to top" "inside the spine" APB ports total} {
    table_line $channel [list $class {*}[lmap stage {4_cts 5_route 7_eco total} {
        expr {[dict exists $tally [list $class $stage]] ? [dict get $tally [list $class $stage]] : 0}
    }]]
}
close $channel
set channel [open $out/hold_cells.tsv w]
table_line $channel {cell 4_cts 5_route 7_eco total}
foreach master [lsort -dictionary -unique [lmap key [dict keys $masters] {lindex $key 0}]] {
    table_line $channel [list $master {*}[lmap stage {4_cts 5_route 7_eco total} {
        expr {[dict exists $masters [list $master $stage]] ? [dict get $masters [list $master $stage]] : 0}
    }]]
}
close $channel
foreach key [dict keys $tally] {
    if {[lindex $key 0] ni {"scan links" "top to tile" "tile to top" "inside the spine" APB ports total}} {
        fail "class [lindex $key 0] is not in the table"
    }
}
puts "PASS $::record: [llength $holds] hold buffers classed, $mixed of them reach scan and functional endpoints (classed by the functional ones)"
