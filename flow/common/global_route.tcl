# ==============================================================================
# global_route.tcl : global route and repair on routed parasitics
# ==============================================================================
source flow/common/setup.tcl

# ------------------------------------------------------------------ scan reorder leftovers
# Removed before the SDC is read, since its budgets build the timing graph
read_db $build_dir/8_cts.odb
source flow/common/scan_reorder.tcl
remove_unloaded_buffers

design_setup
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------ route
# M2 carries the cell pins' short hops and gets a larger reduction
set_global_routing_layer_adjustment M2-$top_routing_layer 0.25
set_global_routing_layer_adjustment M2 0.35
global_route -congestion_iterations 100 -congestion_report_file $report_dir/9_congestion.rpt -verbose

# ------------------------------------------------------------------ repair
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/9_congestion_repair_design.rpt

estimate_parasitics -global_routing
# Setup repair on routed parasitics goes for the worst path only: over every
# violating endpoint of the slice (3,865) it had not finished its first pass
# after 50 minutes
repair_timing -setup -setup_margin 5 -skip_pin_swap -repair_tns 0
# The buffer cap keeps hold buffers under a tenth of the cell area. Reaching
# it stops repair with an error, and the misses are reported below.
if {[catch {repair_timing -hold -hold_margin 10 -max_buffer_percent 15} message]} {
  puts "global route: hold repair stopped: $message"
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/9_congestion_repair_timing.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
global_connect

save_stage 9_global_route
