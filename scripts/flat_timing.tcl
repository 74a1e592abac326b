# ==============================================================================
# flat_timing.tcl : flat timing across the levels, one mode and corner
# ==============================================================================
# sta -no_init -exit scripts/flat_timing.tcl, with MODE, CORNER, FLAT_TOP,
# FLAT_SLICE, FLAT_ELIG and OUT set (see flat_design.tcl)

set check flat
set mode  $::env(MODE)
set out   $::env(OUT)
file mkdir $out
source [file join [file dirname [info script]] flat_design.tcl]
check_annotation

# ------------------------------------------------------------------ constraints
# The top's port budgets count from the mean clock arrival at the top's own
# registers (integration notes, section 4.1), as the top's own sessions
# read them, where the partitions are views. In this session the
# partitions' registers are registers too, and the SDC's at_mean_arrival
# would count from the mean over every register of the block. The SDC is
# therefore read with each at_mean_arrival replaced by top_mean_arrival:
# the top register nearest the top registers' mean at this corner.
proc top_mean_arrival {clock} {
  global partitions
  set prefixes {}
  foreach {instance level} $partitions {
    lappend prefixes $instance/
  }
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  if {![dict exists $latencies $clock]} {
    flat_fail "top_mean_arrival: $clock reaches no register"
  }
  set top {}
  dict for {pin corners} [dict get $latencies $clock] {
    set name [sta::get_full_name $pin]
    set inside 0
    foreach prefix $prefixes {
      if {[string first $prefix $name] == 0} {
        set inside 1
      }
    }
    if {!$inside && [dict size $corners] == 1} {
      dict set top $pin [lindex [dict values $corners] 0]
    }
  }
  if {[dict size $top] < 100} {
    flat_fail "top_mean_arrival: only [dict size $top] top registers found"
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $top]] / [dict size $top]}]
  set best ""
  dict for {pin time} $top {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $clock]} continue
    set off [expr {abs([lindex [dict values [dict get $rising $clock]] 0] - $mean)}]
    if {$best eq "" || $off < $best_off} {
      set best $pin
      set best_off $off
    }
  }
  set ::top_reference [list [sta::get_full_name $best] [sta::time_sta_ui $mean]]
  return [list -clock $clock -reference_pin $best]
}

set sdc_file constraints/ats_top_$mode.sdc
set channel [open $sdc_file]
set sdc_text [read $channel]
close $channel
set replaced [regsub -all {\[at_mean_arrival clk\]} $sdc_text {[top_mean_arrival clk]} sdc_text]
if {$replaced != 1} {
  flat_fail "$sdc_file: expected one at_mean_arrival, found $replaced"
}
set flat_sdc $out/ats_top_${mode}_$corner.flat.sdc
set channel [open $flat_sdc w]
puts -nonewline $channel $sdc_text
close $channel
set clock_tree_built 1
read_sdc $flat_sdc
set_propagated_clock [all_clocks]
puts [format "flat: reference %s, top registers' mean %.1f ps" {*}$::top_reference]

# OpenSTA passes no clock edge through a gate whose test enable is held at
# 1, so in shift the registers behind gates would go untimed. scan_en
# switches here instead, with the scan ports' budget.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set reference [top_mean_arrival clk]
  set_input_delay {*}$reference -max 4000 [get_ports scan_en]
  set_input_delay {*}$reference -min 0 [get_ports scan_en]
}

set period [get_property [get_clocks clk] period]
set tag    "$mode/$corner"
set failures 0

proc verdict {item ok detail} {
  global failures tag
  puts [format "flat: %-4s %-12s %-9s %s" [expr {$ok ? "PASS" : "FAIL"}] $tag $item $detail]
  if {!$ok} {
    incr failures
  }
}

# ------------------------------------------------------------------ slack
set report $out/${mode}_$corner.rpt
sta::redirect_file_begin $report
report_parasitic_annotation
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
sta::redirect_file_end

foreach {item side} {setup max hold min} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  if {abs($worst) > 1e9} {
    verdict $item 0 "no constrained path"
    continue
  }
  verdict $item [expr {$worst >= 0}] [format "WNS %8.1f ps, TNS %10.1f ps" $worst $total]
}

# ------------------------------------------------------------------ partition budgets
# Each partition was timed alone with 60% of the period outside on every
# port, 20 ps (inputs) and -20 ps (outputs) as the minimum outside, from the
# mean clock arrival at its registers, and a source latency of 245 ps. The
# flat run gives what the outside takes at each boundary, measured at the
# first and last cells inside the partition, against the same mean.
set outside_max   [expr {0.60 * $period}]
set input_min     20.0
set output_min    -20.0
set setup_margin  35.0
set hold_margin   8.0
set pin_latency   245.0
set pin_tolerance 10.0

proc pin_time {pin property} {
  set values {}
  foreach edge {rise fall} {
    set value [get_property $pin ${property}_$edge]
    if {[string is double -strict $value] && abs($value) < 1e6} {
      lappend values $value
    }
  }
  return $values
}

set registers {}
foreach pin [all_registers -clock_pins] {
  lappend registers [list [lindex [split [get_full_name $pin] /] 0] $pin]
}

puts [format "flat: %-12s %-9s %8s %8s  %8s %8s  %8s %8s  %5s %7s" $tag partition "clk pin" "mean reg" \
  "in max" "in min" "out max" "out min" "ports" "untimed"]
puts [format "flat: %-12s %-9s %8.1f %8s  %8.1f %8.1f  %8.1f %8.1f" $tag budget $pin_latency "" \
  $outside_max $input_min $outside_max $output_min]

foreach {instance level} $partitions {
  # Mean arrival of the rising clock edge at the partition's registers
  set arrivals {}
  foreach item [lsearch -all -inline -index 0 -exact $registers $instance] {
    set pin [lindex $item 1]
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {[string is double -strict $late] && [string is double -strict $early] && abs($late) < 1e6} {
      lappend arrivals [expr {($late + $early) / 2}]
    }
  }
  if {[llength $arrivals] == 0} {
    verdict "$instance" 0 "no clocked register inside"
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

  # Clock arrival at the partition's clock pin, from the cells it feeds.
  # It is taken midway between early and late, as the register mean is and
  # as the flow aims it, because the partition's SDC gives the 245 ps as a
  # source latency, which carries no derate.
  set clock_loads {}
  foreach pin [get_pins -of_objects [get_nets $instance/clk]] {
    if {[get_property $pin direction] eq "input"} {
      set late  [get_property $pin arrival_max_rise]
      set early [get_property $pin arrival_min_rise]
      lappend clock_loads [expr {($late + $early) / 2}]
    }
  }
  if {[llength $clock_loads] == 0} {
    verdict $instance 0 "no clock arrival at its clock pin"
    continue
  }
  set clock_pin [tcl::mathfunc::min {*}$clock_loads]

  set in_max -Inf
  set in_min Inf
  set out_max -Inf
  set out_min Inf
  set ports 0
  set untimed 0
  # The chains are idle in func, so their ports are compared in shift only
  foreach port [get_pins $instance/*] {
    set name [get_property $port name]
    if {$name eq "clk" || $name eq "scan_en"} continue
    if {$mode eq "func" && [string match scan_* $name]} continue
    set net [get_nets -quiet $instance/$name]
    if {$net eq ""} {
      incr untimed
      continue
    }
    set inside {}
    foreach pin [get_pins -of_objects $net] {
      if {[string match $instance/* [get_full_name $pin]]} {
        lappend inside $pin
      }
    }
    set timed 0
    if {[get_property $port direction] eq "input"} {
      foreach pin $inside {
        if {[get_property $pin direction] ne "input"} continue
        set late  [pin_time $pin arrival_max]
        set early [pin_time $pin arrival_min]
        if {[llength $late]} {
          set value [expr {[tcl::mathfunc::max {*}$late] - $mean}]
          if {$value > $in_max} {
            lassign [list $value $name] in_max in_max_port
          }
          set timed 1
        }
        if {[llength $early]} {
          set value [expr {[tcl::mathfunc::min {*}$early] - $mean}]
          if {$value < $in_min} {
            lassign [list $value $name] in_min in_min_port
          }
        }
      }
    } else {
      foreach pin $inside {
        if {[get_property $pin direction] ne "output"} continue
        # Required time at the driver: arrival plus setup slack, arrival
        # minus hold slack
        foreach edge {rise fall} {
          set arrival_late  [get_property $pin arrival_max_$edge]
          set arrival_early [get_property $pin arrival_min_$edge]
          set slack_late    [get_property $pin slack_max_$edge]
          set slack_early   [get_property $pin slack_min_$edge]
          if {[string is double -strict $slack_late] && abs($slack_late) < 1e6} {
            set required [expr {$arrival_late + $slack_late}]
            set value [expr {$period - $setup_margin + $mean - $required}]
            if {$value > $out_max} {
              lassign [list $value $name] out_max out_max_port
            }
            set timed 1
          }
          if {[string is double -strict $slack_early] && abs($slack_early) < 1e6} {
            set required [expr {$arrival_early - $slack_early}]
            set value [expr {$mean + $hold_margin - $required}]
            if {$value < $out_min} {
              lassign [list $value $name] out_min out_min_port
            }
          }
        }
      }
    }
    incr ports
    if {!$timed} {
      incr untimed
    }
  }
  puts [format "flat: %-12s %-9s %8.1f %8.1f  %8.1f %8.1f  %8.1f %8.1f  %5d %7d" $tag $instance $clock_pin $mean \
    $in_max $in_min $out_max $out_min $ports $untimed]

  # The 245 ps latency is budgeted at the slow corner only
  set misses {}
  if {$corner eq "slow" && abs($clock_pin - $pin_latency) > $pin_tolerance} {
    lappend misses [format "clock pin at %.1f ps" $clock_pin]
  }
  if {$in_max > $outside_max}  { lappend misses [format "%s takes %.1f ps outside" $in_max_port $in_max] }
  if {$in_min < $input_min}    { lappend misses [format "%s arrives %.1f ps after the mean" $in_min_port $in_min] }
  if {$out_max > $outside_max} { lappend misses [format "%s needs %.1f ps outside" $out_max_port $out_max] }
  if {$out_min < $output_min}  { lappend misses [format "%s holds %.1f ps outside" $out_min_port $out_min] }
  verdict $instance [expr {[llength $misses] == 0}] \
    "budgets [expr {[llength $misses] ? [join $misses {, }] : {met}}]"
}

exit [expr {$failures > 0}]
