# Clock paths of the worst flat paths: common part, uncommon parts and OCV

set ::record clock_record_flat
source [file join [file dirname [info script]] clock_record_lib.tcl]
set analysis [setting CHECK_ANALYSIS]
set count [setting CLOCK_PATHS]
source [file join [file dirname [info script]] flat_timing_load.tcl]
if {[llength $missing] > 0} {
    fail [join $missing {, }]
}
switch $analysis {
    setup {set launch_which max; set capture_which min; set delay max}
    hold {set launch_which min; set capture_which max; set delay min}
    default {fail "analysis $analysis is neither setup nor hold"}
}

# Clock pins of the launch, from the clock source to the register
proc launch_clock_pins {path} {
    set pins [lreverse [$path pins]]
    set clock {}
    foreach pin $pins {
        lappend clock $pin
        if {[get_property $pin is_register_clock]} {
            return $clock
        }
    }
    return {}
}

set ends [find_timing_paths -path_delay $delay -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
set ends [lrange [lsort -real -command {apply {{a b} {expr {[$a slack] < [$b slack] ? -1 : [$a slack] > [$b slack] ? 1 : 0}}}} $ends] 0 [expr {$count - 1}]]
if {[llength $ends] < $count} {
    fail "[llength $ends] $analysis paths, not $count"
}

# Each path's clock pins, arrivals with the derate
set rows {}
foreach end $ends {
    set launch [launch_clock_pins [$end path]]
    set target [$end target_clk_path]
    if {$target eq "NULL" || $target eq ""} {
        fail "no capture clock path at [get_full_name [$end pin]]"
    }
    set capture [lreverse [$target pins]]
    if {[llength $launch] == 0} {
        fail "no launch clock path to [get_full_name [$end pin]]"
    }
    set common ""
    foreach a $launch b $capture {
        if {$a ne $b} break
        set common $a
    }
    if {$common eq ""} {
        fail "launch and capture clocks of [get_full_name [$end pin]] share no pin"
    }
    lappend rows [list $end [lindex $launch end] [lindex $capture end] $common [$end check_crpr] [$end slack]]
}

# Pin arrivals come in ps and path figures in seconds.

# Derated arrivals, then the same pins with the derate taken off
proc ps {seconds} {
    expr {$seconds * 1e12}
}
set derated {}
foreach row $rows {
    lassign $row end launch capture common crpr slack
    lappend derated [list [arrival $launch $launch_which] [arrival $capture $capture_which] \
        [arrival $common $launch_which] [arrival $common $capture_which]]
}
foreach way {early late} {
    foreach kind {cell_delay net_delay} {
        set_timing_derate -$way -$kind 1.0
    }
}
set nominal {}
foreach row $rows {
    lassign $row end launch capture common
    lappend nominal [list [arrival $launch $launch_which] [arrival $capture $capture_which] \
        [arrival $common $launch_which] [arrival $common $capture_which]]
}

# One line a path
# The derate moves the launch and capture clocks apart, and the credit
# gives back the part of that which falls on the common pins. The credit
# also holds the timer's own early and late spread at the common pin, which
# is there without the derate as well, so the derate's net effect is the
# derate on the uncommon parts alone.
set channel [open $out/paths.$analysis.tsv w]
table_line $channel {rank slack_ps startpoint endpoint launch_ps capture_ps common_pin common_ps launch_uncommon_ps
    capture_uncommon_ps crpr_ps crpr_derate_ps derate_ps ocv_ps}
set columns [dict create]
set rank 0
foreach row $rows late $derated plain $nominal {
    lassign $row end launch capture common crpr slack
    lassign $late launch_at capture_at common_launch common_capture
    lassign $plain launch_plain capture_plain common_launch_plain common_capture_plain
    set credit [expr {abs([ps $crpr])}]
    if {abs(abs($common_launch - $common_capture) - $credit) > 0.5} {
        fail [format "credit %.1f ps at %s is not the common part's spread %.1f ps" $credit \
            [get_full_name $common] [expr {abs($common_launch - $common_capture)}]]
    }
    set sign [expr {$analysis eq "setup" ? 1 : -1}]
    set derate [expr {$sign * (($launch_at - $launch_plain) - ($capture_at - $capture_plain))}]
    set common_derate [expr {$sign * (($common_launch - $common_launch_plain) - ($common_capture - $common_capture_plain))}]
    set values [dict create slack [ps $slack] launch $launch_at capture $capture_at common $common_launch \
        launch_uncommon [expr {$launch_at - $common_launch}] capture_uncommon [expr {$capture_at - $common_capture}] \
        crpr $credit crpr_derate $common_derate derate $derate ocv [expr {$derate - $common_derate}]]
    dict for {key value} $values {
        dict lappend columns $key $value
    }
    table_line $channel [list [incr rank] [format %.1f [dict get $values slack]] \
        [get_full_name [$end startpoint]] [get_full_name [$end pin]] \
        {*}[lmap key {launch capture} {format %.1f [dict get $values $key]}] [get_full_name $common] \
        {*}[lmap key {common launch_uncommon capture_uncommon crpr crpr_derate derate ocv} {format %.1f [dict get $values $key]}]]
}
close $channel

set channel [open $out/summary.$analysis.tsv w]
table_line $channel {figure mean_ps min_ps max_ps}
dict for {key values} $columns {
    table_line $channel [list $key {*}[spread $values]]
}
set commons [dict create]
foreach row $rows {
    dict incr commons [get_full_name [lindex $row 3]]
}
dict for {pin paths} $commons {
    table_line $channel [list "common pin $pin" $paths paths]
}
close $channel
puts "PASS $::record $corner $analysis: $count paths"
