# ============================================================================
# grt.tcl : global route and repair of the top
# ============================================================================

source $::env(TOP_FLOW)/common.tcl
read_db $build/4_2_cts_repair.odb
read_corner_libraries
read_sdc $::env(TOP_SDC)
set_parasitics
set_repair_cells
set_propagated_clock [all_clocks]

# ------------------------------------------------------------ layers
# Signals stay on M2 to M7.  M8 and M9 carry only the mesh.  Clock nets
# start at M4, as in the partitions: on M2 and M3 the trunk's west leg
# reached its last stage 39 ps later, and the top's registers 30 ps later
# on average, at global route.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# ------------------------------------------------------------ global route
# -allow_congestion lets the incremental routes of the repair below finish
# where the router's first passes left a few crowded edges: without it
# repair_design stopped with GRT-0232 although the full route had no
# overflow.  The overflow that remains is printed below and read from
# this stage's log.
global_route -guide_file $build/5_1_route.guide -congestion_iterations 50 \
  -congestion_report_file $build/reports/5_1_congestion.rpt -allow_congestion -verbose
write_db $build/5_1_global_route.odb

# ------------------------------------------------------------ budgets
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
# scan_en is held at 0 in func, but hold is repaired with it free, and then
# it switches with the minimum delay that the shift timing gives it (0 from
# the mean arrival, final_timing.tcl). Without it the fourth layout's
# routed top missed hold at the fast corner by 6.4 ps from scan_en to the
# scan enables of u_ingress, which no repair had seen. No maximum is set,
# so func setup is not touched. The reference register is chosen on the
# global routes.
estimate_parasitics -global_routing
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]

# Hold from the scan inputs is repaired 30 ps tighter than the SDC asks
# (a minimum input delay of -30 ps instead of 0), for this stage only.
# On the release build (clean checkout of 41b7a7a), the hold endpoints
# read on the global routes of this stage and on the extracted wires of
# the routed top (top_route_10) lost, from the first to the second, at
# most (slow / fast, in ps):
#   from scan_in[*]                     35.7 / 27.5
#   from rel*_ready                     22.5 / 15.3
#   from tod[*] and rst_n               12.5 /  7.1
#   from ing_data[*] and ing_valid      none under 60 ps / gained 12.8
#   between registers                    7.8 / 19.9
# The worst was scan_in[92] to u_output3.fill[0] SI, +27.0 ps here and
# -8.7 ps routed (-12.1 ps at sign-off), for two reasons that reach
# paths from ports: the register nearest the mean clock arrival, which
# the port budgets count from, arrives 19.9 ps earlier on the routed
# wires, and the long net of its input buffer is estimated at 17.4 fF
# against 10.6 fF extracted, which made the data 24.6 ps slower here.
# Every other port kept at least 7.7 ps routed. With the 16 ps margin
# below, a scan input's path is repaired to 46 ps here. A first trial
# with the same 30 ps on every input port ended its hold repair with
# RSZ-0064 (unable to repair within the margin) after 10 buffers, where
# the release build had put in 495, and left fast hold at -9.2 ps and
# slow setup at +2.5 ps on this stage's figures; it was stopped there.
set_input_delay {*}[at_mean_arrival clk] -min -30 [get_ports {scan_in[*]}]
proc route_slack {label} {
  foreach corner {slow fast} {
    puts [format "route: %s %s: setup %.1f ps, hold %.1f ps" $label $corner \
      [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
  }
  puts [format "route: %s: %d slew, %d capacitance violations" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
route_slack "global route"

# ------------------------------------------------------------ repair
# Placement estimates the channel wires as straight lines, but the router
# takes wires that meet u_elig round it, so slew, setup and hold are
# repaired again on the global routes, each step followed by legalisation
# and an incremental route of the nets that it moved.
# scan_en is held at 0 in func, and repair_design leaves a constant net
# alone, so the clock gates' SE pins on its tree stayed over the slew
# limit; it is freed for this step, as in placement. The margins are 20%
# because the second layout went from 11 pins over the limit at global
# route to 38 once routed, the worst on a long net into u_elig. Each
# repair runs inside an incremental route, which then routes the nets
# that it changed.
# The third layout's routed slews still came out up to 1.6 times the
# global-route estimate, all on nets of 90 to 220 um from a BUFx2, BUFx3
# or INVx1 to partition pins, 19 of them over the limit. The slew margin
# is therefore 40%, and wires are cut at 160 um. A cut at 80 um put 1,280
# buffers on 767 nets and left setup at -42 ps, since the resizer's own
# best repeater spacing here is 151 um.
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 40 -cap_margin 20 -max_wire_length 160
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_2_congestion.rpt
estimate_parasitics -global_routing
route_slack "design repair"

# In the third layout the timing repair left scan_out[19]'s last buffer
# driving 71 fF round u_slice2 (no slew miss after design repair, one
# after timing repair, 309 ps of setup), so slew is repaired again
# between setup and hold.
# Routed hold at the fast corner came out 8.8 ps under the global-route
# figure on partition outputs into the east region's skid registers, so
# hold is repaired with 16 ps of margin. Setup is repaired once more after
# the second slew repair, whose buffers can undo the first.
global_route -start_incremental
repair_timing -setup -setup_margin 5 -repair_tns 100
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 40 -cap_margin 20 -max_wire_length 160
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 5 -repair_tns 100
unset_case_analysis [get_ports scan_en]
if {[catch {repair_timing -hold -hold_margin 16} message]} {
  puts "route: hold repair stopped: $message"
}
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_2_congestion.rpt
estimate_parasitics -global_routing
route_slack "timing repair"

# The incremental route of the repaired nets moved the clock gate enables
# in the east region from +12 ps, as the repair saw them, to -17.8 ps on
# the new global routes, so setup and hold get one more round on them.
global_route -start_incremental
repair_timing -setup -setup_margin 5 -repair_tns 100
unset_case_analysis [get_ports scan_en]
if {[catch {repair_timing -hold -hold_margin 16} message]} {
  puts "route: hold repair stopped: $message"
}
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_2_congestion.rpt
estimate_parasitics -global_routing
route_slack "final repair"
check_placement -verbose
write_db $build/5_2_repair.odb

