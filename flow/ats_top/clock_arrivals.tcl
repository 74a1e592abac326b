# ============================================================================
# clock_arrivals.tcl : clock arrival by sink group of the top
# ============================================================================

# ------------------------------------------------------------ arrival
# Rising arrival in ps at a clock pin, midway between early and late as
# the port budgets count it, or "" where no edge arrives
proc clock_arrival {pin_name corner} {
  set times [::clock_arrival::at_vertex [lindex [[get_pins $pin_name] vertices] 0] rise]
  if {![dict exists $times clk $corner]} {
    return ""
  }
  return [expr {[dict get $times clk $corner] * 1e12}]
}

# ------------------------------------------------------------ gating
# The clock gate that a clock input is reached through, or "free". A gate's
# own clock input counts as reached through that gate.
proc clock_gate_of {iterm} {
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    return [[$iterm getInst] getName]
  }
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return free
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return free
}

# ------------------------------------------------------------ groups
proc clock_statistics {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$sorted] / [llength $sorted]}]
  return [list [lindex $sorted 0] $mean [lindex $sorted end]]
}

# Partition pins one by one, then the top's registers as free and gated
# branches, with the gates' own clock pins
proc report_clock_groups {corner} {
  sta::worst_slack_cmd max
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set pin [$inst getName]/clk
      set arrival [clock_arrival $pin $corner]
      if {$arrival ne ""} {
        puts [format "clock: %-34s %7.1f" $pin $arrival]
      }
    }
  }

  set groups [dict create]
  set gates  {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match ICG* $name]} {
      set arrival [clock_arrival [$inst getName]/CLK $corner]
      if {$arrival ne ""} {
        lappend gates $arrival
      }
      continue
    }
    if {![string match SDFH* $name] && ![string match DFF* $name]} {
      continue
    }
    set iterm [$inst findITerm CLK]
    set arrival [clock_arrival [$iterm getName] $corner]
    if {$arrival eq ""} {
      continue
    }
    set gate [clock_gate_of $iterm]
    dict lappend groups [expr {$gate eq "free" ? "free" : "gated"}] $arrival
    dict lappend groups all $arrival
  }

  foreach group {free gated all} {
    if {![dict exists $groups $group]} {
      continue
    }
    set values [dict get $groups $group]
    puts [format "clock: %-6s registers %5d  min %6.1f  mean %6.1f  max %6.1f" \
      $group [llength $values] {*}[clock_statistics $values]]
  }
  if {[llength $gates]} {
    puts [format "clock: gate   CLK pins  %5d  min %6.1f  mean %6.1f  max %6.1f" \
      [llength $gates] {*}[clock_statistics $gates]]
  }
}
