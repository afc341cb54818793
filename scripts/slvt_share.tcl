# SLVT share of one level's routed cells, from its DEF

set level [lindex $argv 0]
set def [lindex $argv 1]
set limit 0.25

proc verdict {result text} {
    puts "CHECK $result $::level $text"
    exit [expr {$result eq "PASS" ? 0 : 1}]
}

if {![file exists $def]} {
    verdict FAIL "missing $def"
}

# Fill, decap and tap cells carry no logic and are not counted, nor are
# the tiles placed in the top.
set cells 0
set slvt 0
set blocks {}
set inside 0
set listed -1
set channel [open $def]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*COMPONENTS\s+(\d+)} $line -> listed]} {
        set inside 1
        set seen 0
        continue
    }
    if {!$inside} continue
    if {[regexp {^\s*END\s+COMPONENTS} $line]} break
    if {![regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} continue
    incr seen
    if {![regexp {_ASAP7_75t_(L|SL|R)$} $master -> flavour]} {
        dict incr blocks $master
        continue
    }
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} continue
    incr cells
    if {$flavour eq "SL"} {
        incr slvt
    }
}
close $channel
if {$listed < 0 || $seen != $listed} {
    verdict FAIL "read $seen of $listed components in $def"
}
if {$cells == 0} {
    verdict FAIL "no standard cells in $def"
}

set share [expr {double($slvt) / $cells}]
set text [format "SLVT %.2f%% of %d cells (%d SLVT, limit %.0f%%)" [expr {100 * $share}] $cells $slvt \
              [expr {100 * $limit}]]
dict for {master count} $blocks {
    append text ", $count $master not counted"
}
verdict [expr {$share <= $limit ? "PASS" : "FAIL"}] $text
