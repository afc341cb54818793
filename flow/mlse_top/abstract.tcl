# mlse_top abstract for chip integration, from the final layout

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef $::env(ABSTRACT_BLOCK_LEFS) {
    read_lef $lef
}
read_def $::env(ABSTRACT_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$tech getDbUnitsPerMicron]

proc microns {value} {
    format %.3f [expr {double($value) / $::units}]
}

proc rect_list {box} {
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc rect_text {box} {
    join [lmap value [rect_list $box] {microns $value}]
}

proc is_empty {shapes} {
    expr {[llength [odb::getPolygons $shapes]] == 0}
}

# Outline
# The die polygon is cut into horizontal slabs, one rectangle for each pair
# of vertical edges that a slab crosses.
set outline_points {}
set points [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$points size]} {incr index} {
    set point [$points get $index]
    lappend outline_points [list [$point getX] [$point getY]]
}
if {[lindex $outline_points 0] eq [lindex $outline_points end]} {
    set outline_points [lrange $outline_points 0 end-1]
}
set vertical_edges {}
foreach from $outline_points to [concat [lrange $outline_points 1 end] [lrange $outline_points 0 0]] {
    lassign $from x0 y0
    lassign $to x1 y1
    if {$x0 == $x1} {
        lappend vertical_edges [list $x0 [expr {min($y0, $y1)}] [expr {max($y0, $y1)}]]
    }
}
set outline [odb::newSetFromRect 0 0 0 0]
set levels [lsort -integer -unique [lmap point $outline_points {lindex $point 1}]]
foreach bottom [lrange $levels 0 end-1] top [lrange $levels 1 end] {
    set crossings [lsort -integer [lmap edge $vertical_edges {
        lassign $edge x low high
        if {$low > $bottom || $high < $top} continue
        set x
    }]]
    foreach {left right} $crossings {
        set outline [odb::orSet $outline [odb::newSetFromRect $left $bottom $right $top]]
    }
}
set die [$block getDieArea]
if {[llength $outline_points] < 4 || [$die xMin] != 0 || [$die yMin] != 0} {
    error "abstract: die polygon $outline_points does not start at the origin"
}

# Signal pins and their openings
# Each pin keeps an opening in its own layer's obstruction: the pin stretched
# out to the outline and widened along it by the spacing that a wide shape
# needs on that layer, so that a chip wire can come in from outside on the
# pin's track. The pins on the notch's edge stand 0.080 um inside it, so their
# openings bridge that gap. A pin more than two tracks inside is taken for a
# fault.
set pins {}
set windows {}
set pin_layers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            set name [$layer getName]
            lappend shapes [list $name [rect_text $box]]

            set depth [expr {max([$box getDX], [$box getDY])}]
            set clearance [expr {[$layer hasV55SpacingRules]
                ? [$layer findV55Spacing [$die dx] $depth] : [$layer getSpacing]}]
            set x0 [$box xMin]
            set y0 [$box yMin]
            set x1 [$box xMax]
            set y1 [$box yMax]
            set nearest {}
            foreach from $outline_points to [concat [lrange $outline_points 1 end] [lrange $outline_points 0 0]] {
                lassign $from ex0 ey0
                lassign $to ex1 ey1
                if {$ey0 == $ey1 && $x0 >= min($ex0, $ex1) && $x1 <= max($ex0, $ex1)} {
                    set gap [expr {min(abs($y0 - $ey0), abs($y1 - $ey0))}]
                    lappend nearest [list $gap [list [expr {$x0 - $clearance}] [expr {min($y0, $ey0)}] \
                        [expr {$x1 + $clearance}] [expr {max($y1, $ey0)}]]]
                } elseif {$ex0 == $ex1 && $y0 >= min($ey0, $ey1) && $y1 <= max($ey0, $ey1)} {
                    set gap [expr {min(abs($x0 - $ex0), abs($x1 - $ex0))}]
                    lappend nearest [list $gap [list [expr {min($x0, $ex0)}] [expr {$y0 - $clearance}] \
                        [expr {max($x1, $ex0)}] [expr {$y1 + $clearance}]]]
                }
            }
            lassign [lindex [lsort -integer -index 0 $nearest] 0] gap window
            if {$gap eq "" || $gap > 2 * [$layer getPitch]} {
                error "abstract: pin [$bterm getName] does not lie at the outline"
            }
            lappend windows [list [[$bterm getNet] getName] $name {*}$window]
            dict set pin_layers $name 1
        }
    }
    if {[llength $shapes] == 0} {
        error "abstract: pin [$bterm getName] has no shape"
    }
    set use [expr {[$bterm getSigType] in {CLOCK ANALOG} ? [$bterm getSigType] : "SIGNAL"}]
    lappend pins [list [$bterm getName] [$bterm getIoType] $use $shapes]
}
set pins [lsort -dictionary -index 0 $pins]

# Layers in use
# Each layer collects its users: cells (the cells' and tile's own shapes),
# signal (routing and signal pins) and supply (the grid's straps, vias and
# edge pins). Every used layer is obstructed. A routing layer used by the
# supply alone carries the supply pins, and its obstruction leaves them out.
# On the signal pins' layers, every shape that reaches into an opening is
# kept as well.
set users {}
set intruders {}
set edges [lmap from $outline_points to [concat [lrange $outline_points 1 end] [lrange $outline_points 0 0]] {
    concat $from $to
}]
set reach [expr {max(0, [lindex [lsort -integer [lmap window $windows {
    lassign $window owner name x0 y0 x1 y1
    expr {min($x1 - $x0, $y1 - $y0)}
}]] end])}]

proc near_outline {x0 y0 x1 y1} {
    foreach edge $::edges {
        lassign $edge ex0 ey0 ex1 ey1
        if {$ey0 == $ey1 && $y0 < $ey0 + $::reach && $y1 > $ey0 - $::reach} {
            return 1
        }
        if {$ex0 == $ex1 && $x0 < $ex0 + $::reach && $x1 > $ex0 - $::reach} {
            return 1
        }
    }
    return 0
}

proc add_shape {layer user net x0 y0 x1 y1} {
    if {$layer eq "NULL"} return
    set name [$layer getName]
    dict set ::users $name $user 1
    if {![dict exists $::pin_layers $name] || ![near_outline $x0 $y0 $x1 $y1]} return
    foreach window $::windows {
        lassign $window owner window_layer wx0 wy0 wx1 wy1
        if {$window_layer eq $name && $owner ne $net && $x0 < $wx1 && $x1 > $wx0 && $y0 < $wy1 && $y1 > $wy0} {
            lappend ::intruders [list $name $x0 $y0 $x1 $y1]
            return
        }
    }
}

proc add_via {via user net x y} {
    foreach box [$via getBoxes] {
        add_shape [$box getTechLayer] $user $net [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
    }
}

set masters {}
foreach inst [$block getInsts] {
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
foreach master [dict values $masters] {
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            lappend boxes {*}[$mpin getGeometry]
        }
    }
    foreach box $boxes {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [dict exists $pin_layers [$layer getName]]} {
            error "abstract: [$master getName] has shapes on [$layer getName], a layer of the block's pins"
        }
        add_shape $layer cells "" 0 0 0 0
    }
}

set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
    set name [$net getName]
    set user [expr {[$net getSigType] in {POWER GROUND} ? "supply" : "signal"}]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                add_via $via $user $name {*}[$box getViaXY]
            } else {
                add_shape [$box getTechLayer] $user $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
        while {[$path_iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
                add_via $via signal $name {*}[$shape getViaXY]
            } else {
                add_shape [$shape getTechLayer] signal $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    set user [expr {[$bterm getSigType] in {POWER GROUND} ? "supply" : "signal"}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            add_shape [$box getTechLayer] $user [[$bterm getNet] getName] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
    }
}
foreach fill [$block getFills] {
    add_shape [$fill getTechLayer] cells "" 0 0 0 0
}

# The database's Tcl interface gives a wire's segments and vias but not its
# rectangle patches, so those are read from the DEF's routing statements.
set channel [open $::env(ABSTRACT_DEF)]
set section ""
while {[gets $channel line] >= 0} {
    if {[regexp {^(NETS|END NETS)\M} $line -> section]} continue
    if {$section ne "NETS"} continue
    if {[regexp {^\s*- (\S+)} $line -> net_name]} {
        set net_name [string map {\\ ""} $net_name]
    }
    if {[string first RECT $line] < 0} continue
    if {![regexp {^\s*(?:\+ (?:ROUTED|FIXED|COVER|NOSHIELD)|NEW) (\S+)(?: TAPER| TAPERRULE \S+)?(?: STYLE \d+)?\
                  \( (-?\d+) (-?\d+)(?: -?\d+)? \) (?:MASK \d+ )?RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)\s*;?\s*$} \
             $line -> name x y dx0 dy0 dx1 dy1]} {
        error "abstract: routing patch not read: [string trim $line]"
    }
    add_shape [$tech findLayer $name] signal $net_name [expr {$x + $dx0}] [expr {$y + $dy0}] \
        [expr {$x + $dx1}] [expr {$y + $dy1}]
}
close $channel

set obstructed {}
set supply_layers {}
foreach layer [$tech getLayers] {
    set name [$layer getName]
    if {![dict exists $users $name]} continue
    lappend obstructed $name
    if {[dict keys [dict get $users $name]] eq "supply" && [$layer getType] eq "ROUTING"} {
        lappend supply_layers $name
    }
}
if {[llength $supply_layers] == 0} {
    error "abstract: no layer holds the supply straps alone"
}

# Openings less whatever of another net reaches into them, which stays
# obstructed in its exact shape
set openings {}
foreach window $windows {
    lassign $window owner name x0 y0 x1 y1
    if {![dict exists $openings $name]} {
        dict set openings $name [odb::newSetFromRect 0 0 0 0]
    }
    dict set openings $name [odb::orSet [dict get $openings $name] [odb::newSetFromRect $x0 $y0 $x1 $y1]]
}
foreach intruder $intruders {
    lassign $intruder name x0 y0 x1 y1
    dict set openings $name [odb::subtractSet [dict get $openings $name] [odb::newSetFromRect $x0 $y0 $x1 $y1]]
}

# Supply pins
# Every strap of a supply layer is a pin shape, so that the chip's bumps can
# land on the M9 straps anywhere and its own straps can meet ours at the
# outline. The rest of the L is obstructed on that layer.
set supplies {}
set straps {}
foreach net [$block getNets] {
    set use [$net getSigType]
    if {$use ni {POWER GROUND}} continue
    set shapes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set name [[$box getTechLayer] getName]
            if {$name in $supply_layers} {
                lappend shapes [list $name [rect_text $box]]
                dict lappend straps $name [list [$net getName] {*}[rect_list $box]]
            }
        }
    }
    lappend supplies [list [$net getName] $use $shapes]
}

# Strap form
# The gaps are only closed as intended if every strap runs straight across
# the L in its layer's direction, from an outline edge to the edge that it
# faces or to within one of its net's strap pitches of it. The writer stops
# on any other form rather than guess where the chip may connect.
set strap_cover {}
foreach name $supply_layers {
    if {![dict exists $straps $name]} {
        error "abstract: $name is a supply layer without straps"
    }
    set horizontal [expr {[[$tech findLayer $name] getDirection] eq "HORIZONTAL"}]
    set positions {}
    foreach strap [dict get $straps $name] {
        lassign $strap net x0 y0 x1 y1
        dict lappend positions $net [expr {$horizontal ? $y0 : $x0}]
    }
    set steps {}
    dict for {net places} $positions {
        set places [lsort -integer -unique $places]
        foreach low [lrange $places 0 end-1] high [lrange $places 1 end] {
            lappend steps [expr {$high - $low}]
        }
    }
    if {[llength $steps] == 0} {
        error "abstract: the straps on $name do not repeat"
    }
    set pitch [tcl::mathfunc::min {*}$steps]

    set cover [odb::newSetFromRect 0 0 0 0]
    foreach strap [dict get $straps $name] {
        lassign $strap net x0 y0 x1 y1
        if {$horizontal} {
            lassign [list $x0 $x1 [expr {$y0 + $y1}] [expr {$y1 - $y0}]] low high middle width
        } else {
            lassign [list $y0 $y1 [expr {$x0 + $x1}] [expr {$x1 - $x0}]] low high middle width
        }
        set crossings [lsort -integer [lmap edge $edges {
            lassign $edge ex0 ey0 ex1 ey1
            if {$horizontal && $ex0 == $ex1 && $middle > 2 * min($ey0, $ey1) && $middle < 2 * max($ey0, $ey1)} {
                set ex0
            } elseif {!$horizontal && $ey0 == $ey1 && $middle > 2 * min($ex0, $ex1) && $middle < 2 * max($ex0, $ex1)} {
                set ey0
            } else {
                continue
            }
        }]]
        set span {}
        foreach {start end} $crossings {
            if {$start <= $low && $high <= $end} {
                set span [list $start $end]
            }
        }
        set box [odb::newSetFromRect $x0 $y0 $x1 $y1]
        lassign $span start end
        if {$span eq "" || $high - $low <= $width || ($low != $start && $high != $end)
            || $low - $start >= $pitch || $end - $high >= $pitch
            || ![is_empty [odb::subtractSet $box $outline]]} {
            error "abstract: $net strap [microns $x0] [microns $y0] [microns $x1] [microns $y1] on $name does not\
                run across the L from an outline edge"
        }
        set cover [odb::orSet $cover $box]
    }
    dict set strap_cover $name $cover
}

# LEF
set lef [open $::env(ABSTRACT_LEF) w]
puts $lef "# mlse_top abstract, generated by flow/mlse_top/abstract.tcl from [file tail $::env(ABSTRACT_DEF)]"
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "UNITS\n  DATABASE MICRONS $units ;\nEND UNITS\n"
puts $lef "MACRO mlse_top"
puts $lef "  CLASS BLOCK ;"
puts $lef "  FOREIGN mlse_top 0 0 ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  SIZE [microns [$die xMax]] BY [microns [$die yMax]] ;"
puts $lef "  SYMMETRY X Y ;"

proc write_pin {channel name direction use shapes} {
    puts $channel "  PIN $name"
    puts $channel "    DIRECTION $direction ;"
    puts $channel "    USE $use ;"
    puts $channel "    PORT"
    set current ""
    foreach shape [lsort -dictionary $shapes] {
        lassign $shape layer rect
        if {$layer ne $current} {
            puts $channel "      LAYER $layer ;"
            set current $layer
        }
        puts $channel "        RECT $rect ;"
    }
    puts $channel "    END"
    puts $channel "  END $name"
}

foreach pin $pins {
    lassign $pin name direction use shapes
    write_pin $lef $name $direction $use $shapes
}
foreach supply $supplies {
    lassign $supply name use shapes
    write_pin $lef $name INOUT $use $shapes
}

puts $lef "  OBS"
set obstruction_count 0
foreach name $obstructed {
    set cover $outline
    if {[dict exists $openings $name]} {
        set cover [odb::subtractSet $cover [dict get $openings $name]]
    }
    if {[dict exists $strap_cover $name]} {
        set cover [odb::subtractSet $cover [dict get $strap_cover $name]]
    }
    puts $lef "    LAYER $name ;"
    foreach box [odb::getRectangles $cover] {
        puts $lef "      RECT [rect_text $box] ;"
        incr obstruction_count
    }
}
puts $lef "  END"
puts $lef "END mlse_top\n\nEND LIBRARY"
close $lef

puts "abstract: outline of [llength $outline_points] corners, [llength $pins] signal pins,\
    supply pins on $supply_layers\
    ([join [lmap supply $supplies {format "%s %d shapes" [lindex $supply 0] [llength [lindex $supply 2]]}] {, }]),\
    $obstruction_count obstructions on $obstructed, [llength $intruders] shapes of other nets kept out of the\
    pins' openings"
