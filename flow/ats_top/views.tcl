# ============================================================================
# views.tcl : hand-off views of the routed top, one corner
# ============================================================================

source $::env(TOP_FLOW)/common.tcl
set corner   $::env(CORNER)
set view_dir $build/views
file mkdir $view_dir
read_db $build/6_final.odb

# ------------------------------------------------------------ libraries
# One corner a session, so that no view takes another corner's delays
source $platform/liberty_suppressions.tcl
set kit [dict get {slow SS typical TT fast FF} $corner]
foreach vt {L R SL} {
  foreach file [glob $lib_dir/asap7sc7p5t_*_${vt}VT_${kit}_nldm_2\[12\]*.lib*] {
    read_liberty $file
  }
}
foreach file $::env(TOP_BLOCK_LIBS) {
  read_liberty [string map [list _slow.lib _$corner.lib] $file]
}
set_parasitics
read_spef $build/6_final.spef

# ------------------------------------------------------------ constraints
set boundary_drive 0
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------ views
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/ats_top.lef
  write_verilog $view_dir/ats_top.v
  foreach mode {func shift} {
    file copy -force [file join [file dirname $::env(TOP_SDC)] ats_top_$mode.sdc] $view_dir/ats_top_$mode.sdc
  }
  file copy -force $build/6_final.spef $view_dir/ats_top.spef
}
set model $view_dir/ats_top_$corner.lib
write_timing_model -library_name ats_top_$corner -cell_name ats_top $model

# ------------------------------------------------------------ clock tree paths
# write_timing_model picks the earliest and latest sink with a partition
# model's own clock tree path added, but writes only the arrival at that
# partition's pin. Both paths are written again from every register clock
# pin and every partition pin plus its model's path, without derates.
# The partitions' models are taken with an ideal slew at their clock pin,
# which puts these figures up to 4 ps below the clock report's flat ones.
source scripts/check_views.tcl
set models {}
foreach file $::env(TOP_BLOCK_LIBS) {
  set file [string map [list _slow.lib _$corner.lib] $file]
  regexp {([a-z_]+)_[a-z]+\.lib$} [file tail $file] -> cell
  dict set models $cell [liberty_clock_tree_paths $file]
}
unset_timing_derate

# The SDC's boundary driver goes back on clk and the arrivals count from
# the cells on its net, as in the clock report, because the driver's slew
# moves every sink by about 6 ps.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]
set origins {}
foreach edge {rise fall} {
  set early Inf
  set late  Inf
  foreach pin [get_pins -of_objects [get_nets clk]] {
    set early [expr {min($early, [arrival $pin min $edge])}]
    set late  [expr {min($late, [arrival $pin max $edge])}]
  }
  dict set origins $edge [list $early $late]
}
set insertion [clock_insertion $origins $models]
write_insertion $insertion $view_dir/ats_top_$corner.insertion
set_liberty_clock_tree_paths $model $insertion
