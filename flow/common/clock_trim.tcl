# ==============================================================================
# clock_trim.tcl : branch trims of a routed tree by threshold voltage
# ==============================================================================

# ------------------------------------------------------------------ sinks
proc trim_is_sink {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    return [string match *clk [[$iterm getMTerm] getName]]
  }
  return [expr {[string match {*DF*} [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"}]
}

# Slow-corner arrival at a sink without derates, midway between early and
# late, as the sign-off skew takes it
proc trim_arrival {iterm} {
  set vertex [lindex [[get_pins [$iterm getName]] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise]
  if {![dict exists $times clk slow]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $times clk slow]]
}

# The clock input of a tree cell, and whether it is a clock gate
proc trim_input {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [$inst findITerm CLK]
  }
  return [$inst findITerm A]
}

# ------------------------------------------------------------------ branches
# A branch is a clock gate with everything below it, or a tree buffer that
# drives sinks and no gate. Its own cells are those below its head, the
# head, and the cells above it whose output drives nothing else, such as
# the tree stage's pad stages. A swap on them moves only its own sinks.
proc trim_branches {} {
  set block [ord::get_db_block]
  set branches [dict create]
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || ![trim_is_sink $iterm]} {
        continue
      }
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set head [$driver getInst]
      set path {}
      set cell $head
      while {1} {
        if {[string match ICG* [[$cell getMaster] getName]]} {
          set head $cell
          break
        }
        set input [trim_input $cell]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
          break
        }
        set up [[$input getNet] getFirstOutput]
        if {$up eq "NULL" || [[[$up getInst] getMaster] isBlock]} {
          break
        }
        lappend path $cell
        set cell [$up getInst]
      }
      if {![string match ICG* [[$head getMaster] getName]]} {
        set head [$driver getInst]
        set path {}
      }
      set name [$head getName]
      if {![dict exists $branches $name]} {
        dict set branches $name [dict create head $head below {} sinks {}]
      }
      set branch [dict get $branches $name]
      dict lappend branch sinks $iterm
      set cells [dict get $branch below]
      foreach cell $path {
        if {$cell ni $cells} {
          lappend cells $cell
        }
      }
      dict set branch below $cells
      dict set branches $name $branch
    }
  }

  # Single-fanout cells above each head
  dict for {name branch} $branches {
    set chain {}
    set cell [dict get $branch head]
    while {1} {
      set input [trim_input $cell]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        break
      }
      set net [$input getNet]
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      set up [$net getFirstOutput]
      if {$loads != 1 || $up eq "NULL"} {
        break
      }
      set cell [$up getInst]
      if {![string match BUF* [[$cell getMaster] getName]]} {
        break
      }
      lappend chain $cell
    }
    dict set branches $name chain $chain
  }
  return $branches
}

proc trim_measure {branch} {
  set low Inf
  set high -Inf
  foreach sink [dict get $branch sinks] {
    set arrival [trim_arrival $sink]
    if {$arrival eq ""} {
      continue
    }
    set low  [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
  }
  return [list $low $high]
}

# ------------------------------------------------------------------ swaps
# One threshold step on a master name: SL faster than L faster than R
proc trim_step {master direction} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> base vt]} {
    return ""
  }
  set ladder {SL L R}
  set index [expr {[lsearch $ladder $vt] + ($direction eq "slower" ? 1 : -1)}]
  if {$index < 0 || $index > 2} {
    return ""
  }
  return $base[lindex $ladder $index]
}

# Groups of cells that take one step together: each cell of the chain and
# the head alone, then every cell below the head at once
proc trim_groups {branch} {
  set groups {}
  foreach cell [concat [dict get $branch chain] [list [dict get $branch head]]] {
    lappend groups [list $cell]
  }
  if {[llength [dict get $branch below]] > 0} {
    lappend groups [dict get $branch below]
  }
  return $groups
}

proc trim_swap {cells direction} {
  set done {}
  foreach cell $cells {
    set master [[$cell getMaster] getName]
    set next [trim_step $master $direction]
    if {$next eq ""} {
      foreach entry $done {
        lassign $entry undo old
        $undo swapMaster [[ord::get_db] findMaster $old]
      }
      return {}
    }
    $cell swapMaster [[ord::get_db] findMaster $next]
    lappend done [list $cell $master]
  }
  return $done
}

proc trim_undo {done} {
  foreach entry $done {
    lassign $entry cell master
    $cell swapMaster [[ord::get_db] findMaster $master]
  }
}

# ------------------------------------------------------------------ trim
set trim_margin 2.0

proc trim_slack_kept {floors} {
  dict for {key floor} $floors {
    lassign [split $key ,] scene side
    if {[sta::worst_slack -corner $scene -$side] < $floor - 0.05} {
      return 0
    }
  }
  return 1
}

# Spread over every branch, with the branches that hold the earliest and
# the latest sink
proc trim_spread {ranges} {
  set low Inf
  set high -Inf
  set early ""
  set late ""
  dict for {name range} $ranges {
    lassign $range first last
    if {$first < $low} {
      set low $first
      set early $name
    }
    if {$last > $high} {
      set high $last
      set late $name
    }
  }
  return [list [expr {$high - $low}] $early $late $low $high]
}

# The branch holding the latest sink is made faster, or the one holding the
# earliest slower, one swap at a time, while the spread over every sink
# shrinks. A swap that widens it is undone and that branch is set aside on
# that side. Swaps keep every footprint and pin, so no wire changes.
proc trim_clock_branches {max_swaps} {
  set branches [trim_branches]
  set ranges [dict create]
  dict for {name branch} $branches {
    dict set ranges $name [trim_measure $branch]
  }
  lassign [trim_spread $ranges] spread early late low high
  puts [format "trim: %d branches, sinks %.1f to %.1f ps, spread %.1f ps" \
    [dict size $branches] $low $high $spread]
  set before $spread

  # A swap must not take setup or hold below where they stood, or below the
  # ECO's margin where they stood above it, so that trims alone need no
  # repair and no route
  set floors [dict create]
  foreach scene $::corners {
    foreach side {max min} {
      dict set floors $scene,$side [expr {min([sta::worst_slack -corner $scene -$side], $::trim_margin)}]
    }
  }

  set stuck [dict create]
  set swaps 0
  while {$swaps < $max_swaps} {
    lassign [trim_spread $ranges] spread early late
    set moves {}
    if {![dict exists $stuck $late,faster]} {
      lappend moves [list $late faster]
    }
    if {![dict exists $stuck $early,slower]} {
      lappend moves [list $early slower]
    }
    if {[llength $moves] == 0} {
      break
    }
    set kept 0
    foreach move $moves {
      lassign $move name direction
      set branch [dict get $branches $name]
      foreach group [trim_groups $branch] {
        set done [trim_swap $group $direction]
        if {[llength $done] == 0} {
          continue
        }
        sta::worst_slack_cmd max
        set trial [dict replace $ranges $name [trim_measure $branch]]
        lassign [trim_spread $trial] new_spread
        if {$new_spread < $spread - 0.05 && [trim_slack_kept $floors]} {
          set ranges $trial
          incr swaps [llength $done]
          set kept 1
          break
        }
        trim_undo $done
      }
      if {$kept} {
        break
      }
      dict set stuck $name,$direction 1
    }
    if {!$kept} {
      continue
    }
  }
  sta::worst_slack_cmd max
  dict for {name branch} $branches {
    dict set ranges $name [trim_measure $branch]
  }
  lassign [trim_spread $ranges] spread early late low high
  puts [format "trim: %d swaps, sinks %.1f to %.1f ps, spread %.1f ps (%.1f ps before)" \
    $swaps $low $high $spread $before]
  return $swaps
}
