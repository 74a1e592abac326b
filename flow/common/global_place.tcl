# ==============================================================================
# global_place.tcl : timing-driven global placement
# ==============================================================================
source flow/common/setup.tcl
load_stage 5_scan

# ------------------------------------------------------------------ port buffers
# Every switching port meets a buffer and no logic, so that the top sees
# one known pin load and one known driver at each. buffer_ports leaves out
# scan_en, which case analysis holds, so it gets its own. The scan stage
# has connected scan_out by now.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
set scan_net [[[ord::get_db_block] findBTerm scan_en] getNet]
insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [$scan_net getName]] \
  -buffer_name scan_en_port_buffer -net_name scan_en_buffered

# ------------------------------------------------------------------ placement
set place_density [expr {[info exists ::env(PLACE_DENSITY)] ? $::env(PLACE_DENSITY) : 0.65}]

global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

# Buffers added by repair need their supplies
global_connect

save_stage 6_global_place
