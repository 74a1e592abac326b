# ==============================================================================
# cts.tcl : clock tree, root padding and post-tree repair
# ==============================================================================
source flow/common/setup.tcl
set boundary_drive 0
load_stage 7_detail_place
set block [ord::get_db_block]

# Insertion from the clock pin to the registers and SRAMs at the slow
# corner. The slice's tree, whose 147 clock gates take a level of their own,
# reaches about 232 ps against the 220 ps budget, so both partition types
# are matched there and the eligibility partition is padded up to it.
set insertion_target 232.0
set half_stage       10.0
set pad_master       BUFx4_ASAP7_75t_L
set clock_buffers    {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# ------------------------------------------------------------------ SRAM clock pins
# The tree builder puts macros on a tree of their own, which clocks them well
# ahead of the flops. Their clock pins are taken off the net here and hung
# on the register tree after it is built.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[string match *clk [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend sram_clock_pins [list $iterm [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}

# ------------------------------------------------------------------ tree
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------ non-default rules
# The tree builder gives the root net of every tree a double-spacing rule,
# the small tree below each clock gate too: 302 nets in the slice. Those
# run down to the pins in the heap's flop arrays, and 62 of the 70 router
# markers left after five iterations there touched a clock net. Only the
# main tree, reached from the clock port through buffers, keeps its rule.
proc main_tree_nets {} {
  set block [ord::get_db_block]
  set nets {}
  set queue [list [[$block findBTerm clk] getNet]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set output [[$iterm getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $nets
}
set main_nets [main_tree_nets]
set freed 0
set kept 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} {
    continue
  }
  if {$net in $main_nets} {
    incr kept
  } else {
    $net setNonDefaultRule NULL
    incr freed
  }
}
puts "cts: non-default rule kept on $kept main tree nets, taken off $freed"

# ------------------------------------------------------------------ SRAMs on the register tree
# Each SRAM gets a clock buffer beside its pins, fed from the register tree
# net whose driver is nearest, reached from the root net through buffers
# only, so that no SRAM lands behind a clock gate. Delay buffers then go in
# ahead of it until the SRAM's clock arrives within half a stage of the mean
# register arrival at the slow corner.
source /opt/signoff/sdc.tcl
set sram_driver BUFx4_ASAP7_75t_L

proc tree_nets {root_name} {
  set nets {}
  set queue [list [[ord::get_db_block] findNet $root_name]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        lappend nets [list $net [$iterm getAvgXY] [$iterm getName]]
      } elseif {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $nets
}

# A clock buffer at (x, y) from net in to a new net out
proc clock_buffer {master name input x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Empty where no clock edge reaches the pin
proc slow_arrival {pin_name} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [[get_pins $pin_name] vertices] 0] rise]
  if {![dict exists $times clk slow]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $times clk slow]]
}

# Candidate feeds are the tree's nets as the tool built them, each with the
# slow-corner arrival at its driver
estimate_parasitics -placement
set register_mean [mean_clock_arrival clk slow]
set grouped {}
foreach entry $sram_clock_pins {
  lassign $entry iterm root_name
  dict lappend grouped [[$iterm getInst] getName] $iterm
  dict set roots [[$iterm getInst] getName] $root_name
}
set feeds {}
foreach root_name [lsort -unique [dict values $roots]] {
  foreach candidate [tree_nets $root_name] {
    lassign $candidate net location driver_pin
    set arrival [slow_arrival $driver_pin]
    if {$arrival ne ""} {
      dict lappend feeds $root_name [list $net $location $arrival]
    }
  }
}

proc best_feed {candidates x y delay} {
  global register_mean
  set best ""
  foreach candidate $candidates {
    lassign $candidate net location arrival
    lassign $location found net_x net_y
    set distance [ord::dbu_to_microns [expr {abs($net_x - $x) + abs($net_y - $y)}]]
    set offset [expr {$arrival + $delay - $register_mean}]
    set cost [expr {($offset > 0 ? 4.0 * $offset : -$offset) + 0.5 * $distance}]
    if {$best eq "" || $cost < $best_cost} {
      set best $net
      set best_cost $cost
      set best_distance [ord::microns_to_dbu $distance]
    }
  }
  return [list $best $best_distance]
}

# One driver an SRAM, 1.5 um out from its pin edge in the pin channel. The
# feed is the net whose arrival, plus about 25 ps for the driver and the
# SRAM's 25 fF clock pins, lands at or just before the register mean with
# the least wire. Lateness costs four times earliness, since only delay
# can be added afterwards.
set sram_drivers {}
dict for {name iterms} $grouped {
  set inst [$block findInst $name]
  lassign [[lindex $iterms 0] getAvgXY] found x y
  set box [$inst getBBox]
  set side [expr {abs($x - [$box xMin]) < abs($x - [$box xMax]) ? -1 : 1}]
  set x [expr {$x + $side * [ord::microns_to_dbu 1.5]}]

  lassign [best_feed [dict get $feeds [dict get $roots $name]] $x $y 25.0] best best_distance
  set driver [clock_buffer $sram_driver clk_sram_[$inst getId] $best $x $y]
  foreach iterm $iterms {
    $iterm connect [[$driver findITerm Y] getNet]
  }
  dict set sram_drivers $name [list $driver [[lindex $iterms 0] getName] $x $y 0]
  puts [format "cts: %-58s fed from %-28s %6.1f um away" $name [$best getName] \
    [ord::dbu_to_microns $best_distance]]
}
estimate_parasitics -placement

# The driver's delay with its wire and the SRAM's pins comes out well above
# the estimate, so each late SRAM moves once to an earlier feed chosen with
# its measured delay
set moved 0
dict for {name entry} $sram_drivers {
  lassign $entry driver pin x y count
  set late [expr {[slow_arrival $pin] - $register_mean}]
  if {$late > 9.0} {
    set delay [expr {[slow_arrival $pin] - [slow_arrival [[$driver findITerm A] getName]]}]
    lassign [best_feed [dict get $feeds [dict get $roots $name]] $x $y $delay] best best_distance
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect $best
    puts [format "cts: %-58s %+6.1f ps late, moved to %-28s %6.1f um away" $name $late [$best getName] \
      [ord::dbu_to_microns $best_distance]]
    incr moved
  }
}
if {$moved > 0} {
  estimate_parasitics -placement
}

# Delay stages ahead of a driver until the SRAM is within half a stage of
# the register mean
for {set round 0} {$round < 12} {incr round} {
  set added 0
  dict for {name entry} $sram_drivers {
    lassign $entry driver pin x y count
    set early [expr {$register_mean - [slow_arrival $pin]}]
    if {$early > 9.0} {
      set input [[$driver findITerm A] getNet]
      set stage [clock_buffer $sram_driver clk_sram_[[$block findInst $name] getId]_$count $input $x $y]
      [$driver findITerm A] disconnect
      [$driver findITerm A] connect [[$stage findITerm Y] getNet]
      dict set sram_drivers $name [list $stage $pin $x $y [expr {$count + 1}]]
      incr added
    }
  }
  if {$added == 0} {
    break
  }
  estimate_parasitics -placement
}
dict for {name entry} $sram_drivers {
  lassign $entry driver pin x y count
  puts [format "cts: %-58s %2d delay stages, %+6.1f ps from the register mean" $name $count \
    [expr {[slow_arrival $pin] - $register_mean}]]
}

# ------------------------------------------------------------------ root padding
# The faster partition type is padded at its root so that both reach the
# same insertion. Buffers go in one at a time between the clock pin and the
# tree, until the mean register arrival at the slow corner is within half a
# stage of the target.
proc insertion {} {
  expr {[mean_clock_arrival clk slow] - $::top_clock_delay}
}

set clock_port [$block findBTerm clk]
lassign [$clock_port getFirstPinLocation] found pin_x pin_y
set die [$block getDieArea]
set inward [expr {$pin_y - [$die yMin] < [ord::microns_to_dbu 1.0] ? [list 0 1] : [list -1 0]}]
set pad_count 0
set before [insertion]
set now $before
while {$insertion_target - $now > $half_stage && $pad_count < 40} {
  set port_net [$clock_port getNet]
  set pad [odb::dbInst_create $block [[ord::get_db] findMaster $pad_master] clk_pad_$pad_count]
  set pad_net [odb::dbNet_create $block clk_pad_net_$pad_count]
  $pad_net setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $pad_net
  }
  [$pad findITerm A] connect $port_net
  [$pad findITerm Y] connect $pad_net
  set offset [ord::microns_to_dbu [expr {1.0 + 0.3 * $pad_count}]]
  $pad setLocation [expr {$pin_x + [lindex $inward 0] * $offset}] [expr {$pin_y + [lindex $inward 1] * $offset}]
  $pad setPlacementStatus PLACED
  incr pad_count
  estimate_parasitics -placement
  set now [insertion]
}
global_connect
puts [format "cts: insertion %.1f ps before padding, %.1f ps after %d pad buffers (target %.0f ps)" \
  $before $now $pad_count $insertion_target]

# ------------------------------------------------------------------ legalization
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------ scan order on the tree
# Chains are taken clock branch by clock branch, so that most scan links
# need no hold buffer (flow/common/scan_reorder.tcl)
source flow/common/scan_reorder.tcl
reorder_scan_chains $build_dir/scan_chains.txt $build_dir/scan_chains_cts.txt

# ------------------------------------------------------------------ constraints on the tree
# The SDC is read again with the tree built, so that the port budgets count
# from the mean register arrival and follow the tree
set ::clock_tree_built 1
unset boundary_drive
read_constraints func
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ------------------------------------------------------------------ repair
# Setup at the slow corner, hold at the fast one. The SRAM inputs need about
# 50 ps of hold, and scan links between gated branches need some too. The
# buffer cap (a share of instances) keeps hold buffers under a tenth of the
# cell area. Reaching it stops repair with an error, so it is caught and the
# misses stay in the reports.
proc repair_hold {} {
  if {[catch {repair_timing -hold -hold_margin 10 -max_buffer_percent 15} message]} {
    puts "repair: hold repair stopped: $message"
  }
}

repair_design
repair_timing -setup -setup_margin 5 -skip_pin_swap
repair_hold
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 5 -skip_pin_swap
repair_hold
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

save_stage 8_cts
