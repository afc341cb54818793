# Cell make-up of the top's layouts, by where each cell came from

proc fail {text} {
    puts "FAIL cell_makeup: $text"
    exit 1
}

foreach name {CELL_DEFS CELL_NETLIST CELL_TILE_LEF FLOW_HOME} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set defs $::env(CELL_DEFS)
set cell_lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
set lefs [list $cell_lef_dir/asap7_tech_1x_201209.lef]
foreach flavour {L SL R} {
    lappend lefs $cell_lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
lappend lefs $::env(CELL_TILE_LEF)
foreach file [list {*}$lefs {*}$defs $::env(CELL_NETLIST)] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}

# Libraries
set db [odb::dbDatabase_create]
odb::read_lef $db [lindex $lefs 0]
set tech [$db getTech]
if {$tech eq "NULL"} {
    fail "reading [lindex $lefs 0]"
}
foreach lef [lrange $lefs 1 end] {
    if {[odb::read_lef $db $lef] eq "NULL"} {
        fail "reading $lef"
    }
}
set units [$tech getDbUnitsPerMicron]

# Synthesized instances
# Every instance line must name a known master, so that an unparsed line
# cannot pass for a netlist with fewer cells.
set synthesized [dict create]
set channel [open $::env(CELL_NETLIST)]
while {[gets $channel line] >= 0} {
    if {![regexp {^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(} $line -> master name]} continue
    if {$master eq "module"} continue
    if {[$db findMaster $master] eq "NULL"} {
        close $channel
        fail "unknown master $master for $name in $::env(CELL_NETLIST)"
    }
    dict set synthesized [string map {\\ {}} $name] $master
}
close $channel
if {[dict size $synthesized] == 0} {
    fail "no instances in $::env(CELL_NETLIST)"
}

# Classes in the order of the table
set classes {
    registers       "synthesized registers"
    logic           "synthesized logic"
    tiles           "tiles (mlse_tile)"
    input           "port buffers input*"
    output          "port buffers output*"
    tie             "tie cells <register>_N"
    lockup          "scan lock-up latches scan_lockup_*"
    trunk           "clock trunk clock_*"
    clkbuf          "clock tree clkbuf_*"
    clock_other     "other cells on clock nets"
    hold            "hold repair hold*"
    rebuffer        "setup repair rebuffer*"
    remap           "setup repair remap*"
    load_slew       "slew repair load_slew*"
    max_length      "wire repair max_length*"
    tile_pin        "tile pin repeaters tile_pin_repeater*"
    slew_split      "slew repeaters slew_repeater*"
    taps            "taps TAP_TAPCELL_ROW_*"
    endcaps         "endcaps PHY_EDGE_ROW_*"
    fill            "fill FILLER_* (FILLER*)"
    decap           "decap FILLER_* (DECAP*)"
}
set top_classes {registers logic input output tie lockup trunk clkbuf clock_other hold rebuffer remap load_slew max_length tile_pin
    slew_split}
set repair_classes {hold rebuffer remap load_slew max_length tile_pin slew_split}
set groups {
    smp             "to tile inputs smp_*"
    lvl             "to tile inputs lvl_*"
    cfg             "to tile inputs cfg_*"
    tile_in         "to other tile inputs (rst, scan)"
    llr             "from tile outputs llr_*"
    adp             "from tile outputs adp_*"
    scan_out        "from tile outputs scan_out"
    others          "others"
}

proc buffer_master {master} {
    regexp {^(BUF|INV|HB|CKINV)} [$master getName]
}

proc has_clock_pin {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

proc signal_iterms {inst direction} {
    lmap iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getIoType] ne $direction} continue
        set iterm
    }
}

proc on_clock_net {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

proc classify {inst} {
    global synthesized
    set name [string map {\\ {}} [$inst getName]]
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master isBlock]} {
        return tiles
    }
    if {[regexp {^TAP_TAPCELL_ROW_} $name] && [string match TAPCELL* $master_name]} {
        return taps
    }
    if {[regexp {^PHY_EDGE_ROW_} $name] && [string match TAPCELL* $master_name]} {
        return endcaps
    }
    if {[regexp {^FILLER_} $name]} {
        if {[string match FILLER* $master_name]} {
            return fill
        }
        if {[string match DECAP* $master_name]} {
            return decap
        }
        return ""
    }
    if {[dict exists $synthesized $name]} {
        return [expr {[has_clock_pin $master] ? "registers" : "logic"}]
    }
    if {[regexp {^scan_lockup_} $name] && [string match DLL* $master_name]} {
        return lockup
    }
    if {[regexp {^clock_} $name]} {
        return trunk
    }
    if {[regexp {^clkbuf_} $name]} {
        return clkbuf
    }
    if {[on_clock_net $inst]} {
        return clock_other
    }
    foreach prefix {input output hold rebuffer remap load_slew max_length} {
        if {[regexp "^${prefix}\\d+\$" $name]} {
            return $prefix
        }
    }
    if {[regexp {^tile_pin_repeater\d+$} $name]} {
        return tile_pin
    }
    if {[regexp {^slew_repeater\d+$} $name]} {
        return slew_split
    }

    # The tie cells split off a register's constant input carry the
    # register's name and a number.
    if {[regexp {^(.+)_\d+$} $name -> owner] && [dict exists $synthesized $owner]
        && [string match TIE* $master_name]} {
        return tie
    }
    return ""
}

# Net group of a channel repeater, with the tile pins that it serves
# Downstream through buffers and inverters to the tile inputs that the
# repeater feeds, and failing that, upstream to the tile output that feeds it.
proc tile_pin_group {pin} {
    switch -glob -- $pin {
        smp_* {return smp}
        lvl_* {return lvl}
        cfg_* {return cfg}
        llr_* {return llr}
        adp_* {return adp}
        scan_out* {return scan_out}
    }
    return tile_in
}

proc net_group {inst} {
    set found {}
    set pins {}
    set pending [list $inst]
    set seen [dict create $inst 1]
    while {[llength $pending] > 0} {
        set pending [lassign $pending current]
        foreach output [signal_iterms $current OUTPUT] {
            set net [$output getNet]
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] ne "INPUT"} continue
                set load [$iterm getInst]
                if {[[$load getMaster] isBlock]} {
                    lappend found [tile_pin_group [[$iterm getMTerm] getName]]
                    lappend pins [$load getName]/[[$iterm getMTerm] getName]
                } elseif {[buffer_master [$load getMaster]] && ![dict exists $seen $load]} {
                    dict set seen $load 1
                    lappend pending $load
                }
            }
        }
    }
    set found [lsort -unique $found]
    if {[llength $found] == 1} {
        return [list $found $pins]
    }
    if {[llength $found] > 1} {
        return [list mixed $pins]
    }

    set current $inst
    for {set step 0} {$step < 1000} {incr step} {
        set driver NULL
        foreach input [signal_iterms $current INPUT] {
            set net [$input getNet]
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] eq "OUTPUT"} {
                    set driver $iterm
                }
            }
        }
        if {$driver eq "NULL"} break
        set source [$driver getInst]
        if {[[$source getMaster] isBlock]} {
            set pin [[$driver getMTerm] getName]
            return [list [tile_pin_group $pin] [list [$source getName]/$pin]]
        }
        if {![buffer_master [$source getMaster]]} break
        set current $source
    }
    return [list others {}]
}

proc add {key value} {
    global tally
    if {[dict exists $tally $key]} {
        set value [expr {[dict get $tally $key] + $value}]
    }
    dict set tally $key $value
}

proc counted {key} {
    global tally
    expr {[dict exists $tally $key] ? [dict get $tally $key] : 0}
}

proc sum {values} {
    tcl::mathop::+ 0 {*}$values
}

proc declared_components {def} {
    set channel [open $def]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*COMPONENTS\s+(\d+)\s*;} $line -> count]} {
            close $channel
            return $count
        }
    }
    close $channel
    return -1
}

# Each layout
set stages {}
set tally [dict create]
foreach def $defs {
    set stage [file rootname [file tail $def]]
    lappend stages $stage
    set declared [declared_components $def]
    if {$declared < 0} {
        fail "no COMPONENTS section in $def"
    }
    if {[catch {odb::read_def $tech $def} chip] || $chip eq "NULL"} {
        fail "reading $def: $chip"
    }
    set block [$chip getBlock]
    set insts [$block getInsts]
    if {[llength $insts] != $declared} {
        fail "$def declares $declared components, [llength $insts] were read"
    }
    set placement_groups [lmap group [$block getGroups] {$group getName}]
    set channels [$block findGroup channels]
    if {$channels eq "NULL"} {
        fail "$def has no group channels"
    }
    set in_channels [dict create]
    foreach inst [$channels getInsts] {
        dict set in_channels $inst 1
    }

    set unclassed {}
    set present [dict create]
    set served [dict create]
    foreach inst $insts {
        set class [classify $inst]
        if {$class eq ""} {
            lappend unclassed "[$inst getName] ([[$inst getMaster] getName])"
            continue
        }
        set box [$inst getBBox]
        set area [expr {double([$box getDX]) * [$box getDY] / $units / $units}]
        add $stage,$class 1
        add area,$stage,$class $area
        if {$class in {registers logic tiles}} {
            dict set present [string map {\\ {}} [$inst getName]] 1
        }
        if {$class in $repair_classes} {
            set group [$inst getGroup]
            add $stage,placed,[expr {$group eq "NULL" ? "no group" : [$group getName]}],$class 1
        }
        if {$class eq "tiles"} {
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] eq "NULL" || [$iterm getSigType] ne "SIGNAL"} continue
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "clk"} continue
                add $stage,pins,[tile_pin_group $pin] 1
            }
        }
        if {$class in $repair_classes && [dict exists $in_channels $inst] && [buffer_master [$inst getMaster]]} {
            lassign [net_group $inst] group pins
            foreach pin $pins {
                dict set served $group,$pin 1
            }
            add $stage,channel,$group 1
            add $stage,channel,$group,$class 1
            add area,$stage,channel,$group $area
        }
    }
    if {[llength $unclassed] > 0} {
        fail "$def has [llength $unclassed] component(s) in no class: [join [lrange $unclassed 0 4] {, }]"
    }
    foreach key [dict keys $served] {
        add $stage,served,[lindex [split $key ,] 0] 1
    }
    add $stage,declared $declared
    add $stage,absent [expr {[dict size $synthesized] - [dict size $present]}]
    odb::dbChip_destroy $chip
}

# Tables
proc row {label values {area ""}} {
    set line [format "%-40s" $label]
    foreach value $values {
        append line [format " %9s" $value]
    }
    if {[string is double -strict $area]} {
        append line [format " %11.1f" $area]
    } elseif {$area ne ""} {
        append line [format " %11s" $area]
    }
    puts $line
}

set last [lindex $stages end]
puts "Cells by class, area in $last"
row class $stages "area um2"
foreach {class label} $classes {
    row $label [lmap stage $stages {counted $stage,$class}] [counted area,$last,$class]
}
row total [lmap stage $stages {sum [lmap {class label} $classes {counted $stage,$class}]}] \
    [sum [lmap {class label} $classes {counted area,$last,$class}]]
row "components declared in the DEF" [lmap stage $stages {counted $stage,declared}]
row "top's cells (no tiles, taps or fill)" [lmap stage $stages {sum [lmap class $top_classes {counted $stage,$class}]}] \
    [sum [lmap class $top_classes {counted area,$last,$class}]]
row "synthesized cells not in the layout" [lmap stage $stages {counted $stage,absent}]
puts "instances in [file tail $::env(CELL_NETLIST)]: [dict size $synthesized]"
puts ""

lappend groups mixed "to several tile input groups"
puts "Channel repeaters (repair buffers and inverters in group channels), area in $last"
row "net group" [list {*}$stages hold served pins] "area um2"
foreach {group label} $groups {
    set values [lmap stage $stages {counted $stage,channel,$group}]
    if {$group eq "mixed" && [sum $values] == 0} continue
    lappend values [counted $last,channel,$group,hold] [counted $last,served,$group] [counted $last,pins,$group]
    row $label $values [counted area,$last,channel,$group]
}
set values [lmap stage $stages {sum [lmap {group label} $groups {counted $stage,channel,$group}]}]
lappend values [sum [lmap {group label} $groups {counted $last,channel,$group,hold}]]
lappend values [sum [lmap {group label} $groups {counted $last,served,$group}]]
lappend values [sum [lmap {group label} $groups {counted $last,pins,$group}]]
row total $values [sum [lmap {group label} $groups {counted area,$last,channel,$group}]]
puts ""

puts "Repair cells by placement group in $last"
row group [list {*}$repair_classes total]
foreach group [list {*}$placement_groups "no group"] {
    set values [lmap class $repair_classes {counted $last,placed,$group,$class}]
    row $group [list {*}$values [sum $values]]
}

puts ""
puts "PASS cell_makeup: every component of [join $stages {, }] is in exactly one class"
