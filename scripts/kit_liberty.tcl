# Kit Liberty of one corner for the project's own checks

# Each library must be found exactly once, compressed or not. The caller's
# verdict proc ends the check otherwise.
proc read_kit_liberty {corner} {
    set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    foreach flavour {LVT SLVT RVT} {
        foreach {group date} {SEQ 220123 INVBUF 220122 AO 211120 OA 211120 SIMPLE 211120} {
            set files [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_${date}.lib*]
            if {[llength $files] != 1} {
                verdict FAIL "no single Liberty file for $group $flavour $corner"
            }
            read_liberty [lindex $files 0]
        }
    }
}
