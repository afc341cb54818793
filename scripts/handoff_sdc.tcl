# Plain SDC for the hand-off from a mode's constraint files
#
# tclsh handoff_sdc.tcl MODE.sdc REFERENCES.tsv > OUT.sdc

if {[llength $argv] != 2} {
    puts stderr "usage: tclsh handoff_sdc.tcl MODE.sdc REFERENCES.tsv"
    exit 2
}
lassign $argv mode_sdc reference_table

proc fail {text} {
    puts stderr "handoff_sdc: $text"
    exit 1
}

# We read the repository's constraint files in a bare interpreter, where
# each SDC command prints itself and each object query returns its own text,
# so that variables, branches and sourced files come out resolved. The
# installed procedures are not read: at_mean_arrival answers from the table
# that the resolver wrote on the final layout.
set sdc_commands {
    create_clock create_generated_clock group_path set_clock_gating_check set_clock_groups
    set_clock_latency set_clock_sense set_clock_transition set_clock_uncertainty set_propagated_clock
    set_case_analysis set_disable_timing set_false_path set_max_delay set_min_delay set_multicycle_path
    set_input_delay set_output_delay set_driving_cell set_drive set_input_transition set_load
    set_max_capacitance set_max_fanout set_max_transition set_timing_derate set_units
}
set query_commands {
    get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs all_clocks
    all_registers
}

# Reference pins
set references {}
set reference_notes {}
if {![file exists $reference_table]} {
    fail "missing $reference_table"
}
set channel [open $reference_table]
foreach line [split [string trimright [read $channel] \n] \n] {
    if {[string match #* $line]} {
        lappend reference_notes [string trimleft $line "# "]
        continue
    }
    set fields [split $line \t]
    if {[llength $fields] < 2 || [lindex $fields 0] eq "" || [lindex $fields 1] eq ""} {
        fail "unparsed line '$line' in $reference_table"
    }
    if {[lindex $fields 0] eq "clock"} continue
    dict set references [lindex $fields 0] [lindex $fields 1]
}
close $channel
if {![dict size $references]} {
    fail "no reference pins in $reference_table"
}

# Words as SDC writes them
set queries {}
proc word {text} {
    if {[string index $text 0] eq "\["} {
        if {![dict exists $::queries $text]} {
            fail "'$text' is not one object query"
        }
        return $text
    }
    if {[regexp {^[-A-Za-z0-9_.*/:]+$} $text]} {
        return $text
    }
    if {[string match {*[\{\}]*} $text]} {
        fail "can't write '$text' as one SDC word"
    }
    return "{$text}"
}

proc query {name args} {
    set text "\[[join [concat $name [lmap argument $args {word $argument}]]]\]"
    dict set ::queries $text 1
    return $text
}
foreach name $query_commands {
    interp alias {} $name {} query $name
}

# Commands in the order they are read, with the file and line that gave
# them
set items {}
proc record {file line text} {
    lappend ::items [list [file normalize $file] $line $text]
}

proc caller {} {
    set frame [info frame -2]
    if {[dict get $frame type] ne "source"} {
        fail "a command outside a constraint file's own lines: [dict get $frame cmd]"
    }
    return [list [dict get $frame file] [dict get $frame line]]
}

proc emit {name args} {
    lassign [caller] file line
    record $file $line [join [concat $name [lmap argument $args {word $argument}]]]
}
foreach name $sdc_commands {
    interp alias {} $name {} emit $name
}

# Files of the repository are read, and installed ones left out. A source
# line is kept as an item only while its file gives commands.
set repository [file normalize [pwd]]
set files_read {}
rename source tcl_source
proc source {file} {
    lassign [caller] parent line
    set path [file normalize $file]
    if {![string match $::repository/* $path]} {
        return
    }
    set count [llength $::items]
    record $parent $line ""
    read_constraints $path
    if {[llength $::items] == $count + 1} {
        set ::items [lrange $::items 0 end-1]
    }
}

proc read_constraints {path} {
    if {![file exists $path]} {
        fail "missing $path"
    }
    lappend ::files_read [string range [file normalize $path] [string length $::repository/] end]
    uplevel #0 [list tcl_source $path]
}

# The resolver's register for each clock. Its budgets count from that pin on
# the routed tree, so the clocks are propagated ahead of the first of them.
set propagated 0
proc at_mean_arrival {clock} {
    if {![dict exists $::references $clock]} {
        fail "no reference pin for $clock in $::reference_table"
    }
    if {!$::propagated} {
        lassign [caller] file line
        record $file $line "# Generated: clocks are propagated, since each budget's reference pin is on the routed tree"
        record $file $line "set_propagated_clock [query all_clocks]"
        set ::propagated 1
    }
    set pin "\[get_pins {[dict get $::references $clock]}\]"
    dict set ::queries $pin 1
    return [list -clock $clock -reference_pin $pin]
}

if {[catch {read_constraints $mode_sdc} error]} {
    fail "$mode_sdc: $error"
}
if {![llength $items]} {
    fail "$mode_sdc gives no SDC command"
}

# Comments
# A comment block goes with the first command that is read from the code
# below it, before the enclosing block closes, so that blocks ahead of a
# branch not taken in this mode are left out. A file's title line names the
# file, and the mode file's own title gives way to the header.
proc lines_of {path} {
    set channel [open $path]
    set lines [split [read $channel] \n]
    close $channel
    return $lines
}

proc indent {line} {
    expr {[string length $line] - [string length [string trimleft $line]]}
}

proc is_comment {line} {
    string match #* [string trim $line]
}

set attached {}
foreach path [lsort -unique [lmap item $items {lindex $item 0}]] {
    set lines [lines_of $path]
    set count [llength $lines]
    set lines_given [lsort -integer -unique [lmap item $items {
        if {[lindex $item 0] ne $path} continue
        lindex $item 1
    }]]
    set name [string range $path [string length $repository/] end]
    for {set index 0} {$index < $count} {incr index} {
        if {![is_comment [lindex $lines $index]]} continue
        if {$index > 0 && [is_comment [lindex $lines $index-1]]} continue

        # Block, then the code it stands above
        set block {}
        set next $index
        while {$next < $count && [is_comment [lindex $lines $next]]} {
            lappend block [string trim [lindex $lines $next]]
            incr next
        }
        set spaced [expr {$next < $count && [string trim [lindex $lines $next]] eq ""}]
        if {$index == 0} {
            if {$path eq [file normalize $mode_sdc]} {
                set block [lrange $block 1 end]
            } else {
                lset block 0 "# $name: [string trimleft [lindex $block 0] {# }]"
            }
            if {![llength $block]} continue
        }
        while {$next < $count && ([string trim [lindex $lines $next]] eq "" || [is_comment [lindex $lines $next]])} {
            incr next
        }
        set depth [indent [lindex $lines $index]]
        set end $next
        while {$end < $count && ([string trim [lindex $lines $end]] eq "" || [indent [lindex $lines $end]] >= $depth)} {
            incr end
        }
        foreach given $lines_given {
            if {$given > $next && $given <= $end} {
                dict lappend attached $path,$given [list $block $spaced]
                break
            }
        }
    }
}

# Output
puts "# Generated by scripts/handoff_sdc.tcl from $mode_sdc and $reference_table."
puts "# Constraint files read: [join $files_read {, }]."
puts "# Installed procedures are not sourced. Each at_mean_arrival is replaced by"
puts "# its result on the final layout:"
foreach note $reference_notes {
    puts "#   $note"
}
dict for {clock pin} $references {
    puts "#   $clock: $pin"
}
set done {}
foreach item $items {
    lassign $item path line text
    if {[dict exists $attached $path,$line] && ![dict exists $done $path,$line]} {
        puts ""
        set entries [dict get $attached $path,$line]
        foreach entry $entries {
            lassign $entry block spaced
            puts [join $block \n]
            if {$spaced && $entry ne [lindex $entries end]} {
                puts ""
            }
        }
        dict set done $path,$line 1
    }
    if {$text ne ""} {
        puts $text
    }
}
