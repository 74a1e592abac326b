# ==============================================================================
# cts.tcl : clock tree, branch balance and post-tree repair
# ==============================================================================
source flow/common/setup.tcl
set boundary_drive 0
load_stage 7_detail_place
set block [ord::get_db_block]

# Insertion from the clock pin to the registers and SRAMs at the slow
# corner. The slice's tree, whose 147 clock gates take a level of their own,
# reaches about 232 ps, so both partition types are matched there and the
# eligibility partition is padded up to it.
set insertion_target 232.0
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

# ------------------------------------------------------------------ clock arrivals
source /opt/signoff/sdc.tcl

# Slow-corner arrival at an iterm, midway between early and late, on the
# timing of the last update. Empty where no clock edge reaches it.
proc slow_arrival {iterm} {
  set times [::clock_arrival::at_vertex [lindex [[get_pins [$iterm getName]] vertices] 0] rise]
  if {![dict exists $times clk slow]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $times clk slow]]
}

proc is_clock_sink {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    return [string match *clk [[$iterm getMTerm] getName]]
  }
  return [expr {[string match {*DF*} [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"}]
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

# Nets of the built tree that drive buffers or clock gates, each with the
# slow-corner arrival at its driver
proc tree_feeds {} {
  sta::worst_slack_cmd max
  set feeds {}
  foreach net [main_tree_nets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [regexp {^clk_(stage|tap)_} [[$driver getInst] getName]]} {
      continue
    }
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_clock_sink $iterm]} {
        set leaf 1
      }
    }
    set arrival [slow_arrival $driver]
    if {!$leaf && $arrival ne ""} {
      lassign [$driver getAvgXY] found x y
      lappend feeds [list $net $x $y $arrival]
    }
  }
  return $feeds
}

# Feeds are reached through a BUFx4 tap placed at their driver, so that the
# tree takes one pin and the tap drives the wire. Tap delay at the slow
# corner is about 28 ps plus 0.35 ps/um of wire. The aim is one delay stage
# ahead of the target, since lateness can only be cured by another move.
set tap_master   BUFx4_ASAP7_75t_L
set tap_delay    28.0
set tap_per_um   0.35
set stage_delay  20.0
set clock_target [expr {$insertion_target + $top_clock_delay}]

proc best_feed {feeds used x y delay} {
  global tap_delay tap_per_um stage_delay clock_target
  set best ""
  foreach feed $feeds {
    lassign $feed net feed_x feed_y arrival
    if {[dict exists $used $net] && [dict get $used $net] >= 2} {
      continue
    }
    set distance [ord::dbu_to_microns [expr {abs($x - $feed_x) + abs($y - $feed_y)}]]
    set predicted [expr {$arrival + $tap_delay + $tap_per_um * $distance + $delay}]
    set late [expr {$predicted - ($clock_target - $stage_delay)}]
    set cost [expr {($late > 0 ? 4.0 * $late : -$late) + 0.5 * $distance}]
    if {$best eq "" || $cost < [lindex $best 1]} {
      set best [list $net $cost $predicted $distance]
    }
  }
  return $best
}

set tap_count 0
proc tap_into {iterm feed} {
  global tap_master tap_count
  lassign [[$feed getFirstOutput] getAvgXY] found x y
  set inst [$iterm getInst]
  $iterm disconnect
  if {[string match clk_tap_* [$inst getName]]} {
    $iterm connect $feed
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
  } else {
    set tap [clock_buffer $tap_master clk_tap_$tap_count $feed $x $y]
    $iterm connect [[$tap findITerm Y] getNet]
    incr tap_count
  }
}

# ------------------------------------------------------------------ SRAMs on the register tree
# Each SRAM gets a clock buffer 1.5 um out from its pin edge in the pin
# channel, fed through a tap from the tree net whose arrival, plus about
# 25 ps for the buffer and the SRAM's 25 fF clock pins, lands nearest the
# aim with the least wire. The branch balance below trims it.
set sram_driver BUFx4_ASAP7_75t_L
estimate_parasitics -placement
set feeds [tree_feeds]
set grouped {}
foreach entry $sram_clock_pins {
  lassign $entry iterm root_name
  dict lappend grouped [[$iterm getInst] getName] $iterm
}
set used {}
dict for {name iterms} $grouped {
  set inst [$block findInst $name]
  lassign [[lindex $iterms 0] getAvgXY] found x y
  set box [$inst getBBox]
  set side [expr {abs($x - [$box xMin]) < abs($x - [$box xMax]) ? -1 : 1}]
  set x [expr {$x + $side * [ord::microns_to_dbu 1.5]}]

  lassign [best_feed $feeds $used $x $y 25.0] feed cost predicted distance
  set driver [clock_buffer $sram_driver clk_sram_[$inst getId] $feed $x $y]
  tap_into [$driver findITerm A] $feed
  dict incr used $feed
  foreach iterm $iterms {
    $iterm connect [[$driver findITerm Y] getNet]
  }
  puts [format "cts: %-58s fed from %-28s %6.1f um away" $name [$feed getName] $distance]
}
estimate_parasitics -placement

# ------------------------------------------------------------------ root padding
# The faster partition type is padded at its root so that both reach the
# same insertion. Buffers go in one at a time between the clock pin and the
# tree while the mean register arrival at the slow corner lies further below
# the target than the last buffer added. The rest is left to the branch
# stages, since a late tree can only be cured by moving branches.
proc insertion {} {
  expr {[mean_clock_arrival clk slow] - $::top_clock_delay}
}

set clock_port [$block findBTerm clk]
lassign [$clock_port getFirstPinLocation] found pin_x pin_y
set die [$block getDieArea]
set inward [expr {$pin_y - [$die yMin] < [ord::microns_to_dbu 1.0] ? [list 0 1] : [list -1 0]}]
set pad_count 0
set pad_step 30.0
set before [insertion]
set now $before
while {$insertion_target - $now > $pad_step && $pad_count < 40} {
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
  set pad_step [expr {[insertion] - $now}]
  set now [insertion]
}
puts [format "cts: insertion %.1f ps before padding, %.1f ps after %d pad buffers (target %.0f ps)" \
  $before $now $pad_count $insertion_target]

# ------------------------------------------------------------------ branch balance
# The tree builder balances gated branches against free ones in whole
# BUFx12 stages of about 35 ps, from its own estimate, and the branch means
# of the routed slice lay 58 ps apart at the slow corner. Every branch is
# therefore brought to the target on placement parasitics: a clock gate
# with what it drives, a leaf buffer of free registers, or an SRAM's clock
# buffer. An early branch gets BUFx2 delay stages at its input, and its
# last stage is then resized among the masters below for the last few ps.
# A size that was tried before and came out no better is not taken again,
# because the offsets below hold only roughly and a resize could swing to
# and fro. A late branch without stages moves to an earlier tree net
# through a tap, twice at most.
set branch_tolerance 6.0
set fine_tolerance   3.0

# Stage masters by delay, offset from BUFx2_L in ps
set stage_masters {
  BUFx3_ASAP7_75t_SL -4.8
  BUFx2_ASAP7_75t_SL -3.0
  BUFx3_ASAP7_75t_L  -2.2
  BUFx2_ASAP7_75t_L   0.0
  BUFx3_ASAP7_75t_R   2.5
  BUFx2_ASAP7_75t_R   5.3
  BUFx4_ASAP7_75t_L   7.2
  BUFx4_ASAP7_75t_R  14.4
}

# {input sinks} for every clock gate with registers below it, and for every
# buffer of the main tree whose net drives only registers or SRAM pins
proc clock_branches {} {
  set branches {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set sinks {}
    set queue [list [[$inst findITerm GCLK] getNet]]
    while {[llength $queue] > 0} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set output [[$iterm getInst] getFirstOutput]
        if {[is_clock_sink $iterm]} {
          lappend sinks $iterm
        } elseif {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
    if {[llength $sinks] > 0} {
      lappend branches [list [$inst findITerm CLK] $sinks]
    }
  }
  foreach net [main_tree_nets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set sinks {}
    set others 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set output [[$iterm getInst] getFirstOutput]
      if {[is_clock_sink $iterm]} {
        lappend sinks $iterm
      } elseif {$output eq "NULL" || [$output getNet] ne "NULL"} {
        incr others
      }
    }
    if {$others == 0 && [llength $sinks] > 0} {
      lappend branches [list [[$driver getInst] findITerm A] $sinks]
    }
  }
  return $branches
}

# The iterm that takes the branch's clock off the built tree, past its
# own stages and tap
proc branch_head {input} {
  set head $input
  while {1} {
    set driver [[$head getNet] getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^clk_(stage|tap)_} [[$driver getInst] getName]]} {
      return $head
    }
    set head [[$driver getInst] findITerm A]
  }
}

proc last_stage {input} {
  set driver [[$input getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match clk_stage_* [[$driver getInst] getName]]} {
    return [$driver getInst]
  }
  return ""
}

set stage_count 0
proc add_stage {input} {
  global stage_count
  lassign [$input getAvgXY] found x y
  set net [$input getNet]
  $input disconnect
  set stage [clock_buffer BUFx2_ASAP7_75t_L clk_stage_$stage_count $net $x $y]
  $input connect [[$stage findITerm Y] getNet]
  incr stage_count
}

set branches [clock_branches]
set moves {}
set tried {}
for {set round 0} {$round < 14} {incr round} {
  set feeds [tree_feeds]
  set used {}
  set added 0
  set resized 0
  set moved 0
  set spread {}
  foreach branch $branches {
    lassign $branch input sinks
    set sum 0.0
    foreach sink $sinks {
      set sum [expr {$sum + [slow_arrival $sink]}]
    }
    set mean [expr {$sum / [llength $sinks]}]
    set early [expr {$clock_target - $mean}]
    lappend spread $early
    set stage [last_stage $input]

    if {$stage ne ""} {
      set master [[$stage getMaster] getName]
      set want [expr {[dict get $stage_masters $master] + $early}]
      if {$want > 14.4 + $stage_delay / 2} {
        add_stage $input
        incr added
        continue
      }
      dict set tried $input $master $early
      set best $master
      foreach {candidate offset} $stage_masters {
        if {[dict exists $tried $input $candidate] && abs([dict get $tried $input $candidate]) >= abs($early)} {
          continue
        }
        if {abs($offset - $want) < abs([dict get $stage_masters $best] - $want)} {
          set best $candidate
        }
      }
      set gain [expr {abs([dict get $stage_masters $master] - $want) - abs([dict get $stage_masters $best] - $want)}]
      if {abs($early) > $fine_tolerance && $gain > 1.5} {
        $stage swapMaster [[ord::get_db] findMaster $best]
        incr resized
      }
    } elseif {-$early > $branch_tolerance && (![dict exists $moves $input] || [dict get $moves $input] < 2)} {
      set head [branch_head $input]
      lassign [$head getAvgXY] found x y
      set best [best_feed $feeds $used $x $y [expr {$mean - [slow_arrival $head]}]]
      if {$best ne ""} {
        lassign $best feed cost predicted
        if {$predicted < $mean - 5 && $predicted > $clock_target - 3 * $stage_delay} {
          tap_into $head $feed
          dict incr moves $input
          dict incr used $feed
          incr moved
        }
      }
    } elseif {$early > $stage_delay / 2} {
      for {set i 0} {$i < max(1, int($early / $stage_delay))} {incr i} {
        add_stage $input
        incr added
      }
    }
  }
  puts [format "cts: balance round %2d, branch means %+6.1f to %+6.1f ps, %3d stages added, %3d resized, %3d moved" \
    $round [expr {-[tcl::mathfunc::max {*}$spread]}] [expr {-[tcl::mathfunc::min {*}$spread]}] $added $resized $moved]
  if {$added + $resized + $moved == 0} {
    break
  }
  estimate_parasitics -placement
}
global_connect

# ------------------------------------------------------------------ legalization
detailed_placement
estimate_parasitics -placement
sta::worst_slack_cmd max
set groups {}
foreach branch [clock_branches] {
  foreach sink [lindex $branch 1] {
    set master [[$sink getInst] getMaster]
    dict lappend groups [expr {[$master isBlock] ? [$master getName] : "registers"}] \
      [expr {[slow_arrival $sink] - $top_clock_delay}]
  }
}
dict for {group values} $groups {
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  puts [format "cts: insertion %-20s %5d pins %6.1f %6.1f %6.1f ps, spread %5.1f ps" \
    $group [llength $values] $low $mean $high [expr {$high - $low}]]
}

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
source flow/common/mirror.tcl
mirror_cells
check_placement -verbose
global_connect

report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

save_stage 8_cts
