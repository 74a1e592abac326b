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
write_timing_model -library_name ats_top_$corner -cell_name ats_top $view_dir/ats_top_$corner.lib
