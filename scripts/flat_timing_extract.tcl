# Parasitics of one level's routed DEF, for flat timing

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(CHECK_THREADS)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef $::env(CHECK_BLOCK_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

# ASAP7 has one set of extraction rules, so the slow and fast corners share
# one file.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(CHECK_SPEF)
