# ============================================================================
# cts.tcl : top clock tree and repair at both corners
# ============================================================================

source $::env(TOP_FLOW)/common.tcl
source $::env(TOP_FLOW)/clock_arrivals.tcl
source $::env(TOP_FLOW)/clock_balance.tcl
source $::env(TOP_FLOW)/clock_trunk.tcl
read_db $build/3_3_detail_place.odb
read_corner_libraries
read_sdc $::env(TOP_SDC)
set_parasitics
set_repair_cells

# ------------------------------------------------------------ partition drivers
# Each partition clock pin gets its own BUFx24 beside the pin, fed from
# the trunk below.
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
set channels [clock_channels]
puts "cts: [split_clock_gates $channels] clock gates copied into a second region"
detailed_placement

# ------------------------------------------------------------ trunk
# The tree builder draws straight wires across the partitions, which the
# router then takes round u_elig through the south channel. The trunk is
# placed along the channels instead: from the port down the centre
# channel to the spine, along the spine both ways, and down the middle
# channel and west under u_elig to the west region. BUFx12f stages 80 to
# 100 um apart on the spine reached the eligibility pin 55 ps sooner than
# BUFx24 stages at half that spacing. The west leg has time to spare, and
# its stages stand about 50 um apart, because the router takes it on
# lower layers and 90 um gave 100 ps of slew there.
set clock_net [[$block findBTerm clk] getNet]
set sinks {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks $iterm
  }
}
foreach iterm $sinks {
  $iterm disconnect
}

set trunk_master BUFx12f_ASAP7_75t_L
dict with channels {
  lassign [[$block findBTerm clk] getFirstPinLocation] found port_x port_y
  lassign $column_x left_x0 left_x1 right_x0 right_x1
  set port_net   [clock_trunk_stage clock_trunk_port   $trunk_master $centre_x [expr {$port_y - 3 * $dbu}] $clock_net]
  set cross_net  [clock_trunk_stage clock_trunk_cross  $trunk_master $centre_x $spine_y $port_net]

  set east_net   [clock_trunk_stage clock_trunk_east   $trunk_master [expr {($right_x0 + $right_x1) / 2}] $spine_y $cross_net]
  set end_net    [clock_trunk_stage clock_trunk_end    $trunk_master [expr {($right_x1 + $east_x) / 2}] $spine_y $east_net]

  set west_net   [clock_trunk_stage clock_trunk_west   $trunk_master [expr {($left_x0 + $left_x1) / 2}] $spine_y $cross_net]
  set corner_net [clock_trunk_stage clock_trunk_corner $trunk_master $middle_x $spine_y $west_net]
  set down_net   [clock_trunk_stage clock_trunk_down   $trunk_master $middle_x [expr {($spine_y + $south_y) / 2}] $corner_net]
  set under_net  [clock_trunk_stage clock_trunk_under  $trunk_master $middle_x $south_y $down_net]
  set inlet_net  [clock_trunk_stage clock_trunk_inlet  $trunk_master [expr {($elig_x0 + $elig_x1) / 2}] $south_y $under_net]
  set foot_net   [clock_trunk_stage clock_trunk_foot   $trunk_master $west_x $south_y $inlet_net]
}

# Partition drivers hang on the trunk stage before their pins. The
# eligibility pin is fed from the spine stage, which is one stage
# shorter than the corner, because its view has the longest insertion.
dict for {partition driver} $drivers {
  set feed [dict get {u_elig west_net u_slice0 west_net u_slice2 west_net u_slice1 east_net u_slice3 east_net} $partition]
  [$driver findITerm A] connect [set $feed]
}

# ------------------------------------------------------------ region taps
# Each region has one tap for its registers, which the tree builder
# buffers, and one for its clock gates, which it leaves alone. A region
# holds at most 20 gates, which one BUFx16f drives in a single stage,
# where the tree builder had put three buffers side by side ahead of them.
# Both taps are placed at the middle of their sinks and fed from the trunk
# stage where the channel enters the region.
set feeds [dict create centre $port_net spine_east $east_net east $end_net \
  spine_west $west_net middle $corner_net south $under_net west $foot_net]
set region_sinks [dict create]
foreach iterm $sinks {
  lassign [$iterm getAvgXY] found x y
  set region [clock_region $channels $x $y]
  if {$region eq ""} {
    error "cts: clock sink [$iterm getName] lies over a partition"
  }
  set kind [expr {[string match ICG* [[[$iterm getInst] getMaster] getName]] ? "gates" : "tap"}]
  dict lappend region_sinks [list $region $kind] $iterm
}

# The west region is a strip 12 um wide along the whole west edge, where
# the link port registers stand at their pins. One tap at the middle of
# its 82 registers gave a tree of three levels that reached the registers
# at each end about 190 ps after the tap, the latest leaves of the top,
# which every other leaf was padded up to. The strip's registers are split
# by height into four groups, each with its own tap fed from the foot of
# the trunk.
set west_groups 4
if {[dict exists $region_sinks {west tap}]} {
  set ordered {}
  foreach iterm [dict get $region_sinks {west tap}] {
    lassign [$iterm getAvgXY] found x y
    lappend ordered [list $y $iterm]
  }
  set ordered [lsort -integer -index 0 $ordered]
  set region_sinks [dict remove $region_sinks {west tap}]
  set count [llength $ordered]
  for {set group 0} {$group < $west_groups} {incr group} {
    set first [expr {$group * $count / $west_groups}]
    set last  [expr {($group + 1) * $count / $west_groups - 1}]
    foreach entry [lrange $ordered $first $last] {
      dict lappend region_sinks [list west_$group tap] [lindex $entry 1]
    }
    dict set feeds west_$group $foot_net
  }
}
set taps {}
set tree_nets {}
dict for {key members} $region_sinks {
  lassign $key region kind
  set sum_x 0
  set sum_y 0
  foreach iterm $members {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $members]
  set master [expr {$kind eq "gates" ? "BUFx16f_ASAP7_75t_L" : "BUFx12_ASAP7_75t_L"}]
  set tap_net [clock_trunk_stage clock_${kind}_$region $master \
    [expr {$sum_x / $count}] [expr {$sum_y / $count}] [dict get $feeds $region]]
  foreach iterm $members {
    $iterm connect $tap_net
  }
  lappend taps clock_${kind}_$region
  if {$kind eq "tap"} {
    lappend tree_nets [$tap_net getName]
  }
  puts [format "cts: %-5s %-10s %5d sinks" $kind $region $count]
}

# With -clk_nets a net behind a clock gate gets a tree only if listed
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend tree_nets [$gated getName]
    }
  }
}
detailed_placement

# ------------------------------------------------------------ tree
# The net names go in as one plain string, because the tree builder
# splits them on spaces and a Tcl list would brace the escaped brackets.
clock_tree_synthesis \
  -clk_nets [join $tree_nets " "] \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable \
  -obstruction_aware \
  -dont_use_dummy_load
set_propagated_clock [all_clocks]

# ------------------------------------------------------------ leaf drivers
# The tree of a gated net whose registers lie on both sides of the
# eligibility partition leaves some leaf buffers up to 130 um from their
# registers, which then see over 150 ps of clock slew. Those buffers are
# moved to the middle of their registers.
puts "cts: [move_leaf_drivers 20.0] leaf buffers moved to their registers"
puts "cts: [split_far_sinks 40.0] leaves split for registers over 40 um from their buffer"
detailed_placement
estimate_parasitics -placement
puts "cts: tree as built"
report_clock_groups slow

# ------------------------------------------------------------ leaf balance
# Each partition pin is aimed at the partitions' source latency and the
# top's registers at that plus the 232 ps that the partitions take to
# their registers, the middle of their sink window. A leaf later than
# that aim raises the target, since the trunk can only be padded. Region
# taps are padded first, then clock gates, then every leaf, with BUFx4
# stages of about 25 ps.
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
set channel [open [file normalize $::env(TOP_FLOW)/../../constraints/ats_partition.sdc]]
if {![regexp {set top_clock_delay ([0-9.]+)} [read $channel] -> pin_aim]} {
  error "cts: no top_clock_delay in constraints/ats_partition.sdc"
}
close $channel
set leaf_aim [expr {$pin_aim + 232.0}]

# Target and arrivals come from global-route parasitics, corrected by the
# last routed top's errors. The pad stages are short wires and are timed
# on placement parasitics with each leaf's offset.
lassign [routed_offsets $partitions $insertions slow $leaf_aim] target offsets
set pad_master BUFx4_ASAP7_75t_L
set tap_pads  [pad_clock_taps $taps $target $pad_master 25.0 slow $offsets]
set gate_pads [pad_clock_gates $target $pad_master slow $offsets]
set leaf_pads [pad_clock_leaves $target $pad_master slow $offsets]
puts [format "cts: leaf target %.1f ps, %d tap pads, %d gate pads, %d leaf pads" $target $tap_pads $gate_pads $leaf_pads]

# Each partition pin is padded up to its aim, then trimmed by the size and
# Vt of its last pad stage. The LVT sizes alone left pins 7 to 9 ps short,
# within half a pad stage.
set at_pin [dict create]
foreach partition $partitions {
  dict set at_pin $partition 0.0
}
pad_partition_pins $drivers $at_pin $pin_aim $pad_master slow $offsets
set trim_masters {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R
  BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L
  BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L}
puts [format "cts: partition pins trimmed to within %.1f ps of their aims" \
  [trim_partition_pins $drivers $at_pin $pin_aim $trim_masters slow $offsets]]
sta::worst_slack_cmd max
foreach partition $partitions {
  puts [format "cts: %-9s pin %6.1f ps, view insertion %6.1f ps" $partition \
    [expr {[clock_arrival $partition/clk slow] + [dict get $offsets $partition]}] [dict get $insertions $partition]]
}

# Legalisation moves some pad stages, so leaves that it made early get
# one more round
detailed_placement
estimate_parasitics -placement
incr leaf_pads [pad_clock_leaves $target $pad_master slow $offsets]
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------ second look
# Pads were placed on one global route, taken before they existed. On the
# release placement a second route of the padded tree put the taps'
# registers from 8 ps below to 29 ps above the aim. Each tap or gate tap
# whose registers lie more than half a pad stage off the aim on a second
# route loses a pad stage in front of it, or gains one, and each partition
# pin's last stage is trimmed again on that route.
set points [routed_points $partitions slow]
set moved 0
dict for {point mean} $points {
  if {![regexp {^clock_(tap|gates)_} $point]} {
    continue
  }
  set input [[$block findInst $point] findITerm A]
  set driver [[$input getNet] getFirstOutput]
  set padded [expr {$driver ne "NULL" && [string match clock_pad_* [[$driver getInst] getName]] &&
                    [llength [[$input getNet] getITerms]] == 2}]
  if {$mean - $target > 12.5 && $padded} {
    clock_unpad [$driver getInst]
    incr moved
  } elseif {$target - $mean > 12.5} {
    clock_pad $input $pad_master
    incr moved
  }
  puts [format "cts: second look %-24s %6.1f ps" $point $mean]
}
detailed_placement
estimate_parasitics -placement
sta::worst_slack_cmd max
set repinned [dict create]
dict for {partition driver} $drivers {
  dict set repinned $partition [expr {[dict get $points $partition] - [clock_arrival $partition/clk slow]}]
}
puts [format "cts: second look moved %d taps, partition pins trimmed to within %.1f ps of their aims" $moved \
  [trim_partition_pins $drivers $at_pin $pin_aim $trim_masters slow $repinned]]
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
source [file dirname $::env(TOP_FLOW)]/common/mirror.tcl
mirror_cells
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
