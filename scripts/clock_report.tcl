# ==============================================================================
# clock_report.tcl : flat insertion delay, skew and hold buffer share
# ==============================================================================
# sta -no_init -exit scripts/clock_report.tcl, with CORNER, FLAT_TOP,
# FLAT_SLICE, FLAT_ELIG and OUT set (see flat_design.tcl). The figures go
# to OUT/clock_CORNER.data, from which clock_report_document.tcl writes the
# report.

set check clock
set out   $::env(OUT)
file mkdir $out
source [file join [file dirname [info script]] flat_design.tcl]
check_annotation

set max_insertion  595.0
set max_skew       100.0
set max_hold_share 0.10
set failures 0

# Each partition is timed with this source latency from clk to its clock
# pin. "245 ps within 10 ps" is a window 10 ps wide, as the partition sink
# window of 452 to 502 ps takes it, so a pin may miss it by 5 ps.
set pin_tolerance 5.0
set partition_sdc [open constraints/ats_partition.sdc]
if {![regexp -line {^set top_clock_delay\s+([0-9.]+)} [read $partition_sdc] -> pin_latency]} {
  flat_fail "no top_clock_delay in constraints/ats_partition.sdc"
}
close $partition_sdc

proc verdict {item ok detail} {
  global failures corner
  puts [format "clock: %-4s %-6s %-14s %s" [expr {$ok ? "PASS" : "FAIL"}] $corner $item $detail]
  if {!$ok} {
    incr failures
  }
}

set clock_tree_built 1
read_sdc constraints/ats_top_func.sdc
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------ sinks
# Every register and SRAM clock pin, grouped by partition, SRAM type and
# the top's own registers. Clock gates are part of the tree, not sinks.
set sinks {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set cell [[[$pin instance] cell] name]
  if {![string match SDF* $cell] && ![string match DFF* $cell]} continue
  set instance [lindex [split $name /] 0]
  set group [expr {[dict exists $partitions $instance] ? $instance : "top registers"}]
  lappend sinks [list $pin $group]
}
foreach type $sram_types {
  foreach cell [get_cells -hierarchical -quiet -filter "ref_name == $type" *] {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin name] in {clk rclk wclk}} {
        lappend sinks [list $pin $type]
      }
    }
  }
}
if {[llength $sinks] == 0} {
  flat_fail "no clock sinks found"
}

# ------------------------------------------------------------------ insertion
# Arrivals count from the clk port, after its boundary driver. OpenSTA gives
# no arrival at a port, so the cells on the port's net stand in for it.
proc arrival {pin side edge} {
  set value [get_property $pin arrival_${side}_$edge]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    flat_fail "[get_full_name $pin] has no clock arrival"
  }
  return $value
}

proc measure {{edge rise}} {
  global sinks partitions
  set origin_late  Inf
  set origin_early Inf
  foreach pin [get_pins -of_objects [get_nets clk]] {
    set origin_late  [expr {min($origin_late, [arrival $pin max $edge])}]
    set origin_early [expr {min($origin_early, [arrival $pin min $edge])}]
  }

  # Partition clock pins, from the leaf cells on the clock net inside.
  # They count from the clock edge, boundary driver included, because the
  # partitions' source latency counts from that edge.
  set pins {}
  foreach {instance level} $partitions {
    set late  Inf
    set early Inf
    foreach pin [get_pins -of_objects [get_nets $instance/clk]] {
      if {[get_property $pin direction] ne "input" || [get_property $pin is_hierarchical]} continue
      set late  [expr {min($late, [arrival $pin max $edge])}]
      set early [expr {min($early, [arrival $pin min $edge])}]
    }
    if {$late == Inf} {
      flat_fail "no clock arrival at $instance/clk"
    }
    dict set pins $instance [list $early $late]
  }

  # Each sink's arrival from clk, and a partition's also from its own pin
  set groups {}
  set inside {}
  foreach item $sinks {
    lassign $item pin group
    set late_arrival  [arrival $pin max $edge]
    set early_arrival [arrival $pin min $edge]
    set late  [expr {$late_arrival - $origin_late}]
    set early [expr {$early_arrival - $origin_early}]
    dict lappend groups $group [list $early $late]
    dict lappend groups all [list $early $late]
    set instance [lindex [split [get_full_name $pin] /] 0]
    if {[dict exists $pins $instance]} {
      # Inside a partition each arrival is taken midway between early and
      # late, as the sign-off skew takes it. Even without derates the two
      # differ by up to 7 ps at a slice's extreme sinks.
      lassign [dict get $pins $instance] pin_early pin_late
      set middle [expr {($early_arrival + $late_arrival - $pin_early - $pin_late) / 2.0}]
      dict lappend inside $instance [list $middle $middle]
    }
  }
  set table {}
  dict for {group values} $groups {
    set earliest Inf
    set latest -Inf
    set sum 0.0
    foreach pair $values {
      lassign $pair early late
      set earliest [expr {min($earliest, $early)}]
      set latest   [expr {max($latest, $late)}]
      set sum      [expr {$sum + ($early + $late) / 2}]
    }
    dict set table $group [list $earliest [expr {$sum / [llength $values]}] $latest [llength $values]]
  }
  set spans {}
  dict for {instance values} $inside {
    set earliest Inf
    set latest -Inf
    foreach pair $values {
      lassign $pair early late
      set earliest [expr {min($earliest, $early)}]
      set latest   [expr {max($latest, $late)}]
    }
    dict set spans $instance [list $earliest $latest]
  }
  return [dict create groups $table pins $pins inside $spans origin [list $origin_early $origin_late]]
}

set derated [measure]
unset_timing_derate
set plain [measure]

# The falling edge without derates, for the clock tree paths of the top's
# timing views
set falling [measure fall]

set order [list u_elig u_slice0 u_slice1 u_slice2 u_slice3 {*}$sram_types "top registers" all]
set report [open $out/clock_$corner.rpt w]
foreach {channel prefix} [list stdout "clock: $corner " $report ""] {
  puts $channel [format "%sinsertion from the clk port (ps)" $prefix]
  puts $channel [format "%s%-20s %6s  %8s %8s %8s  %8s %8s %8s" $prefix group sinks \
    "min" "mean" "max" "min 5%" "mean 5%" "max 5%"]
  foreach group $order {
    if {![dict exists $plain groups $group]} {
      puts $channel [format "%s%-20s %6s" $prefix $group none]
      continue
    }
    lassign [dict get $plain groups $group] low mean high count
    lassign [dict get $derated groups $group] derated_low derated_mean derated_high
    puts $channel [format "%s%-20s %6d  %8.1f %8.1f %8.1f  %8.1f %8.1f %8.1f" $prefix $group $count \
      $low $mean $high $derated_low $derated_mean $derated_high]
  }
}
close $report

# ------------------------------------------------------------------ verdicts
lassign [dict get $plain groups all] low mean high
lassign [dict get $derated groups all] derated_low derated_mean derated_high
verdict insertion [expr {$derated_high <= $max_insertion}] \
  [format "latest sink %.1f ps, %.1f ps with derates (limit %.0f ps)" $high $derated_high $max_insertion]
# Skew is judged without derates, as the specification's section 6 sets
# it, and the derated figure is reported beside it.
set skew [expr {$high - $low}]
set derated_skew [expr {$derated_high - $derated_low}]
verdict skew [expr {$skew <= $max_skew}] \
  [format "%.1f ps, %.1f ps with derates, over %d sinks (limit %.0f ps)" $skew $derated_skew \
     [llength $sinks] $max_skew]

# ------------------------------------------------------------------ hold buffers
# Hold repair names its buffers hold<N>. The share is of each level's own
# standard cell area, macros and partitions aside.
proc add {dictionary_name level key value} {
  upvar $dictionary_name dictionary
  set sum [expr {[dict exists $dictionary $level $key] ? [dict get $dictionary $level $key] : 0}]
  dict set dictionary $level $key [expr {$sum + $value}]
}

set area {}
if {$corner eq "slow"} {
  set cell_areas {}
  foreach lib_cell [get_lib_cells */*] {
    dict set cell_areas [get_name $lib_cell] [get_property $lib_cell area]
  }
  foreach cell [get_cells -hierarchical *] {
    set type [get_property $cell ref_name]
    if {![dict exists $cell_areas $type] || $type in $sram_types} continue
    set name [get_full_name $cell]
    set instance [lindex [split $name /] 0]
    if {[string match u_slice* $instance] && $instance ne "u_slice0"} continue
    set level [expr {[dict exists $partitions $instance] ? [dict get $partitions $instance] : "ats_top"}]
    set cell_area [dict get $cell_areas $type]
    add area $level cells $cell_area
    if {[regexp {^hold\d+$} [file tail $name]]} {
      add area $level hold $cell_area
      add area $level count 1
    }
  }
  foreach level {ats_slice ats_elig ats_top} {
    if {![dict exists $area $level cells]} {
      verdict "hold $level" 0 "no standard cells found"
      continue
    }
    add area $level hold 0.0
    add area $level count 0
    dict with area $level {
      set share [expr {$hold / $cells}]
      verdict "hold $level" [expr {$share <= $max_hold_share}] \
        [format "%.2f%%, %d buffers of %.1f um2 in %.1f um2 (limit %.0f%%)" [expr {100 * $share}] \
           $count $hold $cells [expr {100 * $max_hold_share}]]
    }
  }
}

# ------------------------------------------------------------------ figures
# Plain Tcl dictionaries, one file a corner
set limits [dict create insertion $max_insertion skew $max_skew hold $max_hold_share \
  pin_latency $pin_latency pin_tolerance $pin_tolerance]
set figures [dict create corner $corner inputs $inputs limits $limits \
  plain $plain derated $derated falling $falling hold $area]
set data [open $out/clock_$corner.data w]
puts $data $figures
close $data

exit [expr {$failures > 0}]
