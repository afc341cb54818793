# Synthesis of one level for the layout flow

lassign $argv top file_list sdc out_dir threads block_len
file mkdir $out_dir
set_thread_count $threads

# Libraries, slow corner
# LVT is the base threshold. SLVT is left to the layout's repair, which may
# spend it only on late paths. The RVT buffer library is read for the port
# driver that the constraints name, and none of its cells is used.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach group {SEQ_LVT_SS_nldm_220123.lib INVBUF_LVT_SS_nldm_220122.lib.gz AO_LVT_SS_nldm_211120.lib.gz
               OA_LVT_SS_nldm_211120.lib.gz SIMPLE_LVT_SS_nldm_211120.lib.gz INVBUF_RVT_SS_nldm_220122.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_$group
}
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
read_lef -library $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef

# Cells kept out
# DFFHQx4 has no scan twin, and the scan flops, latches and clock gates come
# only from the wrappers or from the scan swap after the floorplan.
set_dont_use {*_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDF* ICG* DHL* DLL*}

# Sources
# A trial BLOCK_LEN is written into a copy of the package, so the committed
# RTL stays as it is.
set sources {}
foreach line [split [read [set channel [open $file_list]]] \n] {
    set path [string trim $line]
    if {$path eq "" || [string index $path 0] eq "#"} continue
    if {$block_len ne "" && [file tail $path] eq "mlse_pkg.sv"} {
        set text [read [set package [open $path]]]
        close $package
        if {![regsub {(BLOCK_LEN\s*=\s*)\d+} $text "\\1$block_len" text]} {
            error "no BLOCK_LEN value in $path"
        }
        set path $out_dir/mlse_pkg.sv
        set copy [open $path w]
        puts -nonewline $copy $text
        close $copy
    }
    lappend sources $path
}
close $channel
# A trial of the top leaves its hardened tiles as black boxes.
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
    foreach module $::env(SYNTH_BLACKBOXES) {
        read_rtl -blackbox $module
    }
}
read_rtl -top $top {*}$sources

# Registers as written
# Sign-off pairs the netlist's registers with the RTL's by name, so none is
# joined, dropped for being constant, or stored inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set ::scan_en_free 1
read_sdc -read_dir /opt/signoff $sdc
# Mapping effort
# The tile takes the longest search on the sized cells, which mapped its logic
# in 0.9% less area than high effort at the same estimated slack.
if {$top eq "mlse_tile"} {
    synthesize -effort max -stages $out_dir/stages
} else {
    synthesize -effort high -stages $out_dir/stages
}

write_netlist $out_dir/synth.v
write_register_record $out_dir/registers.tsv
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 5 > $out_dir/paths.txt
