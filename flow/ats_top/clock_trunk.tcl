# ============================================================================
# clock_trunk.tcl : clock trunk along the top's channels
# ============================================================================

# ------------------------------------------------------------ regions
# Channel centre lines and region edges in dbu, from the partitions'
# outlines. Over a partition the top has only M7, so every region is
# reached along these lines.
proc clock_channels {} {
  set block [ord::get_db_block]
  set elig   [[$block findInst u_elig] getBBox]
  set north  [[$block findInst u_slice0] getBBox]
  set south  [[$block findInst u_slice2] getBBox]
  set east   [[$block findInst u_slice1] getBBox]
  set die    [$block getDieArea]
  return [dict create \
    west_x   [expr {[$elig xMin] / 2}] \
    elig_x0  [$elig xMin] \
    elig_x1  [$elig xMax] \
    elig_y0  [$elig yMin] \
    south_y  [expr {[$elig yMin] / 2}] \
    middle_x [expr {([$elig xMax] + [$north xMin]) / 2}] \
    column_x [list [$north xMin] [$north xMax] [$east xMin] [$east xMax]] \
    spine_y  [expr {([$south yMax] + [$north yMin]) / 2}] \
    spine_y0 [$south yMax] \
    spine_y1 [$north yMin] \
    centre_x [expr {([$north xMax] + [$east xMin]) / 2}] \
    east_x   [expr {([$east xMax] + [$die xMax]) / 2}] \
    die_y    [$die yMax]]
}

# The top region that holds a point, or "" over a partition
proc clock_region {channels x y} {
  dict with channels {
    lassign $column_x left_x0 left_x1 right_x0 right_x1
    if {$x < $elig_x0} {
      return west
    }
    if {$x < $elig_x1} {
      return [expr {$y < $elig_y0 ? "south" : ""}]
    }
    if {$x < $left_x0} {
      return middle
    }
    if {$x >= $right_x1} {
      return east
    }
    if {$x >= $left_x1 && $x < $right_x0} {
      return centre
    }
    if {$y >= $spine_y0 && $y < $spine_y1} {
      return [expr {$x < $left_x1 ? "spine_west" : "spine_east"}]
    }
  }
  return ""
}

# ------------------------------------------------------------ trunk stage
# A clock buffer at a point (dbu) that drives a new net from the given one
proc clock_trunk_stage {name master x y input} {
  set block  [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  return $output
}

# ------------------------------------------------------------ clock gates
# Each clock gate is moved to the middle of its registers, and a gate
# whose registers lie in more than one region gets a copy in every other
# region, with the same enables, for the registers there. Several ingress
# entries keep a few registers at the spine's west end, and one tree
# across u_elig reached them through the south channel up to 300 ps late.
proc split_clock_gates {channels} {
  set block  [ord::get_db_block]
  set copies 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} {
      continue
    }
    set groups [dict create]
    foreach iterm [$gated getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      dict lappend groups [clock_region $channels $x $y] $iterm
    }
    if {[dict size $groups] == 0} {
      continue
    }
    set largest ""
    dict for {region members} $groups {
      if {$largest eq "" || [llength $members] > [llength [dict get $groups $largest]]} {
        set largest $region
      }
    }
    dict for {region members} $groups {
      set sum_x 0
      set sum_y 0
      foreach iterm $members {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      set x [expr {$sum_x / [llength $members]}]
      set y [expr {$sum_y / [llength $members]}]
      if {$region eq $largest || $region eq ""} {
        if {$region eq $largest} {
          $inst setLocation $x $y
          $inst setPlacementStatus PLACED
        }
        continue
      }
      set name [$inst getName]_$region
      set copy [odb::dbInst_create $block [$inst getMaster] $name]
      set net  [odb::dbNet_create $block [$gated getName]_$region]
      $net setSigType CLOCK
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      [$copy findITerm GCLK] connect $net
      foreach iterm $members {
        $iterm disconnect
        $iterm connect $net
      }
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      incr copies
    }
  }
  return $copies
}

# ------------------------------------------------------------ tap padding
# Stages go in ahead of each region tap until its latest leaf lies within
# half a stage of the target. A region near the port is short by up to
# 300 ps, so each round adds as many stages as the shortfall holds.
proc pad_clock_taps {taps target master stage corner {offsets {}}} {
  set count 0
  for {set round 0} {$round < 8} {incr round} {
    set latest [dict create]
    dict for {name entry} [clock_leaves $corner $offsets] {
      set tap [clock_tap_of [[ord::get_db_block] findNet $name] $taps]
      if {$tap eq ""} {
        continue
      }
      set mean [lindex $entry 1]
      if {![dict exists $latest $tap] || $mean > [dict get $latest $tap]} {
        dict set latest $tap $mean
      }
    }
    set added 0
    dict for {tap mean} $latest {
      set stages [expr {int(0.8 * ($target - $mean) / $stage)}]
      if {$stages == 0 && $target - $mean > $stage / 2.0} {
        set stages 1
      }
      for {set k 0} {$k < $stages} {incr k} {
        clock_pad [[[ord::get_db_block] findInst $tap] findITerm A] $master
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

# The region tap above a net, or ""
proc clock_tap_of {net taps} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[$inst getName] in $taps} {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# ------------------------------------------------------------ routed offsets
# Global route puts the trunk's west leg and the taps of the west strip up
# to 47 ps later than they come out routed and extracted, and the east leg
# a few ps earlier. Each leaf and partition pin is therefore corrected by
# the error that the last routed top showed at its tap, gate tap or pin
# (clock_corrections.tcl, made by clock_calibration.tcl).
source [file join [file dirname [info script]] clock_corrections.tcl]

# The region tap or gate tap above a net, or ""
proc clock_point_of {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[regexp {^clock_(tap|gates)_} [$inst getName]]} {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Global-route error (ps) of a leaf net, from its tap and the registers below
proc leaf_correction {name} {
  set point [clock_point_of [[ord::get_db_block] findNet $name]]
  if {![dict exists $::clock_corrections $point]} {
    return 0.0
  }
  return [tcl::mathop::+ {*}[dict get $::clock_corrections $point]]
}

# Corrected global-route less placement arrival (ps) of every leaf net and
# partition pin, with a routed target from the latest of them and the aim
proc routed_offsets {partitions insertions corner aim} {
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25
  global_route -congestion_iterations 50
  estimate_parasitics -global_routing
  set routed [clock_leaves $corner]
  set pins [dict create]
  foreach partition $partitions {
    set correction 0.0
    if {[dict exists $::clock_corrections $partition]} {
      set correction [lindex [dict get $::clock_corrections $partition] 0]
    }
    dict set pins $partition [expr {[clock_arrival $partition/clk $corner] - $correction}]
  }
  grt::clear_route_guides
  estimate_parasitics -placement
  set offsets [dict create]
  set target $aim
  set latest "the aim"
  dict for {name entry} [clock_leaves $corner] {
    set late [expr {[lindex [dict get $routed $name] 1] - [leaf_correction $name]}]
    dict set offsets $name [expr {$late - [lindex $entry 1]}]
    if {$late > $target} {
      set target $late
      set latest $name
    }
  }
  foreach partition $partitions {
    dict set offsets $partition [expr {[dict get $pins $partition] - [clock_arrival $partition/clk $corner]}]
  }
  puts [format "cts: routed target %.1f ps set by %s" $target $latest]
  return [list $target $offsets]
}

# Corrected global-route mean (ps) of the registers below each region tap
# and gate tap, and the arrival at each partition pin
proc routed_points {partitions corner} {
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25
  global_route -congestion_iterations 50
  estimate_parasitics -global_routing
  set sums [dict create]
  dict for {name entry} [clock_leaves $corner] {
    set point [clock_point_of [[ord::get_db_block] findNet $name]]
    if {$point eq ""} {
      continue
    }
    set count [llength [lindex $entry 2]]
    set late [expr {[lindex $entry 1] - [leaf_correction $name]}]
    dict lappend sums $point [list [expr {$late * $count}] $count]
  }
  set points [dict create]
  dict for {point parts} $sums {
    set total 0.0
    set count 0
    foreach part $parts {
      set total [expr {$total + [lindex $part 0]}]
      incr count [lindex $part 1]
    }
    dict set points $point [expr {$total / $count}]
  }
  foreach partition $partitions {
    set correction 0.0
    if {[dict exists $::clock_corrections $partition]} {
      set correction [lindex [dict get $::clock_corrections $partition] 0]
    }
    dict set points $partition [expr {[clock_arrival $partition/clk $corner] - $correction}]
  }
  grt::clear_route_guides
  estimate_parasitics -placement
  return $points
}
