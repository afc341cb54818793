# Scan flops and chains

# Every flop becomes the scan flop of its drive and threshold, except the
# instances that match a pattern of skip (synchronizers). ASAP7's scan flops
# have only QN, like the DFFHQN cells that synthesis maps to, so the function
# stays and each chain inverts at every stage.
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
        set twin_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]
        if {$twin_master eq "NULL"} {
            error "no scan twin for $name"
        }

        # swapMaster refuses masters whose pins differ, as a scan flop's SE
        # and SI do, so a new instance takes the place, nets and name.
        set inst_name [$inst getName]
        set twin [odb::dbInst_create $block $twin_master "${inst_name}_scan_twin"]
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
        $twin rename $inst_name
        incr swapped
    }
    return $swapped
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

# Flops joined into a chain from net on, each SI on the QN before it, and a
# lock-up latch's D on it where one stands between them. Returns the chain's
# last net and the elements' names.
proc link_chain {insts net enable_net} {
    set names {}
    foreach inst $insts {
        if {[$inst findITerm SI] eq "NULL"} {
            [$inst findITerm D] connect $net
            set net [pin_net $inst Q]
        } else {
            [$inst findITerm SI] connect $net
            [$inst findITerm SE] connect $enable_net
            set net [pin_net $inst QN]
        }
        lappend names [$inst getName]
    }
    list $net $names
}

# Clock port that reaches a flop through buffers and clock gates
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {[llength [$net getBTerms]] == 0} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "no clock port reaches [$inst getName]"
        }
        set cell [$driver getInst]
        set input [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]
        set net [[$cell findITerm $input] getNet]
    }
    [lindex [$net getBTerms] 0] getName
}

# Lock-up latch beside the flop that launches into it, on the ungated clock
# of that flop. The kit's DLLx1 is transparent while its clock is low. It
# closes at the rising edge at which the flop launches its next bit, so it holds
# the previous bit through the high phase, while the apb_pclk flop takes it.
proc lockup_latch {name launch} {
    set block [ord::get_db_block]
    regexp {_ASAP7_75t_(\w+)$} [[$launch getMaster] getName] -> flavour
    set master [[ord::get_db] findMaster DLLx1_ASAP7_75t_$flavour]
    if {$master eq "NULL"} {
        error "no DLLx1 of flavour $flavour"
    }
    set latch [odb::dbInst_create $block $master $name]
    $latch setLocation {*}[$launch getLocation]
    $latch setPlacementStatus PLACED
    [$latch findITerm CLK] connect [port_net [clock_port $launch]]
    return $latch
}

# The RTL ties each scan output low. The port takes the chain's last QN, and
# the tie cell goes when nothing else reads it.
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
