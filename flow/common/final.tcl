# ==============================================================================
# final.tcl : final database, netlist and extracted parasitics
# ==============================================================================
source flow/common/setup.tcl
load_clocked_stage 10_eco
global_connect

# ------------------------------------------------------------------ database
# Written before extraction, which drops the router's patches
save_stage 11_final
write_def $build_dir/11_final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $build_dir/11_final.v

# ------------------------------------------------------------------ parasitics
# ASAP7 has one set of extraction rules, so one SPEF serves every corner
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/11_final.spef
