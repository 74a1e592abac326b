# ============================================================================
# route.tcl : fill and detailed routing of the top
# ============================================================================

source $::env(TOP_FLOW)/common.tcl
read_db $build/5_2_repair.odb
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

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
# The router stops after a set number of iterations, so that a route
# that does not converge still leaves its database and marker report for
# an ECO. A full run of this stage at commit 345ce7e had 34 to 46 markers
# on M4 to M6 from the 5th to the 19th iteration and was stopped, without
# a database. TOP_ROUTE_ITERATIONS overrides the limit for a trial.
set route_iterations [expr {[info exists ::env(TOP_ROUTE_ITERATIONS)] ? $::env(TOP_ROUTE_ITERATIONS) : 24}]
set_thread_count $::env(TOP_THREADS)
detailed_route -output_drc $build/reports/5_3_route_drc.rpt -drc_report_iter_step 1 -verbose 1 \
  -droute_end_iter $route_iterations
write_db $build/5_3_route.odb
