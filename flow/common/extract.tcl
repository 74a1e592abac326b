# ==============================================================================
# extract.tcl : parasitics of one stage's routed database
# ==============================================================================
source flow/common/setup.tcl
read_db $build_dir/$::env(EXTRACT_STAGE).odb
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
