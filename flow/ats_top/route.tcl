# ============================================================================
# route.tcl : global and detailed routing of the top, then fill
# ============================================================================

source $::env(TOP_FLOW)/common.tcl
read_db $build/4_2_cts_repair.odb
read_corner_libraries
read_sdc $::env(TOP_SDC)
set_parasitics
set_repair_cells
set_propagated_clock [all_clocks]

# ------------------------------------------------------------ layers
# Signals stay on M2 to M7.  M8 and M9 carry only the mesh.
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.25

# ------------------------------------------------------------ global route
global_route -guide_file $build/5_1_route.guide -congestion_iterations 50 \
  -congestion_report_file $build/reports/5_1_congestion.rpt -verbose
write_db $build/5_1_global_route.odb

# ------------------------------------------------------------ budgets
# No repair follows global routing.  repair_design there stops on
# congestion (GRT-0232) in the incremental router although the full route
# has no overflow, so timing is left as the tree's repair made it.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
foreach corner {slow fast} {
  puts [format "%s: setup %.1f ps, hold %.1f ps" $corner \
    [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
}

# ------------------------------------------------------------ fill
# Fill and decap go in before detailed routing, so that no decap lands
# against a routed wire.
set fill_cells {}
foreach vt {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# ------------------------------------------------------------ detailed route
set_thread_count $::env(TOP_THREADS)
detailed_route -output_drc $build/reports/5_3_route_drc.rpt -verbose 1
write_db $build/5_3_route.odb
