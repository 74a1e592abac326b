# ==============================================================================
# handoff_sdc.tcl : one mode's constraints with their budgets resolved
# ==============================================================================
# The project's SDCs take the reference pin of every port budget from
# at_mean_arrival of the sign-off installation. The constraints are read on
# the routed database with its SPEF and the tree propagated, and written
# back out, so that the hand-off SDC names that pin and stands alone.
set mode $::env(MODE)

# The top reads its partitions as timing models, which hold no SRAM, so
# the top SDC's SRAM derates, meant for a flat read, are not written.
if {$::env(LEVEL) eq "ats_top"} {
  source $::env(TOP_FLOW)/common.tcl
  read_db $build/6_final.odb
  read_corner_libraries
  set_parasitics
  foreach corner {slow fast} {
    read_spef -corner $corner $build/6_final.spef
  }
  set ::clock_tree_built 1
  read_sdc constraints/ats_top_$mode.sdc
  set_propagated_clock [all_clocks]
} else {
  source flow/common/setup.tcl
  load_clocked_stage 11_final $mode $build_dir/11_final.spef
}

write_sdc -no_timestamp $::env(SDC)

# Derates by library cell come out in a different order from run to run,
# which the rebuilt check reads as a change, so each run of them is sorted.
set channel [open $::env(SDC)]
set lines [split [string trimright [read $channel] \n] \n]
close $channel
set sorted {}
set block {}
foreach line [concat $lines [list ""]] {
  if {[string match "set_timing_derate *" $line]} {
    lappend block $line
    continue
  }
  lappend sorted {*}[lsort $block]
  set block {}
  lappend sorted $line
}
set channel [open $::env(SDC) w]
puts -nonewline $channel [join [lrange $sorted 0 end-1] \n]\n
close $channel
