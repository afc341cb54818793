# mlse_top abstract against the final layout, and one placement of it

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set abstract $::env(CHECK_LEF)
set work $::env(CHECK_OUT)
set failures 0

proc report {ok item text} {
    puts "CHECK [expr {$ok ? "PASS" : "FAIL"}] $item: $text"
    if {!$ok} {
        incr ::failures
    }
}

proc rect_list {box} {
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc microns {value} {
    format %.3f [expr {double($value) / $::units}]
}

proc shape_text {shape} {
    lassign $shape layer x0 y0 x1 y1
    format "%s (%s %s %s %s)" $layer [microns $x0] [microns $y0] [microns $x1] [microns $y1]
}

proc set_of {rects} {
    set result [odb::newSetFromRect 0 0 0 0]
    foreach rect $rects {
        set result [odb::orSet $result [odb::newSetFromRect {*}$rect]]
    }
    return $result
}

proc is_empty {shapes} {
    expr {[llength [odb::getPolygons $shapes]] == 0}
}

proc same_set {first second} {
    expr {[is_empty [odb::subtractSet $first $second]] && [is_empty [odb::subtractSet $second $first]]}
}

proc polygon_corners {shapes} {
    lmap polygon [odb::getPolygons $shapes] {
        lmap point [odb::getPoints $polygon] {list [microns [$point getX]] [microns [$point getY]]}
    }
}

# Differences of two sorted lists, the first few of each side
proc difference_text {expected found} {
    set missing [lmap item $expected {expr {$item in $found ? [continue] : $item}}]
    set extra [lmap item $found {expr {$item in $expected ? [continue] : $item}}]
    format "%d missing (%s), %d not in the layout (%s)" [llength $missing] [join [lrange $missing 0 2] {, }] \
        [llength $extra] [join [lrange $extra 0 2] {, }]
}

try {

# Abstract
# Read with the kit's technology alone. Every message of the reader is
# captured, and a warning fails the check, because a layer that the kit does
# not know is dropped with no more than a warning.
read_lef $tech_lef
if {![file exists $abstract]} {
    report 0 read "missing $abstract"
    exit 1
}
utl::redirectStringBegin
set read_error ""
catch {read_lef $abstract} read_error
set messages [utl::redirectStringEnd]
set complaints [regexp -all -inline -line {^.*(?:WARNING|ERROR|Error).*$} "$messages\n$read_error"]
set master [[ord::get_db] findMaster mlse_top]
if {[llength $complaints] > 0 || $master eq "NULL"} {
    report 0 read "[llength $complaints] warnings or errors, the first: [lindex $complaints 0]"
    exit 1
}
report 1 read "[file tail $abstract] reads with the kit's technology LEF, no warning or error"

set units [[ord::get_db_tech] getDbUnitsPerMicron]
set origin [$master getOrigin]
report [expr {[$master getType] eq "BLOCK" && [lindex $origin 0] == 0 && [lindex $origin 1] == 0
              && [$master getSymmetryX] && [$master getSymmetryY] && ![$master getSymmetryR90]}] macro \
    "class [$master getType], origin $origin, symmetry X [$master getSymmetryX] Y [$master getSymmetryY]\
     R90 [$master getSymmetryR90]"

# Placement
# One instance at R0 on a 2.88 um grid, where every layer's tracks of the kit
# meet the block's own, with a net on each signal pin. OpenROAD's pin access
# must find a way in to every pin: it stops with an error on a pin without
# one, and its counts are read from its report.
set grid 2880
set die_side [expr {(max([$master getWidth], [$master getHeight]) / $grid + 4) * $grid}]
set location [list [expr {2 * $grid}] [expr {2 * $grid}]]
set signal_terms [lsort -dictionary [lmap mterm [$master getMTerms] {
    expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : [$mterm getName]}
}]]
set usage_def [file join $work lef_usage.def]
set channel [open $usage_def w]
puts $channel "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN lef_usage ;"
puts $channel "UNITS DISTANCE MICRONS $units ;\nDIEAREA ( 0 0 ) ( $die_side $die_side ) ;"
puts $channel "COMPONENTS 1 ;\n    - u_mlse_top mlse_top + FIXED ( [join $location] ) N ;\nEND COMPONENTS"
puts $channel "NETS [llength $signal_terms] ;"
set index 0
foreach name $signal_terms {
    puts $channel "    - net_[incr index] ( u_mlse_top $name ) ;"
}
puts $channel "END NETS\nEND DESIGN"
close $channel

utl::redirectStringBegin
set usage_error ""
set usage_failed [catch {
    read_def $usage_def
    source $platform_dir/openRoad/make_tracks.tcl
    pin_access
} usage_error]
set messages [utl::redirectStringEnd]
set complaints [regexp -all -inline -line {^.*(?:WARNING|ERROR).*$} $messages]
set inst [[ord::get_db_block] findInst u_mlse_top]
set counts {}
foreach {match name count} [regexp -all -inline -line {^#(macro\w+)\s*=\s*(\d+)} $messages] {
    dict set counts $name $count
}
if {$usage_failed || $inst eq "NULL" || [llength $complaints] > 0 || ![dict exists $counts macroNoAp]
    || [dict get $counts macroNoAp] > 0 || [dict get $counts macroGenAp] < [llength $signal_terms]} {
    report 0 placement "[string trim $usage_error] [lindex $complaints 0] pin access counts {$counts}"
} else {
    report 1 placement "one instance at ([microns [lindex $location 0]], [microns [lindex $location 1]]) R0\
        covers [lmap value [rect_list [$inst getBBox]] {microns $value}]; pin access found\
        [dict get $counts macroGenAp] access points for [llength $signal_terms] signal pins, none without"
}

# Final layout, in a database of its own
set layout [odb::dbDatabase_create]
odb::read_lef $layout $tech_lef
foreach flavour {L SL R} {
    odb::read_lef $layout $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef $::env(CHECK_BLOCK_LEFS) {
    odb::read_lef $layout $lef
}
if {![file exists $::env(CHECK_DEF)]} {
    report 0 layout "missing $::env(CHECK_DEF)"
    exit 1
}
odb::read_def [$layout getTech] $::env(CHECK_DEF)
if {[$layout getChip] eq "NULL"} {
    report 0 layout "[file tail $::env(CHECK_DEF)] holds no design"
    exit 1
}
set block [[$layout getChip] getBlock]
set tech [$layout getTech]
if {[$block getName] ne "mlse_top" || [$block getDbUnitsPerMicron] != $units} {
    report 0 layout "[file tail $::env(CHECK_DEF)] holds [$block getName] at [$block getDbUnitsPerMicron] units a micron"
    exit 1
}

# Size and outline
set die [$block getDieArea]
report [expr {[$die xMin] == 0 && [$die yMin] == 0
              && [$master getWidth] == [$die xMax] && [$master getHeight] == [$die yMax]}] size \
    "SIZE [microns [$master getWidth]] BY [microns [$master getHeight]], the die's bounding box\
     [lmap value [rect_list $die] {microns $value}]"

set outline_points {}
set points [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$points size]} {incr index} {
    lappend outline_points [list [[$points get $index] getX] [[$points get $index] getY]]
}
if {[lindex $outline_points 0] eq [lindex $outline_points end]} {
    set outline_points [lrange $outline_points 0 end-1]
}
set edges [lmap from $outline_points to [concat [lrange $outline_points 1 end] [lrange $outline_points 0 0]] {
    concat $from $to
}]

# The outline as a set: the bounding box less what lies outside the polygon,
# found by testing the centre of each cell of the grid of its corners
set xs [lsort -integer -unique [lmap point $outline_points {lindex $point 0}]]
set ys [lsort -integer -unique [lmap point $outline_points {lindex $point 1}]]
set cells {}
foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
    foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
        set x [expr {($x0 + $x1) / 2.0}]
        set y [expr {($y0 + $y1) / 2.0}]
        set crossings 0
        foreach edge $edges {
            lassign $edge ex0 ey0 ex1 ey1
            if {$ex0 == $ex1 && $ex0 > $x && $y > min($ey0, $ey1) && $y < max($ey0, $ey1)} {
                incr crossings
            }
        }
        if {$crossings % 2 == 1} {
            lappend cells [list $x0 $y0 $x1 $y1]
        }
    }
}
set outline [set_of $cells]
set notch [odb::subtractSet [odb::newSetFromRect {*}[rect_list $die]] $outline]

# Openings
# A signal pin's opening may reach no farther than the pin stretched to the
# nearest outline edge and widened along that edge by the spacing that a wide
# shape needs on its layer. The stretch alone, its bridge, must be open.
set openings {}
set bridges {}
set pin_layers {}
set pins_off_outline {}
set pin_windows {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            lassign [rect_list $box] x0 y0 x1 y1
            set depth [expr {max($x1 - $x0, $y1 - $y0)}]
            set clearance [expr {[$layer hasV55SpacingRules]
                ? [$layer findV55Spacing [$die dx] $depth] : [$layer getSpacing]}]
            set best {}
            foreach edge $edges {
                lassign $edge ex0 ey0 ex1 ey1
                if {$ey0 == $ey1 && $x0 >= min($ex0, $ex1) && $x1 <= max($ex0, $ex1)} {
                    set gap [expr {min(abs($y0 - $ey0), abs($y1 - $ey0))}]
                    set bridge [list $x0 [expr {min($y0, $ey0)}] $x1 [expr {max($y1, $ey0)}]]
                    set window [list [expr {$x0 - $clearance}] [expr {min($y0, $ey0)}] \
                        [expr {$x1 + $clearance}] [expr {max($y1, $ey0)}]]
                } elseif {$ex0 == $ex1 && $y0 >= min($ey0, $ey1) && $y1 <= max($ey0, $ey1)} {
                    set gap [expr {min(abs($x0 - $ex0), abs($x1 - $ex0))}]
                    set bridge [list [expr {min($x0, $ex0)}] $y0 [expr {max($x1, $ex0)}] $y1]
                    set window [list [expr {min($x0, $ex0)}] [expr {$y0 - $clearance}] \
                        [expr {max($x1, $ex0)}] [expr {$y1 + $clearance}]]
                } else {
                    continue
                }
                if {$best eq "" || $gap < [lindex $best 0]} {
                    set best [list $gap $window $bridge]
                }
            }
            set name [$layer getName]
            if {$best eq ""} {
                lappend pins_off_outline [$bterm getName]
                continue
            }
            dict lappend openings $name [lindex $best 1]
            dict lappend bridges $name [lindex $best 2]
            lappend pin_windows [list [[$bterm getNet] getName] $name {*}[lindex $best 1]]
            dict set pin_layers $name 1
        }
    }
}
dict for {name windows} $openings {
    dict set openings $name [set_of $windows]
}

# Obstructions of the abstract by layer
set obstructions {}
foreach box [$master getObstructions] {
    dict lappend obstructions [[$box getTechLayer] getName] [rect_list $box]
}
set layer_order [lmap layer [$tech getLayers] {$layer getName}]
set obstructed [lmap name $layer_order {expr {[dict exists $obstructions $name] ? $name : [continue]}}]

# Supply pin shapes of the abstract by layer
set supply_pins {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            dict lappend supply_pins [[$box getTechLayer] getName] [rect_list $box]
        }
    }
}

# A layer may be open only within its signal pins' openings and on its
# supply pins. The bridges and the supply pins must be open in full.
set outline_faults [lmap pin $pins_off_outline {format "pin %s lies along no outline edge" $pin}]
set full_layers {}
set corners_read ""
set open {}
foreach name $obstructed {
    set cover [set_of [dict get $obstructions $name]]
    if {![is_empty [odb::subtractSet $cover $outline]]} {
        lappend outline_faults "$name covers the notch or lies outside the outline"
        continue
    }
    if {![dict exists $openings $name] && ![dict exists $supply_pins $name]} {
        if {[same_set $cover $outline]} {
            lappend full_layers $name
            set corners_read [polygon_corners $cover]
        } else {
            lappend outline_faults "$name leaves [llength [odb::getPolygons [odb::subtractSet $outline $cover]]]\
                pieces of the outline open but holds no pin"
        }
        continue
    }
    set allowed [odb::newSetFromRect 0 0 0 0]
    set needed [odb::newSetFromRect 0 0 0 0]
    if {[dict exists $openings $name]} {
        set allowed [dict get $openings $name]
        set needed [set_of [dict get $bridges $name]]
    }
    if {[dict exists $supply_pins $name]} {
        set straps [set_of [dict get $supply_pins $name]]
        set allowed [odb::orSet $allowed $straps]
        set needed [odb::orSet $needed $straps]
    }
    dict set open $name [odb::subtractSet $outline $cover]
    set beyond [odb::subtractSet [dict get $open $name] $allowed]
    set blocked [odb::andSet $cover $needed]
    if {![is_empty $beyond]} {
        lappend outline_faults "$name is open beyond its pins and their openings at\
            [lindex [polygon_corners $beyond] 0]"
    }
    if {![is_empty $blocked]} {
        lappend outline_faults "$name obstructs a pin or its way to the outline at\
            [lindex [polygon_corners $blocked] 0]"
    }
}
if {[llength $full_layers] == 0} {
    lappend outline_faults "no layer is obstructed over the whole outline"
}
foreach name [lsort -unique [concat [dict keys $openings] [dict keys $supply_pins]]] {
    if {![dict exists $open $name]} {
        lappend outline_faults "$name holds pins but is not obstructed"
    }
}
set signal_open [lmap name [dict keys $open] {expr {[dict exists $openings $name] ? $name : [continue]}}]
set supply_open [lmap name [dict keys $open] {expr {[dict exists $supply_pins $name] ? $name : [continue]}}]
if {[llength $outline_faults] > 0} {
    report 0 outline [join [lrange $outline_faults 0 3] {; }]
} else {
    report 1 outline "the obstruction of [join $full_layers {, }] reads back as one polygon\
        [join [lindex $corners_read 0]], equal to the die's [llength $outline_points] corners; the notch\
        [lmap polygon [polygon_corners $notch] {join $polygon}] is free on every layer;\
        [join $signal_open { and }] are obstructed over the outline but within the signal pins' openings,\
        and every signal pin is open to the outline; [join $supply_open { and }] are obstructed over the\
        outline except on the supply pins, which no obstruction overlaps"
}

# Layout shapes
# Layers in use by cells, signal routing and the supply, and every shape of
# a signal net or a strap on the pins' layers near the outline, to be held
# against the openings.
set users {}
proc add_user {layer user} {
    if {$layer ne "NULL"} {
        dict set ::users [$layer getName] $user 1
    }
}

set masters {}
foreach inst [$block getInsts] {
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
set master_shapes_on_pin_layers {}
foreach cell [dict values $masters] {
    set boxes [$cell getObstructions]
    foreach mterm [$cell getMTerms] {
        foreach mpin [$mterm getMPins] {
            lappend boxes {*}[$mpin getGeometry]
        }
    }
    foreach box $boxes {
        add_user [$box getTechLayer] cells
        if {[$box getTechLayer] ne "NULL" && [dict exists $pin_layers [[$box getTechLayer] getName]]} {
            lappend master_shapes_on_pin_layers [$cell getName]
        }
    }
}

set reach 1000
proc near_outline {x0 y0 x1 y1} {
    foreach edge $::edges {
        lassign $edge ex0 ey0 ex1 ey1
        if {$ey0 == $ey1 && $y0 <= $ey0 + $::reach && $y1 >= $ey0 - $::reach
            && $x1 >= min($ex0, $ex1) && $x0 <= max($ex0, $ex1)} {
            return 1
        }
        if {$ex0 == $ex1 && $x0 <= $ex0 + $::reach && $x1 >= $ex0 - $::reach
            && $y1 >= min($ey0, $ey1) && $y0 <= max($ey0, $ey1)} {
            return 1
        }
    }
    return 0
}

set near_shapes {}
proc keep_shape {net layer x0 y0 x1 y1} {
    if {$layer eq "NULL" || ![dict exists $::pin_layers [$layer getName]]} {
        return 0
    }
    if {![near_outline $x0 $y0 $x1 $y1]} {
        return 0
    }
    lappend ::near_shapes [list $net [$layer getName] $x0 $y0 $x1 $y1]
    return 1
}

proc via_boxes {via net x y user} {
    foreach box [$via getBoxes] {
        add_user [$box getTechLayer] $user
        keep_shape $net [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
    }
}

set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set supply_shapes {}
foreach net [$block getNets] {
    set name [$net getName]
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    set user [expr {$supply ? "supply" : "signal"}]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                via_boxes $via $name {*}[$box getViaXY] $user
                continue
            }
            add_user [$box getTechLayer] $user
            keep_shape $name [$box getTechLayer] {*}[rect_list $box]
            if {$supply} {
                dict lappend supply_shapes $name [concat [[$box getTechLayer] getName] [rect_list $box]]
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
                via_boxes $via $name {*}[$shape getViaXY] signal
            } else {
                add_user [$shape getTechLayer] signal
                keep_shape $name [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
            }
        }
    }
}

# The database's Tcl interface gives a wire's segments and vias but not its
# rectangle patches, so those are read from the DEF's routing statements.
# A patch in any other form than "layer [TAPER] ( x y ) RECT ( dx0 dy0 dx1
# dy1 )" fails the check.
set unparsed {}
set patches 0
set near_patches 0
set channel [open $::env(CHECK_DEF)]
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
        lappend unparsed [string trim $line]
        continue
    }
    incr patches
    set layer [$tech findLayer $name]
    add_user $layer signal
    incr near_patches [keep_shape $net_name $layer [expr {$x + $dx0}] [expr {$y + $dy0}] \
        [expr {$x + $dx1}] [expr {$y + $dy1}]]
}
close $channel

set signal_pin_shapes {}
foreach bterm [$block getBTerms] {
    set user [expr {[$bterm getSigType] in {POWER GROUND} ? "supply" : "signal"}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            add_user [$box getTechLayer] $user
            keep_shape [[$bterm getNet] getName] [$box getTechLayer] {*}[rect_list $box]
            if {$user eq "signal"} {
                dict lappend signal_pin_shapes [[$bterm getNet] getName] [concat [[$box getTechLayer] getName] [rect_list $box]]
            }
        }
    }
}
foreach fill [$block getFills] {
    add_user [$fill getTechLayer] cells
}

# Nothing of another net may lie where the abstract is open. The pin's own
# net may, since its via pads are wider than the pin.
set intruders {}
foreach shape $near_shapes {
    lassign $shape net name x0 y0 x1 y1
    if {![dict exists $open $name]} continue
    set inside [odb::andSet [odb::newSetFromRect $x0 $y0 $x1 $y1] [dict get $open $name]]
    if {[is_empty $inside]} continue
    set own [lmap window $pin_windows {
        expr {[lindex $window 0] eq $net && [lindex $window 1] eq $name ? [lrange $window 2 end] : [continue]}
    }]
    if {![is_empty [odb::subtractSet $inside [set_of $own]]]} {
        lappend intruders "$net [shape_text [list $name $x0 $y0 $x1 $y1]]"
    }
}
if {[llength $unparsed] > 0 || $patches == 0} {
    report 0 openings "[llength $unparsed] routing patches not read, the first: [lindex $unparsed 0]"
} elseif {[llength $master_shapes_on_pin_layers] > 0} {
    report 0 openings "cells with shapes on the pins' layers are not held against the openings:\
        [lrange [lsort -unique $master_shapes_on_pin_layers] 0 2]"
} elseif {[llength $intruders] > 0} {
    report 0 openings "[llength $intruders] shapes of other nets lie in a pin's opening, the first\
        [join [lrange $intruders 0 2] {; }]"
} else {
    report 1 openings "[llength $near_shapes] layout shapes within [microns $reach] um of the outline on\
        [join [dict keys $pin_layers] { and }] (of them patches read from the DEF: $near_patches)\
        held against the open parts, none of another net inside one"
}

# Layers
set supply_layers [lmap name $layer_order {
    expr {[dict exists $users $name] && [dict keys [dict get $users $name]] eq "supply"
          && [[$tech findLayer $name] getType] eq "ROUTING" ? $name : [continue]}
}]
set used [lmap name $layer_order {expr {[dict exists $users $name] ? $name : [continue]}}]
set abstract_supply_layers [lmap name $layer_order {expr {[dict exists $supply_pins $name] ? $name : [continue]}}]
report [expr {$obstructed eq $used && $abstract_supply_layers eq $supply_layers}] layers \
    "the layout uses [join $used { }]; obstructed [join $obstructed { }]; supply pins on\
     [join $abstract_supply_layers { }] (layout: the supply's own [join $supply_layers { }])"

# Signal pins
proc master_shapes {mterm} {
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend shapes [concat [[$box getTechLayer] getName] [rect_list $box]]
        }
    }
    lsort $shapes
}

set expected {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set use [expr {[$bterm getSigType] in {CLOCK ANALOG} ? [$bterm getSigType] : "SIGNAL"}]
    set shapes [lsort [dict get $signal_pin_shapes [[$bterm getNet] getName]]]
    lappend expected [list [$bterm getName] [$bterm getIoType] $use [lmap shape $shapes {shape_text $shape}]]
}
set found {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    lappend found [list [$mterm getName] [$mterm getIoType] [$mterm getSigType] \
        [lmap shape [master_shapes $mterm] {shape_text $shape}]]
}
set expected [lsort -dictionary -index 0 $expected]
set found [lsort -dictionary -index 0 $found]
set pin_layer_count [dict size $pin_layers]
if {$expected eq $found} {
    set counts {}
    foreach pin $found {
        foreach shape [lindex $pin 3] {
            dict incr counts [lindex $shape 0]
        }
    }
    report 1 pins "[llength $found] signal pins equal the layout's in name, direction, use, layer and shape\
        ([join [lmap {layer count} $counts {format "%d on %s" $count $layer}] {, }])"
} else {
    report 0 pins "[difference_text [lmap pin $expected {join $pin}] [lmap pin $found {join $pin}]]"
}

# Supply pins
# The abstract's supply pins are every strap of the supply's own layers. The
# layout's edge pins on those layers must lie on them, and its edge pins on
# lower layers are left under the obstruction.
set supply_faults {}
set supply_counts {}
foreach net [$block getNets] {
    set use [$net getSigType]
    if {$use ni {POWER GROUND}} continue
    set name [$net getName]
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
        lappend supply_faults "no pin $name"
        continue
    }
    if {[$mterm getSigType] ne $use} {
        lappend supply_faults "$name is USE [$mterm getSigType], not $use"
    }
    set straps [lsort [lmap shape [dict get $supply_shapes $name] {
        expr {[lindex $shape 0] in $supply_layers ? $shape : [continue]}
    }]]
    set pin_shapes [master_shapes $mterm]
    if {$straps ne $pin_shapes} {
        lappend supply_faults "$name [difference_text [lmap shape $straps {shape_text $shape}] \
            [lmap shape $pin_shapes {shape_text $shape}]]"
    }
    set bterm [$block findBTerm $name]
    set edge_pins 0
    set covered 0
    if {$bterm ne "NULL"} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [[$box getTechLayer] getName]
                set stub [odb::newSetFromRect {*}[rect_list $box]]
                if {$layer in $supply_layers} {
                    set own [set_of [lmap shape $pin_shapes {
                        expr {[lindex $shape 0] eq $layer ? [lrange $shape 1 end] : [continue]}
                    }]]
                    if {![is_empty [odb::subtractSet $stub $own]]} {
                        lappend supply_faults "$name edge pin [shape_text [concat $layer [rect_list $box]]] is off its straps"
                    }
                    incr edge_pins
                } elseif {[dict exists $obstructions $layer]
                          && [is_empty [odb::subtractSet $stub [set_of [dict get $obstructions $layer]]]]} {
                    incr covered
                } else {
                    lappend supply_faults "$name edge pin [shape_text [concat $layer [rect_list $box]]] is neither\
                        a pin nor obstructed"
                }
            }
        }
    }
    lappend supply_counts "$name [llength $pin_shapes] straps, $edge_pins edge pins on them, $covered obstructed"
}
if {[llength $supply_counts] == 0} {
    lappend supply_faults "the layout has no supply net"
}
if {[llength $supply_faults] > 0} {
    report 0 supply [join [lrange $supply_faults 0 3] {; }]
} else {
    report 1 supply "pins equal the layout's straps on [join $supply_layers { }]: [join $supply_counts {; }]"
}

} on error {message} {
    report 0 check "stopped with: $message"
}

exit [expr {$failures > 0}]
