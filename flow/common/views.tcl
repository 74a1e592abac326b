# ==============================================================================
# views.tcl : abstract, netlist, parasitics and one corner's timing model
# ==============================================================================
source flow/common/setup.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "11_final"}]
set view_dir $build_dir/views
file mkdir $view_dir

# The model must not carry the boundary driver in its arcs. A stage before
# the final one has no SPEF and is timed on estimated wires, which serves
# the top's floorplan until the routed views exist.
set boundary_drive 0
set spef $build_dir/$stage.spef
if {[file exists $spef]} {
  load_clocked_stage $stage func $spef
} else {
  load_clocked_stage $stage func
  estimate_parasitics -placement
}

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
  write_verilog -remove_cells {FILLER* TAPCELL*} $view_dir/$level.v
  foreach sdc [glob constraints/${level}_*.sdc constraints/ats_partition.sdc] {
    file copy -force $sdc $view_dir
  }
}
if {[file exists $spef]} {
  file copy -force $spef $view_dir/${level}_$corner.spef
}
write_timing_model -library_name ${level}_$corner -cell_name $level $view_dir/${level}_$corner.lib

# ------------------------------------------------------------------ clock insertion
# The model's clock tree paths count from the clk pin, without the source
# latency and the derates of the SDC. The same figures, taken from every
# register and SRAM clock pin, go beside the model for the views check.
source scripts/check_views.tcl
unset_timing_derate
set_clock_latency -source 0 [get_clocks clk]
set clock [get_clocks clk]
set scale [expr {[get_property $clock period] / [$clock period]}]
lassign [lmap edge [$clock waveform] {expr {$edge * $scale}}] rise_edge fall_edge
set origins [dict create rise [list $rise_edge $rise_edge] fall [list $fall_edge $fall_edge]]
write_insertion [clock_insertion $origins {}] $view_dir/${level}_$corner.insertion
