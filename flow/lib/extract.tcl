# Parasitics of a routed level, extracted as sign-off extracts them

# We extract with OpenROAD and the kit's rules and via resistances, not with
# the router's own engine, which reads up to 10% more capacitance. Liberty
# views written from the router's extraction missed flat timing on sign-off's
# parasitics by 10.4 ps at the tile's adp_smp[6] pins.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef $::env(EXTRACT_BLOCK_LEFS) {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Units for the kit's RC settings
read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz
source $platform_dir/setRC.tcl

# ASAP7 has one rule set, so one file serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
