# ============================================================================
# ats_top_shift.sdc : top constraints, mode shift
# ============================================================================
# Units are ps and fF.

# ------------------------------------------------------------ clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ------------------------------------------------------------ derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The kit's SRAMs have a typical view only, so they carry 10%.  They are
# instances only where the partitions are read flat.
set typical_only [get_lib_cells -quiet {*/fakeram_* */fakeregfile_*}]
if {[llength $typical_only]} {
  set_timing_derate -early 0.90 -cell_delay $typical_only
  set_timing_derate -late  1.10 -cell_delay $typical_only
}

# ------------------------------------------------------------ boundary
# Sessions that write timing views set boundary_drive to 0, so that the
# driving cell stays out of every arc of the model
if {![info exists boundary_drive] || $boundary_drive} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 3 [all_outputs]

# Budgets count from the mean clock arrival at the top's registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ------------------------------------------------------------ mode
# Shift is on.  scan_en is buffered to every scan enable and clock gate
# test enable without a register, so the constant reaches all of them.
# It is set after the reference is taken: OpenSTA passes no edge through a
# clock gate whose test enable is held at 1, and the mean would leave out
# every register behind a gate (10.7 ps earlier on the fifth pass).
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------------ scan chains
set_input_delay  {*}$outside -max 4000 [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 0    [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0    [get_ports {scan_out[*]}]

# ------------------------------------------------------------ functional ports
# The logic outside keeps its delays in shift, so the functional budgets
# stand unchanged.
set link_in [get_ports {ing_valid ing_data[*]}]
set_input_delay  {*}$outside -max 722 $link_in
set_input_delay  {*}$outside -min 0   $link_in
set_output_delay {*}$outside -max 722 [get_ports ing_credit]
set_output_delay {*}$outside -min 0   [get_ports ing_credit]

set release_in  [get_ports {rel*_ready}]
set release_out [get_ports {rel*_valid rel*_handle[*] rel*_length[*]}]
set_input_delay  {*}$outside -max 500 $release_in
set_input_delay  {*}$outside -min 0   $release_in
set_output_delay {*}$outside -max 500 $release_out
set_output_delay {*}$outside -min 0   $release_out

set south_out [get_ports {dsc_valid dsc_handle[*] rsp_valid rsp_data[*]}]
set_output_delay {*}$outside -max 556 $south_out
set_output_delay {*}$outside -min 0   $south_out

set north_in [get_ports {tod[*] rst_n}]
set_input_delay {*}$outside -max 444 $north_in
set_input_delay {*}$outside -min 0   $north_in
