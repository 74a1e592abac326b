# ============================================================================
# extract.tcl : parasitics of one top stage's routed database
# ============================================================================

source $::env(TOP_FLOW)/common.tcl
read_db $build/$::env(EXTRACT_STAGE).odb
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
