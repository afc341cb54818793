# mlse_top floorplan

source [file join [file dirname [info script]] setup.tcl]
load_platform
load_tile_views
read_verilog $::env(FLOW_NETLIST)
link_design mlse_top
cells_kept_out
read_constraints
wire_values

# Scan flops
# Every flop but the synchronizers' becomes its scan twin now, before the
# stages are traced and their regions sized. The netlist is flat, so the
# synchronizers are found by their instance paths in the RTL.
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
set kept {}
foreach module $scan_kept_modules {
    foreach path [module_paths $module] {
        lappend kept "$path.*"
    }
}
puts "floorplan: [swap_scan_flops $kept] flops swapped to scan flops, kept {$kept}"

set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]

proc microns {value} {
    expr {double($value) / $::units}
}

proc snap {value grid} {
    expr {floor($value / $grid + 1e-6) * $grid}
}

# Tiles
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend tiles [list [$inst getName] $inst]
    }
}
set tiles [lsort -dictionary -index 0 $tiles]
set masters [lsort -unique [lmap entry $tiles {[[lindex $entry 1] getMaster] getName}]]
if {[llength $tiles] != 16 || [llength $masters] != 1} {
    error "floorplan: expected 16 placements of one abstract, found [llength $tiles] of {$masters}"
}
set tile_master [[lindex $tiles 0 1] getMaster]
set tile_width [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]
set tile $tile_width

# The tile's core is square, and its outline may differ by the rounding of
# rows and sites, which stays under a row height.
if {abs($tile_width - $tile_height) >= $row_height} {
    error "floorplan: the abstract is not square ($tile_width x $tile_height um)"
}

# Sizes
# Tiles stand on a pitch of T + c, rounded down to the site width across and
# the row height up, so that no channel is wider than c.
set pitch_x [snap [expr {$tile + $channel}] $site_width]
set pitch_y [snap [expr {$tile_height + $channel - $pin_track_pitch}] $row_height]
set side_x [expr {4 * $pitch_x + $tile}]
set side_y [expr {4 * $pitch_y + $tile_height}]
set core_left $pin_margin
set core_bottom $pin_margin
set core_right [expr {$pin_margin + $side_x}]
set core_top [expr {$pin_margin + $side_y}]
set notch_x [expr {$pin_margin + [snap [expr {$side_x / 2}] $site_width]}]
set notch_y [expr {$pin_margin + [snap [expr {$side_y / 2}] $row_height]}]
set die_right [expr {$core_right + $pin_margin}]
set die_top [expr {$core_top + $pin_margin}]
puts [format "floorplan: T %.3f, channels %.3f x %.3f, S %.3f x %.3f, notch from (%.3f, %.3f)" \
    $tile [expr {$pitch_x - $tile}] [expr {$pitch_y - $tile_height}] $side_x $side_y $notch_x $notch_y]

# Die and core
# The die is the L itself, so the notch holds no rows, tracks or pins. The
# notch edges carry no margin: the spine runs up to them.
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_right 0 $die_right $notch_y $notch_x $notch_y $notch_x $die_top 0 $die_top] \
    -core_area [list $core_left $core_bottom $core_right $core_bottom $core_right $notch_y \
                    $notch_x $notch_y $notch_x $core_top $core_left $core_top]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Tile slots
# Slots form a 5 x 5 grid without the notch and the spine: columns 0 and 1
# make the left band, rows 0 and 1 the bottom right. Every tile is turned so
# that its pin edge faces east or west as listed by column, toward the spine
# or the channel that leads there, and its LLR pins face the inner corner.
set facing {0 east 1 east 2 east 3 west 4 west}

set east 0
set west 0
set llr_y {}
foreach mterm [$tile_master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set box [$mterm getBBox]
    if {[$box xMax] == [$tile_master getWidth]} {
        incr east
    } elseif {[$box xMin] == 0} {
        incr west
    }
    if {[string match llr_* [$mterm getName]]} {
        lappend llr_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
}
set pin_edge [expr {$east >= $west ? "east" : "west"}]
set llr_mean [expr {[tcl::mathop::+ {*}$llr_y] / double([llength $llr_y])}]
set llr_half [expr {$llr_mean < [$tile_master getHeight] / 2 ? "low" : "high"}]

proc slot_orient {column row} {
    global facing pin_edge llr_half
    set flip_x [expr {$pin_edge ne [dict get $facing $column]}]
    set want [expr {$row < 2 ? "high" : "low"}]
    set flip_y [expr {$llr_half ne $want}]
    lindex {R0 MY MX R180} [expr {$flip_x + 2 * $flip_y}]
}

# The distributor's regional stage that drives a tile's sample pins decides
# its region. Regions are laid out in the order of their lowest tile: the
# vertical arm, the corner, then the horizontal arm.
proc sequential {inst} {
    dict exists $::register_masters [[$inst getMaster] getName]
}
set register_masters {}
foreach cell [all_registers -cells] {
    set master [[ord::get_db] findMaster [get_property $cell ref_name]]
    if {![$master isBlock]} {
        dict set register_masters [$master getName] 1
    }
}

proc stage_path {inst} {
    regsub {[./][^./]*$} [$inst getName] {} path
    return $path
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Registers in the fan-in (before) or fan-out (after) of a net, through logic
# but through no register or tile
proc registers_near {net side} {
    set found {}
    set queue [list $net]
    set seen {}
    while {[llength $queue] > 0 && [dict size $seen] < 400} {
        set queue [lassign $queue net]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {$side eq "before" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[dict exists $seen [$inst getName]]} continue
            dict set seen [$inst getName] 1
            if {[sequential $inst]} {
                lappend found $inst
            } elseif {[[$inst getMaster] isBlock]} {
                continue
            } elseif {$side eq "after"} {
                lappend queue [output_net $inst]
            } else {
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal]} {
                        lappend queue [$input getNet]
                    }
                }
            }
        }
    }
    return $found
}

proc registers_before {net} {
    registers_near $net before
}

proc registers_after {net} {
    registers_near $net after
}

proc common_path {insts what} {
    set paths [lsort -unique [lmap inst $insts {stage_path $inst}]]
    if {[llength $paths] != 1 || [lindex $paths 0] eq ""} {
        error "floorplan: $what is not one module instance: {$paths}"
    }
    lindex $paths 0
}

set groups {}
set return_paths {}
foreach entry $tiles {
    lassign $entry name inst
    set source [common_path [registers_before [[$inst findITerm smp_data\[0\]] getNet]] "the register before $name"]
    set sink [common_path [registers_after [[$inst findITerm llr_data\[0\]] getNet]] "the register after $name"]
    dict lappend groups $source $name
    dict set return_paths $source $sink
}
set group_order [lsort -command {apply {{a b} {
    expr {[lsearch -index 0 $::tiles [lindex [dict get $::groups $a] 0]] - [lsearch -index 0 $::tiles [lindex [dict get $::groups $b] 0]]}
}}} [dict keys $groups]]
if {[lmap path $group_order {llength [dict get $groups $path]}] ne {6 4 6}} {
    error "floorplan: regional stages serve [lmap path $group_order {llength [dict get $groups $path]}] tiles, not 6, 4 and 6"
}
lassign $group_order vertical_stage corner_stage horizontal_stage

# The tile's M4 pins stand on the tile's own M4 tracks, which the top's miss
# by up to a track unless the tile's origin is chosen for its orientation.
# Each tile is raised by less than a track pitch so that its pins stand on
# the top's tracks too; off them the router found no access to 5,894 pins.
lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridPatternY 0] track_origin -> track_step
if {$track_step != round($pin_track_pitch * $units)} {
    error "floorplan: M4 tracks step [expr {$track_step / double($units)}] um, the settings give $pin_track_pitch"
}
proc track_shift {y orient} {
    global track_origin track_step tile_height units
    set origin [expr {round($y * $units)}]
    set target [expr {$orient in {R0 MY} ? 0 : 2 * $track_origin - round($tile_height * $units)}]
    expr {((($target - $origin) % $track_step + $track_step) % $track_step) / double($units)}
}

# Slots of each region, nearest the inner corner first
set region_slots [dict create \
    $vertical_stage {{1 2} {0 2} {1 3} {0 3} {1 4} {0 4}} \
    $corner_stage {{1 1} {0 1} {1 0} {0 0}} \
    $horizontal_stage {{2 1} {2 0} {3 1} {3 0} {4 1} {4 0}}]
foreach path $group_order {
    foreach name [dict get $groups $path] slot [dict get $region_slots $path] {
        lassign $slot column row
        set x [expr {$core_left + $column * $pitch_x}]
        set y [expr {$core_bottom + $row * $pitch_y}]
        set orient [slot_orient $column $row]
        set y [expr {$y + [track_shift $y $orient]}]
        # A tile that the raise would push past the core's top goes down a track
        if {round(($y + $tile_height) * $units) > round($core_top * $units)} {
            set y [expr {$y - $track_step / double($units)}]
        }
        place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
        [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
    }
}

# Stages
proc tile_net {name pin} {
    [[[ord::get_db_block] findInst $name] findITerm $pin] getNet
}

set input_path [common_path [registers_after [port_net smp_data\[0\]]] "the sample input stage"]
set output_path [common_path [registers_before [port_net llr_data\[0\]]] "the LLR output stage"]
set vertical_first [lindex [dict get $groups $vertical_stage] 0]
set root_path [common_path [registers_before [[[lindex [registers_before [tile_net $vertical_first smp_data\[0\]]] 0] findITerm D] getNet]] \
    "the distribution root"]
set vertical_return [dict get $return_paths $vertical_stage]
set return_register ""
foreach inst [$block getInsts] {
    if {[string match "$vertical_return.*" [$inst getName]] && [sequential $inst]} {
        set return_register $inst
        break
    }
}
if {$return_register eq ""} {
    error "floorplan: no register under $vertical_return"
}
set centre_path [common_path [registers_after [output_net $return_register]] "the collector's centre stage"]
set adapt_path [common_path [registers_after [tile_net [lindex $tiles 0 0] adp_valid]] "the tuple input of the adaptation"]
foreach {what path} [list input $input_path output $output_path root $root_path centre $centre_path \
        adaptation $adapt_path vertical $vertical_stage corner $corner_stage horizontal $horizontal_stage] {
    puts "floorplan: $what stage $path"
}

# Port buffers
# Each port gets its buffer now, so that the buffers of the sample and LLR
# pins join the input and output stages' regions.
buffer_ports
proc port_buffers {pattern} {
    set found {}
    foreach port [get_ports $pattern] {
        foreach iterm [[port_net [get_full_name $port]] getITerms] {
            lappend found [$iterm getInst]
        }
    }
    return $found
}

# Region sizes
# A stage's region holds its cells at half density, counting every flop as
# the scan flop that it becomes after the floorplan.
proc members {paths} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        foreach path $paths {
            if {[string first "$path." $name] == 0} {
                lappend found $inst
                break
            }
        }
    }
    return $found
}

proc scan_area {insts} {
    set db [ord::get_db]
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        if {[regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> edge drive flavour]} {
            set master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]
        }
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $::units / $::units}]
    }
    return $area
}

# Synthesis names only the registers after their module. The inverters and
# buffers that a register alone drives, or that alone drive it, go with it,
# or the fence would keep them in another part of the spine.
proc single_input {inst} {
    set inputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            incr inputs
        }
    }
    expr {$inputs == 1 && ![sequential $inst] && ![[$inst getMaster] isBlock]}
}

proc loads {net} {
    lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}
}

proc with_chains {insts} {
    set result $insts
    foreach inst $insts {
        set net [output_net $inst]
        while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [loads $net]] == 1} {
            set next [lindex [loads $net] 0]
            if {![single_input $next]} break
            lappend result $next
            set net [output_net $next]
        }
        if {![sequential $inst]} continue
        set net [[$inst findITerm D] getNet]
        while {$net ne "NULL" && [llength [loads $net]] == 1} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![single_input [$driver getInst]]} break
            lappend result [$driver getInst]
            set net [[lindex [lmap iterm [[$driver getInst] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
        }
    }
    lsort -unique $result
}

# Adaptation logic
# The adaptation's fence also takes the logic whose every load lies in it,
# traced back from its registers. Synthesis names only the registers after
# their module, and the adders left outside piled up along the fence's upper
# edge (1,093 cells in a 10 um band, and 1,251 of the 1,507 tracks of
# overflow of run 9's global route).
set adaptation_registers [with_chains [members [list $adapt_path]]]
set inside [dict create]
foreach inst $adaptation_registers {
    dict set inside [$inst getName] 1
}
set candidates [dict create]
set queue [lmap inst $adaptation_registers {expr {[sequential $inst] ? $inst : [continue]}}]
while {[llength $queue] > 0} {
    set queue [lassign $queue inst]
    foreach input [$inst getITerms] {
        if {![$input isInputSignal]} continue
        set net [$input getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set source [$driver getInst]
        set name [$source getName]
        if {[dict exists $inside $name] || [dict exists $candidates $name]} continue
        if {[sequential $source] || [[$source getMaster] isBlock]} continue
        dict set candidates $name $source
        lappend queue $source
    }
}
set changed 1
while {$changed} {
    set changed 0
    foreach name [dict keys $candidates] {
        set net [output_net [dict get $candidates $name]]
        set keep [expr {$net ne "NULL" && [llength [$net getBTerms]] == 0}]
        if {$keep} {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set load [[$iterm getInst] getName]
                if {![dict exists $inside $load] && ![dict exists $candidates $load]} {
                    set keep 0
                    break
                }
            }
        }
        if {!$keep} {
            dict unset candidates $name
            set changed 1
        }
    }
}

# Stage strips are sized for 30% of their rows. At 50% the input strip under
# the sample pins held 534 cells in 5 um and joined the corner's jam.
set region_density 0.3
set stage_members [dict create \
    input [with_chains [concat [members [list $input_path]] [port_buffers smp_*]]] \
    output [with_chains [concat [members [list $output_path]] [port_buffers llr_*]]] \
    vertical_arm [with_chains [members [list $vertical_stage [dict get $return_paths $vertical_stage]]]] \
    horizontal_arm [with_chains [members [list $horizontal_stage [dict get $return_paths $horizontal_stage]]]] \
    root [with_chains [members [list $root_path]]] \
    corner [with_chains [members [list $centre_path $corner_stage [dict get $return_paths $corner_stage]]]] \
    adaptation [concat $adaptation_registers [dict values $candidates]] \
    apb [with_chains [members [list u_apb]]]]
# A strip along a tile edge also takes the halo, and is never narrower than
# 16 rows, which leaves room for the buffers between its flops.
proc region_extent {name across} {
    global stage_members region_density row_height tile_halo
    set extent [expr {max(16 * $row_height, [scan_area [dict get $stage_members $name]] / $region_density / $across)}]
    expr {$tile_halo + ceil($extent / $row_height) * $row_height}
}

# Spine and channels
# The spine is the L between the tiles and the notch. The output stage stands
# in the foot of the channel between the left band and the bottom right. The
# other channels hold rows for the top's repeaters only.
set spine_left [expr {$core_left + $pitch_x + $tile}]
set spine_bottom [expr {$core_bottom + $pitch_y + $tile_height}]
set output_left $spine_left
set output_right [expr {$core_left + 2 * $pitch_x}]
set output_width [expr {$output_right - $output_left - 2 * $tile_halo}]
set output_top [expr {$core_bottom + max(20 * $row_height, [region_extent output $output_width])}]

cut_rows -halo_width_x $tile_halo -halo_width_y $tile_halo
# The row along the notch's horizontal edge is left out: its rail would lie
# on the die's edge, where the grid cuts it off from the straps.
set areas [list \
    [list $core_left $core_bottom $notch_x $core_top] \
    [list $core_left $core_bottom $core_right [expr {$notch_y - $row_height}]]]
# Each row keeps the parts of it that lie in an area, whole sites only.
foreach row [$block getRows] {
    set box [$row getBBox]
    set spacing [$row getSpacing]
    lassign [$row getOrigin] left y
    set pieces {}
    foreach area $areas {
        lassign [lmap value $area {expr {round($value * $units)}}] x0 y0 x1 y1
        if {[$box yMin] < $y0 - 1 || [$box yMax] > $y1 + 1} continue
        set first [expr {int(ceil(double(max($x0, [$box xMin]) - $left) / $spacing))}]
        set last [expr {int(floor(double(min($x1, [$box xMax]) - $left) / $spacing))}]
        if {$last > $first} {
            lappend pieces [list $first $last]
        }
    }
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    set merged {}
    foreach piece [lsort -integer -index 0 $pieces] {
        lassign [lindex $merged end] low high
        if {[llength $merged] > 0 && [lindex $piece 0] <= $high} {
            lset merged end [list $low [expr {max($high, [lindex $piece 1])}]]
        } else {
            lappend merged $piece
        }
    }
    set index 0
    foreach piece $merged {
        lassign $piece first last
        odb::dbRow_create $block ${name}_$index $site [expr {$left + $first * $spacing}] $y $orient HORIZONTAL \
            [expr {$last - $first}] $spacing
        incr index
    }
}
puts "floorplan: [llength [$block getRows]] row pieces"

# Stage regions
# Each register stage is fenced into its part of the spine. The fences are
# inclusive, because exclusive ones piled the logic between the stages
# against their edges, and at the corner's right edge that wall of cells held
# 1,600 of the router's 2,900 violations.
proc stage_region {name args} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    foreach box $args {
        lassign [lmap value $box grid [list $::site_width $::row_height $::site_width $::row_height] {
            expr {round(round($value / $grid) * $grid * $::units)}
        }] x0 y0 x1 y1
        odb::dbBox_create $region $x0 $y0 $x1 $y1
        puts [format "floorplan: region %s {%.2f %.2f %.2f %.2f}" $name {*}$box]
    }
    set group [odb::dbGroup_create $region $name]
    foreach inst [dict get $::stage_members $name] {
        $group addInst $inst
    }
    puts "floorplan: region $name, [llength [dict get $::stage_members $name]] cells"
}

# The sample pins run along the notch's horizontal edge from the inner
# corner, on every fourth M7 track and clear of the M7 straps, which reach
# that edge. Off the tracks, or on a strap, the router could not enter them.
set sample_ports [lsort -dictionary [lmap port [get_ports smp_*] {get_full_name $port}]]
# Strap spans across an edge, in database units, widened by a clearance
proc strap_spans {offset steps pitch width length} {
    set clearance 0.3
    set spans {}
    for {set base $offset} {$base < $length} {set base [expr {$base + $pitch}]} {
        foreach step $steps {
            set centre [expr {$base + $step}]
            lappend spans [list [expr {round(($centre - $width / 2 - $clearance) * $::units)}] \
                [expr {round(($centre + $width / 2 + $clearance) * $::units)}]]
        }
    }
    return $spans
}

# Positions of count pins from start on, on every fourth M7 track and off
# the M7 straps, in um
proc strap_free_tracks {count start} {
    global m7_strap_offset m7_strap_pitch m7_strap_width die_right units
    lassign [[[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M7]] getGridPatternX 0] origin -> step
    set spans [strap_spans $m7_strap_offset [list 0 [expr {$m7_strap_pitch / 2}]] $m7_strap_pitch $m7_strap_width $die_right]
    set positions {}
    set track [expr {int(ceil(($start * $units - $origin) / double($step)))}]
    while {[llength $positions] < $count} {
        set x [expr {$origin + $track * $step}]
        set free 1
        foreach span $spans {
            if {$x > [lindex $span 0] && $x < [lindex $span 1]} {
                set free 0
            }
        }
        if {$free} {
            lappend positions [expr {$x / double($units)}]
            incr track 4
        } else {
            incr track
        }
    }
    return $positions
}
set sample_x [strap_free_tracks [llength $sample_ports] [expr {$notch_x + 2.0}]]
set input_width [expr {[lindex $sample_x end] + 2.0 - $notch_x}]
stage_region input [list $notch_x [expr {$notch_y - [region_extent input $input_width]}] [expr {$notch_x + $input_width}] $notch_y]

set arm_width [expr {$notch_x - $spine_left}]
set arm_length [expr {$core_right - $notch_x}]
stage_region vertical_arm [list $spine_left $notch_y \
    [expr {$spine_left + [region_extent vertical_arm [expr {$core_top - $notch_y}]]}] $core_top]
stage_region horizontal_arm [list $notch_x $spine_bottom $core_right \
    [expr {$spine_bottom + [region_extent horizontal_arm $arm_length]}]]
# The root stands in the corner's upper right, under the sample pins, and
# the centre stage with the corner's regional stages in the lower left,
# where the arms' strips meet. As one fence over the whole corner, the logic
# between them piled up at its right edge.
set root_side [expr {sqrt([scan_area [dict get $stage_members root]] / $region_density)}]
stage_region root [list [expr {$notch_x - $root_side}] [expr {$notch_y - $root_side}] $notch_x $notch_y]
set corner_side [expr {sqrt([scan_area [dict get $stage_members corner]] / $region_density)}]
set corner_left [expr {$spine_left + $tile_halo}]
set corner_bottom [expr {$spine_bottom + $tile_halo}]
stage_region corner [list $corner_left $corner_bottom [expr {$corner_left + $corner_side}] [expr {$corner_bottom + $corner_side}]]

# The adaptation takes 120 um of the vertical arm just above the corner. Over
# 60 um its queues asked for six times the tracks there, and split between
# both arms it drew their logic into the corner's mouth (6,800 tracks of
# overflow on the trial route against 1,400). The register file stays below
# it at the height of its pins, because pushed up the arm its read path
# missed by 155 ps.
set adapt_left [expr {$spine_left + [region_extent vertical_arm [expr {$core_top - $notch_y}]] + 2.0}]
set adapt_width [expr {$notch_x - $adapt_left}]
set apb_top [expr {$notch_y + max(10.0, [region_extent apb $adapt_width])}]
stage_region apb [list $adapt_left $notch_y $notch_x $apb_top]
set adapt_height [expr {max(120.0, [scan_area [dict get $stage_members adaptation]] / $region_density / $adapt_width)}]
if {$apb_top + $adapt_height > $core_top} {
    error [format "floorplan: the adaptation's fence reaches %.2f um, past the arm's top at %.2f" [expr {$apb_top + $adapt_height}] $core_top]
}
stage_region adaptation [list $adapt_left $apb_top $notch_x [expr {$apb_top + $adapt_height}]]
stage_region output [list $output_left $core_bottom $output_right $output_top]

# Channels
# One exclusive region covers every channel, the output stage's foot aside.
# Placement keeps the top's logic out of it, and the repeaters that repair
# puts between the spine and the tiles join it.
set channel_boxes {}
for {set column 0} {$column < 4} {incr column} {
    set x0 [expr {$core_left + $column * $pitch_x + $tile}]
    set x1 [expr {$core_left + ($column + 1) * $pitch_x}]
    set y0 [expr {$column == 1 ? $output_top : $core_bottom}]
    set y1 [expr {$column == 0 ? $core_top : $spine_bottom}]
    lappend channel_boxes [list $x0 $y0 $x1 $y1]
}
for {set row 0} {$row < 4} {incr row} {
    set y0 [expr {$core_bottom + $row * $pitch_y + $tile_height}]
    set y1 [expr {$core_bottom + ($row + 1) * $pitch_y}]
    set x1 [expr {$row < 1 ? $core_right : $spine_left}]
    foreach piece [list [list $core_left [expr {$core_left + $pitch_x + $tile}]] [list [expr {$core_left + 2 * $pitch_x}] $x1]] {
        lassign $piece x0 x_end
        if {$x_end > $x0} {
            lappend channel_boxes [list $x0 $y0 $x_end $y1]
        }
    }
}
set channel_region [odb::dbRegion_create $block channels]
$channel_region setRegionType EXCLUSIVE
foreach box $channel_boxes {
    lassign [lmap value $box grid [list $site_width $row_height $site_width $row_height] {
        expr {round(round($value / $grid) * $grid * $units)}
    }] x0 y0 x1 y1
    odb::dbBox_create $channel_region $x0 $y0 $x1 $y1
}
odb::dbGroup_create $channel_region channels
puts "floorplan: [llength $channel_boxes] channel boxes for repeaters"

# Pins
# The router counts the notch as a wide obstruction, so the sample pins stop
# short of its edge by M7's spacing to wide metal (0.072 um).
foreach name $sample_ports x $sample_x {
    place_pin -pin_name $name -layer M7 -location [list $x [expr {$notch_y - 0.035 - 0.08}]]
}

set llr_ports [lsort -dictionary [lmap port [get_ports llr_*] {get_full_name $port}]]
set llr_centre [expr {($output_left + $output_right) / 2}]
set llr_x [strap_free_tracks [llength $llr_ports] [expr {$llr_centre - 0.6 * 0.256 * [llength $llr_ports]}]]
foreach name $llr_ports x $llr_x {
    place_pin -pin_name $name -layer M7 -location [list $x 0.035]
}

# The clock and the resets enter at the height of the channel between the
# left band's second and third rows, which leads straight to the inner
# corner where the clock tree's root stands. APB lies above, scan below.
# The M6 supply pairs reach the left edge, and the pin placer laid whole
# groups across them, so every left-edge pin gets its own slot here: every
# other M6 track, 0.3 um clear of both straps of a pair.
set m6_spans [strap_spans $m6_strap_offset [list 0 $m6_pair_step] $m6_strap_pitch $m6_strap_width $die_top]
lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer M6]] getGridPatternY 0] m6_origin -> m6_step

proc left_edge_slots {count start} {
    global m6_spans m6_origin m6_step units
    set slots {}
    set track [expr {int(ceil(($start * $units - $m6_origin) / double($m6_step)))}]
    set track [expr {$track + $track % 2}]
    while {[llength $slots] < $count} {
        set y [expr {$m6_origin + $track * $m6_step}]
        set free 1
        foreach span $m6_spans {
            if {$y + 16 > [lindex $span 0] && $y - 16 < [lindex $span 1]} {
                set free 0
                break
            }
        }
        if {$free} {
            lappend slots [expr {$y / double($units)}]
        }
        incr track 2
    }
    return $slots
}

proc place_left_pins {names start} {
    set slots [left_edge_slots [llength $names] $start]
    foreach name $names y $slots {
        place_pin -pin_name $name -layer M6 -location [list 0 $y] -force_to_die_boundary
    }
    return [lindex $slots end]
}

set clock_y [lindex [left_edge_slots 1 [expr {$spine_bottom + 0.5 * ($pitch_y - $tile_height)}]] 0]
place_pin -pin_name clk -layer M6 -location [list 0 $clock_y] -force_to_die_boundary
proc port_names {patterns} {
    lsort -dictionary [lmap port [get_ports $patterns] {get_full_name $port}]
}
place_left_pins {rst_n apb_pclk apb_presetn} [expr {$clock_y + 1}]
place_left_pins [concat {apb_psel apb_penable apb_pwrite} [port_names {apb_paddr* apb_pwdata* apb_prdata*}] \
    {apb_pready apb_pslverr}] [expr {$clock_y + 5}]
place_left_pins [port_names scan_*] [expr {$clock_y - 25}]
set unplaced [lmap bterm [$block getBTerms] {
    expr {[$bterm getSigType] in {POWER GROUND} || [$bterm getFirstPinPlacementStatus] ne "NONE" ? [continue] : [$bterm getName]}
}]
if {[llength $unplaced] > 0} {
    error "floorplan: pins without a place: $unplaced"
}

# Taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $tile_halo -halo_width_y $tile_halo

source [file join [file dirname [info script]] pdn.tcl]

save_stage 2_floorplan
