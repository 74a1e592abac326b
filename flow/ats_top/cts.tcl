# ============================================================================
# cts.tcl : top clock tree and repair at both corners
# ============================================================================

source $::env(TOP_FLOW)/common.tcl
source $::env(TOP_FLOW)/clock_arrivals.tcl
source $::env(TOP_FLOW)/clock_balance.tcl
read_db $build/3_3_detail_place.odb
read_corner_libraries
read_sdc $::env(TOP_SDC)
set_parasitics
set_repair_cells

# ------------------------------------------------------------ partition drivers
# Each partition clock pin gets its own BUFx24 beside the pin. The drivers
# are cut from clk while the tree is built, so that the tree builder sees
# only the top's registers and clock gates, and are joined to a trunk of
# their own afterwards.
set block [ord::get_db_block]
set dbu   [[[ord::get_db] getTech] getDbUnitsPerMicron]
set partitions {u_elig u_slice0 u_slice1 u_slice2 u_slice3}
set drivers   [dict create]
foreach partition $partitions {
  set box [[[$block findInst $partition] findITerm clk] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  insert_buffer -buffer_cell BUFx24_ASAP7_75t_L -load_pins [get_pins $partition/clk] \
    -location [list $x $y] -buffer_name ${partition}_clock_driver -net_name ${partition}_clock
  foreach iterm [[[[$block findInst $partition] findITerm clk] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set drivers $partition [$iterm getInst]
    }
  }
  [[dict get $drivers $partition] findITerm A] disconnect
}

# ------------------------------------------------------------ clock gates
# ICGx1 drives its branch root through up to 60 um of wire and took 50 to
# 65 ps on the late branches. ICGx4 has the same clock pin and 17% more
# area.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_L"} {
    $inst swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
  }
}
detailed_placement

# ------------------------------------------------------------ tree
clock_tree_synthesis \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable \
  -repair_clock_nets \
  -dont_use_dummy_load
set_propagated_clock [all_clocks]

# ------------------------------------------------------------ leaf drivers
# The tree of a gated net whose registers lie on both sides of the
# eligibility partition leaves some leaf buffers up to 130 um from their
# registers, which then see over 150 ps of clock slew. Those buffers are
# moved to the middle of their registers.
puts "cts: [move_leaf_drivers 20.0] leaf buffers moved to their registers"
detailed_placement
estimate_parasitics -placement
puts "cts: tree as built"
report_clock_groups slow

# ------------------------------------------------------------ partition trunk
# One BUFx24 where the clock channel from the port meets the middle
# channel feeds the five partition drivers.
set root_net [[[$block findInst clkbuf_0_clk] findITerm A] getNet]
lassign [[$block findBTerm clk] getFirstPinLocation] found port_x port_y
set middle_y [expr {([[[$block findInst u_slice0] getBBox] yMin] + [[[$block findInst u_slice2] getBBox] yMax]) / 2}]
set trunk [odb::dbInst_create $block [[ord::get_db] findMaster BUFx24_ASAP7_75t_L] partition_clock_trunk]
set trunk_net [odb::dbNet_create $block partition_clock_trunk_net]
$trunk_net setSigType CLOCK
[$trunk findITerm A] connect $root_net
[$trunk findITerm Y] connect $trunk_net
$trunk setLocation $port_x $middle_y
$trunk setPlacementStatus PLACED
dict for {partition driver} $drivers {
  [$driver findITerm A] connect $trunk_net
}
estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement

# ------------------------------------------------------------ leaf balance
# The latest leaf or partition sets the target. A partition's registers
# sit at its pin arrival plus the insertion of its view, and the trunk
# can only be padded. Clock gates are padded first, then every leaf, with
# BUFx4 stages of about 20 ps.
set insertions [dict create]
foreach library $::env(TOP_BLOCK_LIBS) {
  set cell [string map {_slow.lib ""} [file tail $library]]
  lassign [view_insertion $library] early late
  foreach partition $partitions {
    if {[[[$block findInst $partition] getMaster] getName] eq $cell} {
      dict set insertions $partition [expr {($early + $late) / 2.0}]
    }
  }
}

set pad_master BUFx4_ASAP7_75t_L
set target 0.0
dict for {name entry} [clock_leaves slow] {
  set target [expr {max($target, [lindex $entry 1])}]
}
foreach partition $partitions {
  set earliest [expr {[clock_arrival $partition/clk slow] + [dict get $insertions $partition]}]
  set target [expr {max($target, $earliest)}]
}
set gate_pads [pad_clock_gates $target $pad_master slow]
set leaf_pads [pad_clock_leaves $target $pad_master slow]
puts [format "cts: leaf target %.1f ps, %d gate pads, %d leaf pads" $target $gate_pads $leaf_pads]

# Each partition pin is padded up to the target less its view's insertion
pad_partition_pins $drivers $insertions $target $pad_master slow
sta::worst_slack_cmd max
foreach partition $partitions {
  puts [format "cts: %-9s pin %6.1f ps, view insertion %6.1f ps" $partition \
    [clock_arrival $partition/clk slow] [dict get $insertions $partition]]
}

# Legalisation moves some pad stages, so leaves that it made early get
# one more round
detailed_placement
estimate_parasitics -placement
incr leaf_pads [pad_clock_leaves $target $pad_master slow]
detailed_placement
estimate_parasitics -placement
report_cts -out_file $build/reports/4_1_cts.rpt
puts "cts: tree balanced"
report_clock_groups slow

# ------------------------------------------------------------ chain order
# Scan links are the shortest paths in the design, and one between two
# leaves misses hold at the fast corner by their skew and by the derate
# on the tree below the driver they share. Each top chain is stitched
# again by leaf, so that few links leave a leaf, and those with less
# than 5 ps of risk where the distance allows.
lassign [order_chains_by_leaf 5.0 fast] chain_count link_count removed
puts "cts: $chain_count chains stitched again, $link_count links between leaves, $removed buffers removed"
estimate_parasitics -placement
write_db $build/4_1_cts.odb

# ------------------------------------------------------------ budgets
# The port budgets count from the mean arrival at the top's registers,
# which only exists now, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# ------------------------------------------------------------ repair
# scan_en is released for hold repair, because case analysis would hide
# the chains' shift paths, which are the shortest in the design.
repair_timing -setup -setup_margin 5 -repair_tns 100
detailed_placement
estimate_parasitics -placement

# Hold repair stops at its buffer limit (RSZ-0060) on a skewed tree. The
# flow goes on and the misses stand in the timing reports.
unset_case_analysis [get_ports scan_en]
if {[catch {repair_timing -hold -hold_margin 8} message]} {
  puts "cts: hold repair stopped: $message"
}
set_case_analysis 0 [get_ports scan_en]
detailed_placement
optimize_mirroring
detailed_placement
check_placement -verbose

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# ------------------------------------------------------------ results
estimate_parasitics -placement
foreach corner {slow fast} {
  puts [format "%s: setup %.1f ps, hold %.1f ps" $corner \
    [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
}
report_tns
report_clock_groups slow

# Hold buffers against the top's own cell area, partitions left out
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
puts [format "cts: %d hold buffers, %.1f of %.1f um2 (%.1f%%)" $hold_count $hold_area $cell_area \
  [expr {100.0 * $hold_area / $cell_area}]]
write_db $build/4_2_cts_repair.odb
