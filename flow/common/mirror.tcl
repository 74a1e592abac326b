# ==============================================================================
# mirror.tcl : cell mirroring for wirelength in a fixed order
# ==============================================================================

# Mirrors movable core cells about their vertical axis where that does not
# lengthen their nets, as optimize_mirroring does. The tool takes nets of
# equal length in the order of their addresses in memory, so its result can
# change from run to run. Here candidates are visited by the longest net on
# whose box edge they have a pin, then by instance name.
proc mirror_cells {{max_pins 100}} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]

  # ---------------------------------------------------------------- net boxes
  # Nets above max_pins (clocks, resets, scan enable) and supply or special
  # nets are left out of the gain but still count in the reported total.
  set total_before 0
  set candidate_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set rect   [$net getTermBBox]
    set length [expr {[$rect dx] + [$rect dy]}]
    incr total_before $length
    set iterms [$net getITerms]
    if {[$net isSpecial] || [llength $iterms] > $max_pins} {
      continue
    }
    set name [$net getName]
    set net_object($name) $net
    set net_length($name) $length
    lappend candidate_nets [list $name $iterms \
      [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] $length]
  }

  # ---------------------------------------------------------------- candidates
  # A pin on the edge of its net's box is the only kind that a mirror can
  # pull inwards
  foreach entry $candidate_nets {
    lassign $entry name iterms x_min y_min x_max y_max length
    foreach iterm $iterms {
      set inst [$iterm getInst]
      set inst_name [$inst getName]
      if {![info exists movable($inst_name)]} {
        set type [[$inst getMaster] getType]
        set movable($inst_name) [expr {[$inst isCore] && ![$inst isFixed]
                                       && $type ni {CORE_WELLTAP CORE_SPACER}}]
        set inst_object($inst_name) $inst
      }
      if {!$movable($inst_name)} {
        continue
      }
      lappend inst_nets($inst_name) $name
      lassign [$iterm getAvgXY] placed x y
      if {$placed && ($x == $x_min || $x == $x_max || $y == $y_min || $y == $y_max)
          && (![info exists key($inst_name)] || $length > $key($inst_name))} {
        set key($inst_name) $length
      }
    }
  }
  set order {}
  foreach inst_name [lsort [array names key]] {
    lappend order [list $key($inst_name) $inst_name]
  }
  set order [lsort -integer -decreasing -index 0 $order]

  # ---------------------------------------------------------------- mirroring
  # A mirror is kept when the summed length of the cell's nets does not grow.
  # A net met through two pins counts twice, as in the tool.
  set flipped {R0 MY MY R0 MX R180 R180 MX R90 MXR90 MXR90 R90 R270 MYR90 MYR90 R270}
  set mirrored 0
  foreach entry $order {
    set inst_name [lindex $entry 1]
    set inst $inst_object($inst_name)
    set nets $inst_nets($inst_name)
    set before 0
    foreach name $nets {
      incr before $net_length($name)
    }
    set orient [$inst getOrient]
    $inst setLocationOrient [dict get $flipped $orient]
    array unset trial
    set after 0
    foreach name $nets {
      if {![info exists trial($name)]} {
        set rect [$net_object($name) getTermBBox]
        set trial($name) [expr {[$rect dx] + [$rect dy]}]
      }
      incr after $trial($name)
    }
    if {$after > $before} {
      $inst setLocationOrient $orient
    } else {
      array set net_length [array get trial]
      incr mirrored
    }
  }

  # ---------------------------------------------------------------- report
  set total_after 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      set rect [$net getTermBBox]
      incr total_after [expr {[$rect dx] + [$rect dy]}]
    }
  }
  set before_um [expr {double($total_before) / $dbu}]
  set after_um  [expr {double($total_after) / $dbu}]
  puts [format "mirror_cells: mirrored %d instances, HPWL %.1f -> %.1f um (%+.1f%%)" \
          $mirrored $before_um $after_um [expr {100.0 * ($after_um - $before_um) / $before_um}]]
  return $mirrored
}
