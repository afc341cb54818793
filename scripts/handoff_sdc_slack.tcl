# Worst slack of each port group of mlse_top under one SDC, in a session of
# one corner, as sign-off times the final layout

source [file join [file dirname [info script]] handoff_layout.tcl]
if {[llength $corners] != 1} {
    verdict FAIL "one corner a session, not $corners"
}
set sdc $::env(HANDOFF_SDC)
if {![file exists $sdc]} {
    verdict FAIL "missing $sdc"
}

# Constraints behind the built tree. The port loads that they set are timed
# only once the parasitics are read again.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_parasitics

set groups {
    smp      input  {smp_valid smp_data*}
    llr      output {llr_valid llr_data*}
    apb_in   input  {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}
    apb_out  output {apb_prdata* apb_pready apb_pslverr}
    scan_in  input  {scan_en scan_in*}
    scan_out output {scan_out*}
}

# Worst slack and its port, for setup (max) and hold (min), from the worst
# path of each path group. A port's own slack property is no help here: at
# an input that reaches nothing, or only through case analysis, it reads
# minus the input delay.
set channel [open $::env(HANDOFF_OUT) w]
foreach {group direction patterns} $groups {
    set ports [get_ports $patterns]
    if {![llength $ports]} {
        verdict FAIL "no ports for $group"
    }
    foreach port $ports {
        if {[get_property $port direction] ne $direction} {
            verdict FAIL "[get_full_name $port] of $group is not an $direction"
        }
    }
    set side [dict get {input -from output -to} $direction]
    foreach delay {max min} {
        set worst INF
        set where -
        foreach end [find_timing_paths $side $ports -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
            set slack [get_property $end slack]
            if {![string is double -strict $slack]} {
                verdict FAIL "slack '$slack' of $group"
            }
            if {$worst eq "INF" || $slack < $worst} {
                set worst $slack
                set where [get_full_name [get_property $end [dict get {input startpoint output endpoint} $direction]]]
            }
        }
        puts $channel [join [list $group $delay $worst $where [llength $ports]] \t]
    }
}
foreach delay {max min} {
    puts $channel [join [list all $delay [sta::worst_slack -$delay] - -] \t]
}
close $channel
verdict PASS "[file tail $sdc] at $corners: [expr {[llength $groups] / 3}] groups written to $::env(HANDOFF_OUT)"
