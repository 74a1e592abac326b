# ==============================================================================
# ats_partition.sdc : clock, port budgets and derates of a partition
# ==============================================================================
# Units are ps and fF.

# ------------------------------------------------------------------ clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Top clock delay from its clk port to this partition's clock pin, as the
# top's trunk delivers it (241 to 248 ps at global route in its second
# layout). The budgets below count from the registers' own mean arrival,
# so this figure moves absolute arrivals only.
set top_clock_delay 245
set_clock_latency -source $top_clock_delay [get_clocks clk]

# ------------------------------------------------------------------ boundary drive and load
# Sessions that write timing views set boundary_drive to 0, so that the
# driving cell stays out of every arc of the model. The clock tree is built
# and padded without it too, because the top drives the clock pin from a
# large buffer beside it, and a BUFx2 there adds 63 ps to the slice's
# insertion and 7 ps to the eligibility partition's.
if {![info exists boundary_drive] || $boundary_drive} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 3 [all_outputs]

# ------------------------------------------------------------------ port budgets
# 60% of the period lies outside the partition on every port. Budgets count
# from the mean clock arrival at this partition's registers.
source /opt/signoff/sdc.tcl
set outside        [at_mean_arrival clk]
set outside_max    [expr {0.60 * $period}]
set input_min      20
set output_min     -20

set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_name $port] ne "scan_en"} {
    lappend data_inputs $port
  }
}

set_input_delay  {*}$outside -max $outside_max $data_inputs
set_input_delay  {*}$outside -min $input_min   $data_inputs
set_output_delay {*}$outside -max $outside_max [all_outputs]
set_output_delay {*}$outside -min $output_min  [all_outputs]

# ------------------------------------------------------------------ mode
# scan_en is static within a mode: 0 in func, 1 in shift. It is set after
# the budgets' reference is taken: OpenSTA passes no clock edge through a
# clock gate whose test enable is held at 1, so in shift the mean would
# leave out every register behind an ats_clock_gate. Both modes thus count
# from the mean over all of the partition's registers.
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]

# ------------------------------------------------------------------ derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM Liberty views are typical only, so their delays carry 10% both
# ways. Their setup and hold times both grow by 10%, since a smaller hold
# time would help.
foreach master $sram_masters {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$master]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$master]
  set_timing_derate -early 1.10 -cell_check [get_lib_cells */$master]
  set_timing_derate -late  1.10 -cell_check [get_lib_cells */$master]
}
