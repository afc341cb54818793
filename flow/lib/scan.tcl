# Scan flops and chains, by odb

# A new instance of master takes the place, nets and name of inst. swapMaster
# refuses masters whose pins differ, as a scan flop's SE and SI do.
proc replace_master {inst master} {
    set block [ord::get_db_block]
    set name [$inst getName]
    set twin [odb::dbInst_create $block $master "${name}_scan_twin"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            [$twin findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    if {[$inst isPlaced]} {
        $twin setOrient [$inst getOrient]
        $twin setLocation {*}[$inst getLocation]
        $twin setPlacementStatus [$inst getPlacementStatus]
    }
    odb::dbInst_destroy $inst
    $twin rename $name
}

# Every flop becomes its scan twin of the same drive and threshold. ASAP7's
# scan flops have only QN, like the DFFHQN cells that synthesis maps to, so
# the function stays and each chain inverts at every stage. Instances that
# match a pattern of skip (synchronizers) stay plain.
proc swap_scan_flops {{skip {}}} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set swapped 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $name -> edge drive flavour]} continue
        set kept 0
        foreach pattern $skip {
            if {[string match $pattern [$inst getName]]} {
                set kept 1
            }
        }
        if {$kept} continue
        set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]
        if {$twin eq "NULL"} {
            error "no scan twin for $name"
        }
        replace_master $inst $twin
        incr swapped
    }
    return $swapped
}

# Scan flops of the block, each as {instance x y}
proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
    return $flops
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# A scan output that the RTL ties low gets the chain's last QN. The tie cell
# is removed when nothing else reads it.
proc drive_port {name net} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        set readers 0
        foreach iterm [$old getITerms] {
            if {[$iterm isInputSignal]} {
                incr readers
            }
        }
        if {$readers == 0 && [llength [$old getBTerms]] == 0} {
            foreach iterm [$old getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $old
        }
    }
    if {[llength [$net getBTerms]] > 0} {
        error "$name: the chain's last net already drives a port"
    }
    $bterm connect $net
}

# Chains of equal length by location. The flops are cut into as many bands
# of equal count as there are chains, by y, and each band is walked in
# strips of strip_height, alternately left to right and back, so that every
# link is short. Returns the chains as lists of instance names.
proc stitch_chains {chains scan_in scan_out enable {strip_height 5.4}} {
    set block [ord::get_db_block]
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set strip [expr {round($strip_height * $units)}]
    set flops [lsort -integer -index 2 [scan_flops]]
    set count [llength $flops]
    set enable_net [port_net $enable]
    set result {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $count / $chains}]
        set last [expr {($chain + 1) * $count / $chains - 1}]
        set band [lrange $flops $first $last]
        set base [lindex $band 0 2]
        set keyed {}
        foreach flop $band {
            lassign $flop inst x y
            set row [expr {($y - $base) / $strip}]
            set key [expr {$row % 2 ? -$x : $x}]
            lappend keyed [list $row $key $inst]
        }
        set ordered [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
        set net [port_net [format $scan_in $chain]]
        set names {}
        foreach entry $ordered {
            set inst [lindex $entry 2]
            [$inst findITerm SI] connect $net
            [$inst findITerm SE] connect $enable_net
            set net [pin_net $inst QN]
            lappend names [$inst getName]
        }
        drive_port [format $scan_out $chain] $net
        lappend result $names
    }
    return $result
}

proc write_chains {file chains} {
    set channel [open $file w]
    set index 0
    foreach chain $chains {
        puts $channel "chain $index [llength $chain]"
        foreach name $chain {
            puts $channel "  $name"
        }
        incr index
    }
    close $channel
}
