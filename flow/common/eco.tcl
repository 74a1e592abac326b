# ==============================================================================
# eco.tcl : routed repair on extracted parasitics
# ==============================================================================
source flow/common/setup.tcl

# ------------------------------------------------------------------ extraction
# Extraction drops the router's patches from the database it runs on, so it
# runs in a session of its own and this stage only reads its SPEF. The SDC
# measures the mean clock arrival for its port budgets, so the parasitics
# are read before it.
proc extract_stage {stage spef} {
  exec env EXTRACT_STAGE=$stage EXTRACT_SPEF=$spef openroad -no_init -exit flow/common/extract.tcl \
    > $::build_dir/logs/${stage}_extract.log 2>@1
  foreach scene $::corners {
    read_spef -corner $scene $spef
  }
}

read_db $build_dir/10_detail_route.odb
design_setup
extract_stage 10_detail_route $build_dir/10_eco_before.spef
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]

proc eco_report {label} {
  global corners
  set out [format "eco: %-7s" $label]
  foreach scene $corners {
    append out [format "  %s setup %.1f hold %.1f" $scene \
      [sta::worst_slack -corner $scene -max] [sta::worst_slack -corner $scene -min]]
  }
  append out [format "  slew %d capacitance %d" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  puts $out
}
eco_report before

# ------------------------------------------------------------------ clock trim
# The tree stage balances its branches on estimated wires, and the routed
# slice came out with 54 ps between its earliest and latest sink, where
# the tree stage had 35. Branches are trimmed here on extracted parasitics
# by Vt swaps on their own cells, which change no wire.
source /opt/signoff/sdc.tcl
source flow/common/clock_trim.tcl
set trims [trim_clock_branches 200]
eco_report trimmed

# ------------------------------------------------------------------ decision
# A routed layout that meets timing with margin goes on unchanged.
set setup_margin 2.0
set hold_margin  2.0
set misses 0
foreach scene $corners {
  if {[sta::worst_slack -corner $scene -max] < $setup_margin} { incr misses }
  if {[sta::worst_slack -corner $scene -min] < $hold_margin} { incr misses }
}
incr misses [sta::max_slew_violation_count]
incr misses [sta::max_capacitance_violation_count]
if {$misses == 0} {
  puts "eco: nothing to repair"
  if {$trims > 0} {
    save_stage 10_eco
  } else {
    file copy -force $build_dir/10_detail_route.odb $build_dir/10_eco.odb
  }
  exit
}

# ------------------------------------------------------------------ net snapshot
# Each net's pins with their instances' places. A net whose entry changes
# in the repair below loses its wires and is routed again.
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set entry {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend entry [$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]
    }
    dict set pins [$net getName] [lsort $entry]
  }
  return $pins
}

# ------------------------------------------------------------------ repair
# Sizing first: the fill comes out so that a larger cell or a buffer can be
# legalised, and only cells that changed move.
remove_fillers
set before [net_pins]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 0
if {[catch {repair_timing -hold -hold_margin $hold_margin} message]} {
  puts "eco: hold repair stopped: $message"
}
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------ reroute
set after [net_pins]
set touched 0
dict for {name entry} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $entry} {
    set net [[ord::get_db_block] findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
}
puts "eco: $touched nets to route again"
global_route -end_incremental -congestion_report_file $report_dir/10_eco_congestion.rpt

set fill_cells {}
foreach vt {L R SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_cells
check_placement -verbose
global_connect

detailed_route -output_drc $report_dir/10_eco_drc.rpt -verbose 1
check_antennas -report_file $report_dir/10_eco_antennas.rpt

# ------------------------------------------------------------------ result
save_stage 10_eco
extract_stage 10_eco $build_dir/10_eco_after.spef
eco_report after
