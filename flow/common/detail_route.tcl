# ==============================================================================
# detail_route.tcl : detailed route and filler cells
# ==============================================================================
source flow/common/setup.tcl
load_clocked_stage 9_global_route

# ------------------------------------------------------------------ route
detailed_route -output_drc $report_dir/10_route_drc.rpt -output_maze $build_dir/10_maze.log \
  -drc_report_iter_step 5 -verbose 1

# ------------------------------------------------------------------ fill
# Rows are filled after routing. Filled first, the slice gave the router
# 190,390 more instances, and its first pass reached 20% in 4:26 against
# 3:48 unfilled. The fillers have metal only in the rails. Each threshold
# voltage needs fillers of its own implant.
set fill_cells {}
foreach vt {L R SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_cells
check_placement -verbose
global_connect

check_antennas -report_file $report_dir/10_antennas.rpt

save_stage 10_detail_route
