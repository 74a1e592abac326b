# ==============================================================================
# detail_place.tcl : electrical repair, setup repair and legalization
# ==============================================================================
source flow/common/setup.tcl
load_stage 6_global_place

# ------------------------------------------------------------------ ties
# One tie cell a load, placed beside it
foreach tie $tie_cells {
  set port [lindex [get_lib_pins */$tie/*] 0]
  repair_tie_fanout -separation 1.0 $port
}
estimate_parasitics -placement

# ------------------------------------------------------------------ electrical repair
# Slew, capacitance and fanout. repair_design skips a net held by case
# analysis, so the hold on scan_en is lifted for this repair alone, which
# builds the scan enable's buffer tree.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max -digits 1

# ------------------------------------------------------------------ setup repair
repair_timing -setup -skip_pin_swap
report_worst_slack -max -digits 1

# ------------------------------------------------------------------ legalization
detailed_placement

# Legalization moves cells away from the positions that repair chose, so
# setup is repaired once more on the legal placement
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
source flow/common/mirror.tcl
mirror_cells
check_placement -verbose

# Buffers added by repair need their supplies
global_connect

save_stage 7_detail_place
