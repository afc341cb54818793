# Floorplan and scan targets of the placed tile and its flow settings

set repository [file dirname [file dirname [file normalize [info script]]]]
set settings $repository/flow/mlse_tile/setup.tcl
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::env(FLOW_OUT)/3_place.odb"}]

set failures 0
proc verdict {name pass detail} {
    global failures
    if {!$pass} {
        incr failures
    }
    puts [format "check %-22s %s  %s" $name [expr {$pass ? "pass" : "FAIL"}] $detail]
}

# Targets
set utilization_target 0.58
set utilization_tolerance 0.04
set chain_count 4
set pin_layers {M4 M5}
set top_layer M5
set supply_layers {M1 M2 M5}

# Flow settings, read without running the flow
set text [read [set channel [open $settings]]]
close $channel
foreach name {target_utilization signal_layers clock_layers scan_chains} {
    if {![regexp "\nset $name (\\S+)" $text -> value]} {
        verdict setting_$name 0 "not found in $settings"
        continue
    }
    set setting($name) $value
}
if {[info exists setting(target_utilization)]} {
    verdict setting_utilization [expr {abs($setting(target_utilization) - $utilization_target) < 1e-6}] "flow aims at $setting(target_utilization)"
}
foreach name {signal_layers clock_layers} {
    if {[info exists setting($name)]} {
        verdict setting_$name [expr {[lindex [split $setting($name) -] end] eq $top_layer}] "$setting($name), top layer $top_layer"
    }
}
if {[info exists setting(scan_chains)]} {
    verdict setting_chains [expr {$setting(scan_chains) == $chain_count}] "flow stitches $setting(scan_chains)"
}

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_db $database
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
proc microns {value} {
    global units
    expr {double($value) / $units}
}

# Square die, utilization
set die [$block getDieArea]
set core [$block getCoreArea]
set width [microns [$die dx]]
set height [microns [$die dy]]
verdict square [expr {abs($width - $height) <= 0.27}] [format "die %.2f x %.2f um" $width $height]
set area 0.0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
    if {![$inst isPlaced]} {
        incr unplaced
    }
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {$area / ([microns [$core dx]] * [microns [$core dy]])}]
verdict utilization [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
    [format "%.1f%% of the core, target %.0f%% +- %.0f points" [expr {100 * $utilization}] [expr {100 * $utilization_target}] [expr {100 * $utilization_tolerance}]]
verdict placed [expr {$unplaced == 0}] "$unplaced cells unplaced"

# Pins: signal pins on the east edge on M4/M5, outputs below inputs, the
# clock in the middle, supply pins on M5 alone
set east [$die xMax]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set off_edge {}
set wrong_half {}
set clock_offset ""
set supply_bad {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set kind [$bterm getSigType]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$kind eq "POWER" || $kind eq "GROUND"} {
                if {$layer ni {M5}} {
                    lappend supply_bad "$name on $layer"
                }
                continue
            }
            if {$layer ni $pin_layers || [$box xMax] != $east} {
                lappend off_edge "$name ($layer)"
            }
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$name eq "clk"} {
                set clock_offset [microns [expr {abs($y - $middle)}]]
            } elseif {[$bterm getIoType] eq "OUTPUT" && $y > $middle} {
                lappend wrong_half $name
            } elseif {[regexp {^(smp|lvl|cfg)_} $name] && $y < $middle} {
                lappend wrong_half $name
            }
        }
    }
    if {[llength [$bterm getBPins]] == 0} {
        lappend off_edge "$name (no pin)"
    }
}
verdict pin_edge [expr {[llength $off_edge] == 0}] "[llength $off_edge] signal pins off the east edge or off M4/M5 [lrange $off_edge 0 4]"
verdict pin_groups [expr {[llength $wrong_half] == 0}] "[llength $wrong_half] pins in the wrong half [lrange $wrong_half 0 4]"
verdict clock_pin [expr {$clock_offset ne "" && $clock_offset <= 1.0}] "clk [expr {$clock_offset eq "" ? "missing" : [format "%.2f um from the middle" $clock_offset]}]"
verdict supply_pins [expr {[llength $supply_bad] == 0}] "[llength $supply_bad] supply pin shapes off M5 [lrange $supply_bad 0 2]"

# Layers: the block's routing range and every grid shape at M5 or below
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set range_top [$block getMaxRoutingLayer]
verdict routing_range [expr {$range_top > 0 && $range_top <= $top_level}] "block routes up to level $range_top, $top_layer is $top_level"
set grid_bad {}
set above {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                set level [[$via getTopLayer] getRoutingLevel]
                set name [$via getName]
            } else {
                set layer [$box getTechLayer]
                set level [$layer getRoutingLevel]
                set name [$layer getName]
            }
            if {$level > $top_level} {
                lappend above "[$net getName] on $name"
            } elseif {![$box isVia] && [$box getWireShapeType] in {STRIPE FOLLOWPIN RING} && $name ni $supply_layers} {
                lappend grid_bad "[$net getName] on $name"
            }
        }
    }
}
set grid_bad [lsort -unique $grid_bad]
set above [lsort -unique $above]
verdict grid_layers [expr {[llength $grid_bad] == 0}] "[llength $grid_bad] kinds of stripe off M1/M2/M5 [lrange $grid_bad 0 2]"
verdict grid_top [expr {[llength $above] == 0}] "[llength $above] kinds of grid shape above $top_layer [lrange $above 0 2]"

# Taps: every row holds tap cells (their distance is judged by sign-off)
set rows_without 0
set tap_rows {}
foreach inst [$block getInsts] {
    if {[string match TAPCELL* [[$inst getMaster] getName]]} {
        dict set tap_rows [lindex [$inst getLocation] 1] 1
    }
}
foreach row [$block getRows] {
    if {![dict exists $tap_rows [lindex [$row getOrigin] 1]]} {
        incr rows_without
    }
}
verdict taps [expr {$rows_without == 0 && [dict size $tap_rows] > 0}] "[llength [$block getRows]] rows, $rows_without without a tap"

# Scan: every flop a scan flop, chains traced from scan_in to scan_out
# through buffers and inverters, equal lengths, scan_en at every SE with its
# own polarity
proc follow {net {inverted 0}} {
    # Loads of net through buffers and inverters, as {kind object inverted}
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[regexp {^(BUF|HB|INV|CKINV)} [$master getName] -> kind]} {
            set parity [expr {$kind in {INV CKINV} ? !$inverted : $inverted}]
            foreach out [[$iterm getInst] getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend loads {*}[follow [$out getNet] $parity]
                }
            }
        } else {
            lappend loads [list pin $iterm $inverted]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend loads [list port $bterm $inverted]
        }
    }
    return $loads
}
set plain 0
set scan_flops 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match DFF* $name]} {
        incr plain
    } elseif {[string match SDF* $name]} {
        incr scan_flops
    }
}
verdict scan_flops [expr {$plain == 0 && $scan_flops > 0}] "$scan_flops scan flops, $plain plain flops"

set lengths {}
set on_chain 0
set broken {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        lappend broken "scan_in\[$chain\] missing"
        continue
    }
    set net [$bterm getNet]
    set length 0
    set ended ""
    while {$length <= $scan_flops} {
        set si {}
        foreach load [follow $net] {
            lassign $load kind object
            if {$kind eq "port"} {
                if {[string match scan_out* [$object getName]]} {
                    set ended [$object getName]
                }
            } elseif {[[$object getMTerm] getName] eq "SI"} {
                lappend si $object
            }
        }
        if {$ended ne "" || [llength $si] != 1} break
        incr length
        set net [[[lindex $si 0] getInst] findITerm QN]
        set net [$net getNet]
        if {$net eq "NULL"} break
    }
    if {$ended ne "scan_out\[$chain\]"} {
        lappend broken "chain $chain ends at '$ended' after $length"
    }
    lappend lengths $length
    incr on_chain $length
}
verdict chains [expr {[llength $broken] == 0 && [llength $lengths] == $chain_count}] "[llength $lengths] chains of $lengths flops [join $broken {, }]"
verdict chains_cover [expr {$on_chain == $scan_flops}] "$on_chain of $scan_flops scan flops on a chain"
verdict chains_balanced [expr {[llength $lengths] > 0 && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}] "lengths $lengths"

set enable [$block findBTerm scan_en]
set enabled 0
set gates_enabled 0
if {$enable ne "NULL" && [$enable getNet] ne "NULL"} {
    foreach load [follow [$enable getNet]] {
        lassign $load kind object inverted
        if {$kind ne "pin" || [[$object getMTerm] getName] ne "SE" || $inverted} continue
        set master [[[$object getInst] getMaster] getName]
        if {[string match SDF* $master]} {
            incr enabled
        } elseif {[string match ICG* $master]} {
            incr gates_enabled
        }
    }
}
set gates 0
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        incr gates
    }
}
verdict scan_enable [expr {$enabled == $scan_flops}] "scan_en reaches $enabled of $scan_flops scan flops uninverted"
verdict clock_gate_test [expr {$gates_enabled == $gates}] "scan_en reaches the test enable of $gates_enabled of $gates clock gates"

puts [expr {$failures ? "CHECK FAIL $failures" : "CHECK PASS"}]
exit [expr {$failures ? 1 : 0}]
