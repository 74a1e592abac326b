# ============================================================================
# clock_balance.tcl : leaf padding and partition trunk of the top tree
# ============================================================================

# ------------------------------------------------------------ leaf nets
# {net {input_pin mean registers}} for every net that clocks the top's
# registers. The input pin is the driver's own clock input (A of a buffer,
# CLK of a clock gate), where a pad stage delays the whole leaf. It is
# empty where the net also feeds further clock buffers, whose leaves a
# stage there would delay too.
proc clock_leaves {corner} {
  sta::worst_slack_cmd max
  set block [ord::get_db_block]
  set sums [dict create]
  set pins [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDFH* $master] && ![string match DFF* $master]} {
      continue
    }
    set iterm [$inst findITerm CLK]
    set arrival [clock_arrival [$iterm getName] $corner]
    if {$arrival eq ""} {
      continue
    }
    dict lappend sums [[$iterm getNet] getName] $arrival
    dict lappend pins [[$iterm getNet] getName] [$iterm getName]
  }
  set leaves [dict create]
  dict for {name arrivals} $sums {
    set net [$block findNet $name]
    set inst [[$net getFirstOutput] getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set registers [dict get $pins $name]
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    set pad_pin [expr {$loads == [llength $registers] ? [$inst findITerm $input] : ""}]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    dict set leaves $name [list $pad_pin $mean $registers]
  }
  return $leaves
}

# ------------------------------------------------------------ pad stage
# A clock buffer put between an input pin and its net, beside the pin
set clock_pad_count 0
proc clock_pad {iterm master} {
  set name clock_pad_[incr ::clock_pad_count]
  set block  [ord::get_db_block]
  set net    [$iterm getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  $iterm disconnect
  $iterm connect $output
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  lassign [$iterm getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# A clock buffer that takes the named register pins off their net, beside
# the first of them
proc clock_split {pin_names master} {
  set name clock_pad_[incr ::clock_pad_count]
  set block  [ord::get_db_block]
  set first  [$block findITerm [lindex $pin_names 0]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect [$first getNet]
  [$buffer findITerm Y] connect $output
  foreach pin_name $pin_names {
    set iterm [$block findITerm $pin_name]
    $iterm disconnect
    $iterm connect $output
  }
  lassign [$first getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# ------------------------------------------------------------ gate padding
# Stages go in ahead of a clock gate while its latest leaf lies more than
# half a stage before the target, which serves all its leaves at once
proc pad_clock_gates {target master corner} {
  set count 0
  for {set round 0} {$round < 12} {incr round} {
    set latest [dict create]
    dict for {name entry} [clock_leaves $corner] {
      set gate [clock_gate_of [[ord::get_db_block] findITerm [lindex $entry 2 0]]]
      if {$gate eq "free"} {
        continue
      }
      set mean [lindex $entry 1]
      if {![dict exists $latest $gate] || $mean > [dict get $latest $gate]} {
        dict set latest $gate $mean
      }
    }
    set added 0
    dict for {gate mean} $latest {
      if {$target - $mean > 10.0} {
        clock_pad [[[ord::get_db_block] findInst $gate] findITerm CLK] $master
        incr added
      }
    }
    incr count $added
    if {$added == 0} {
      break
    }
    estimate_parasitics -placement
  }
  return $count
}

# ------------------------------------------------------------ leaf padding
# Stages go in ahead of every leaf whose mean arrival lies more than half
# a stage before the target, one round at a time, so that each round is
# measured on the stages of the last.
proc pad_clock_leaves {target master corner} {
  set count 0
  for {set round 0} {$round < 12} {incr round} {
    set added 0
    dict for {name entry} [clock_leaves $corner] {
      lassign $entry iterm mean registers
      if {$target - $mean <= 10.0} {
        continue
      }
      if {$iterm ne ""} {
        clock_pad $iterm $master
      } else {
        clock_split $registers $master
      }
      incr added
    }
    incr count $added
    if {$added == 0} {
      break
    }
    estimate_parasitics -placement
  }
  return $count
}

# ------------------------------------------------------------ partition insertion
# Rising clock pin to register insertion of a partition view, midway
# between the Liberty clock tree paths (min_clock_tree_path and
# max_clock_tree_path), in ps
proc view_insertion {liberty_file} {
  set channel [open $liberty_file]
  set text [read $channel]
  close $channel
  set times {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    if {![regexp "timing_type : $kind;\[^\}\]*cell_rise\[^\"\]*\"(\[0-9.\]+)\"" $text -> value]} {
      error "clock_balance: no $kind in $liberty_file"
    }
    lappend times $value
  }
  return $times
}

# ------------------------------------------------------------ partition pins
# Each partition pin is padded ahead of its driver until it arrives at
# the target less the partition's insertion, so that every partition's
# registers centre on the top's
proc pad_partition_pins {drivers insertions target master corner} {
  for {set round 0} {$round < 12} {incr round} {
    sta::worst_slack_cmd max
    set added 0
    dict for {partition driver} $drivers {
      set wanted [expr {$target - [dict get $insertions $partition]}]
      set arrival [clock_arrival $partition/clk $corner]
      if {$wanted - $arrival > 10.0} {
        clock_pad [$driver findITerm A] $master
        incr added
      }
    }
    if {$added == 0} {
      break
    }
    estimate_parasitics -placement
  }
}
