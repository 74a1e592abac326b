# ==============================================================================
# clock_report_document.tcl : clock report of the routed block
# ==============================================================================
# tclsh scripts/clock_report_document.tcl FIGURES REPORT, with
# CLOCK_REPORT_RUN naming the run. FIGURES holds the clock_CORNER.data
# files of clock_report.tcl.
lassign $argv folder report
set commit [exec git rev-parse --short HEAD]
set run $commit
if {[info exists ::env(CLOCK_REPORT_RUN)] && $::env(CLOCK_REPORT_RUN) ne ""} {
  set run $::env(CLOCK_REPORT_RUN)
}

set figures {}
foreach corner {slow fast} {
  set path $folder/clock_$corner.data
  if {![file exists $path]} {
    puts "clock: FAIL $corner no figures in $path"
    exit 1
  }
  set data [open $path]
  dict set figures $corner [read $data]
  close $data
}
set limits [dict get $figures slow limits]
set sram_types {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46}
set partitions {u_elig u_slice0 u_slice1 u_slice2 u_slice3}

# ------------------------------------------------------------------ formatting
proc ps {value} {
  return [format %.1f $value]
}

proc thousands {value} {
  set parts [split $value .]
  lset parts 0 [regsub -all {\d(?=(\d{3})+$)} [lindex $parts 0] {&,}]
  return [join $parts .]
}

# Words of a paragraph in lines of at most 78 characters, the first line
# led by first and the others by rest
proc paragraph {words {first ""} {rest ""}} {
  set lines {}
  set prefix $first
  set line ""
  foreach word [regexp -all -inline {\S+} $words] {
    if {$line ne "" && [string length "$prefix$line $word"] > 78} {
      lappend lines $prefix$line
      set prefix $rest
      set line ""
    }
    set line [string trimleft "$line $word"]
  }
  lappend lines $prefix$line
  return "[join $lines \n]\n"
}

# A simple table, each column as wide as its widest entry
proc table {header rows} {
  set widths [lmap cell $header {string length $cell}]
  foreach row $rows {
    set index 0
    foreach cell $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set lines [list $rule]
  foreach row [list $header {*}$rows] {
    set cells {}
    foreach cell $row width $widths {
      lappend cells [format %-${width}s $cell]
    }
    lappend lines [string trimright [join $cells "  "]]
    if {$row eq $header} {
      lappend lines $rule
    }
  }
  lappend lines $rule
  return "[join $lines \n]\n"
}

proc heading {text mark {over 0}} {
  set rule [string repeat $mark [string length $text]]
  return [expr {$over ? "$rule\n$text\n$rule\n" : "$text\n$rule\n"}]
}

proc group {corner side name} {
  global figures
  return [dict get $figures $corner $side groups $name]
}

# ------------------------------------------------------------------ results
lassign [group slow plain all] - - - sinks
proc result {ok} {
  return [expr {$ok ? "met" : "missed"}]
}

set results {}
foreach corner {slow fast} {
  lassign [group $corner plain all] low - high
  lassign [group $corner derated all] derated_low - derated_high
  dict set latest $corner $derated_high
  dict set skews $corner [list [expr {$high - $low}] [expr {$derated_high - $derated_low}]]
}
set max_insertion [dict get $limits insertion]
lappend results [list "insertion, latest sink" "[format %g $max_insertion] ps" \
  "[ps [dict get $latest slow]] ps" "[ps [dict get $latest fast]] ps" \
  [result [expr {max([dict get $latest slow], [dict get $latest fast]) <= $max_insertion}]]]
set max_skew [dict get $limits skew]
set slow_skew [lindex [dict get $skews slow] 0]
set fast_skew [lindex [dict get $skews fast] 0]
lappend results [list "flat skew" "[format %g $max_skew] ps" "[ps $slow_skew] ps" "[ps $fast_skew] ps" \
  [result [expr {max($slow_skew, $fast_skew) <= $max_skew}]]]

set pin_latency   [dict get $limits pin_latency]
set pin_tolerance [dict get $limits pin_tolerance]
set pin_range {}
foreach corner {slow fast} {
  set arrivals [lmap instance $partitions {lindex [dict get $figures $corner plain pins $instance] 1}]
  dict set pin_range $corner [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
lassign [dict get $pin_range slow] earliest_pin latest_pin
set pins_ok [expr {abs($earliest_pin - $pin_latency) <= $pin_tolerance &&
                   abs($latest_pin - $pin_latency) <= $pin_tolerance}]
lappend results [list "partition clock pins" "[format "%g \u00b1 %g" $pin_latency $pin_tolerance] ps" \
  "[ps $earliest_pin] to [ps $latest_pin] ps" \
  "[ps [lindex [dict get $pin_range fast] 0]] to [ps [lindex [dict get $pin_range fast] 1]] ps" \
  [result $pins_ok]]

set buffers [dict get $figures slow hold]
set max_hold [dict get $limits hold]
foreach level {ats_slice ats_elig ats_top} {
  dict with buffers $level {
    set share [expr {$hold / $cells}]
  }
  lappend results [list "hold buffers, $level" "[format %.0f [expr {100 * $max_hold}]]%" \
    [format %.2f%% [expr {100 * $share}]] "" [result [expr {$share <= $max_hold}]]]
}

# ------------------------------------------------------------------ document
set text ""
append text ".. clock_report.rst : clock figures of the routed block\n"
append text [paragraph "Generated by scripts/clock_report.tcl and scripts/clock_report_document.tcl\
  (make clock-report), run $run, commit $commit. make handoff-commit copies it\
  into handoff/ unchanged." ".. " "   "]
append text "\n[heading "Kalij-ATS clock report" = 1]\n"

lassign [dict get $figures slow plain origin] - slow_origin
lassign [dict get $figures fast plain origin] - fast_origin
append text [paragraph "One clock tree from the ``clk`` port reaches [thousands $sinks] sinks: the\
  registers of ``u_elig``, ``u_slice0`` to ``u_slice3`` and the top, and the clock pins of the\
  SRAMs. The figures of this report come from flat static timing of run $run in mode func,\
  with the routed netlist and extracted parasitics of every level read into one session.\
  Arrivals are those of the rising edge. Insertion and skew count from the first cells on\
  the ``clk`` net, which the boundary driver reaches [ps $slow_origin] ps (slow) and\
  [ps $fast_origin] ps (fast) after the clock edge, and the partition clock pins from the\
  clock edge. Derated figures carry the constraints' 5% on cells and wires and 10%\
  on SRAM cells. Every SRAM figure rests on the kit's typical-only SRAM model and is an\
  estimate."]
append text "\n[paragraph "The netlists and parasitics of run $run are listed below."]\n"
set rows {}
foreach level {ats_top ats_slice ats_elig} {
  lassign [dict get $figures slow inputs $level] netlist slow_spef
  set fast_spef [lindex [dict get $figures fast inputs $level] 1]
  set parasitics [expr {$slow_spef eq $fast_spef ? "``$slow_spef``" : "``$slow_spef``, ``$fast_spef``"}]
  lappend rows [list $level "``$netlist``" $parasitics]
}
append text [table {Level Netlist Parasitics} $rows]

append text "\n[heading {1 Results} =]\n"
append text [paragraph "The targets of the specification are compared below with the figures of\
  run $run. Insertion is taken with derates, and skew and the partition clock pins without\
  them (sections 3 and 4), as the specification's section 6 sets them."]
append text "\n[table {Target Limit Slow Fast Result} $results]"

append text "\n[heading {2 Insertion delay} =]\n"
append text [paragraph "Insertion delay runs from ``clk`` to each sink. The minimum and maximum\
  take the earliest and the latest arrival, and the mean takes the midpoint of the two at\
  every sink."]
set number 1
foreach corner {slow fast} {
  append text "\n[heading "2.$number [string totitle $corner] corner" -]\n"
  append text [paragraph "The insertion delay at the $corner corner in run $run is listed below\
    in ps."]
  set rows {}
  foreach name [list {*}$partitions {*}$sram_types "top registers" all] {
    if {![dict exists $figures $corner plain groups $name]} continue
    lassign [group $corner plain $name] low mean high count
    lassign [group $corner derated $name] derated_low derated_mean derated_high
    set label [expr {$name in {"top registers" all} ? [string totitle $name] : "``$name``"}]
    lappend rows [list $label [thousands $count] [ps $low] [ps $mean] [ps $high] \
      [ps $derated_low] [ps $derated_mean] [ps $derated_high]]
  }
  append text "\n[table {Group Sinks Min Mean Max "Min derated" "Mean derated" "Max derated"} $rows]"
  incr number
}
append text "\n[heading "2.3 Both edges" -]\n"
append text [paragraph "The earliest and latest sink of each clock edge, over all\
  [thousands $sinks] sinks and without derates, are listed below in ps for run $run. The\
  top's timing models give the same figures, taken with the partitions' models, as the min\
  and max clock tree paths of ``clk``, and make handoff holds the two within 5 ps."]
set rows {}
foreach corner {slow fast} {
  foreach side {plain falling} edge {Rise Fall} {
    lassign [dict get $figures $corner $side groups all] low - high
    lappend rows [list [string totitle $corner] $edge [ps $low] [ps $high]]
  }
}
append text "\n[table {Corner Edge Min Max} $rows]"

set top_mean [lindex [group slow derated "top registers"] 1]
append text "\n[paragraph "The top's port budgets count from the mean arrival at its own registers,\
  [ps $top_mean] ps at the slow corner with derates in run $run."]"

append text "\n[heading {3 Flat skew} =]\n"
append text [paragraph "Flat skew is the latest arrival at any sink less the earliest, over all\
  [thousands $sinks] sinks. The skew of run $run is listed below in ps."]
set rows {}
foreach corner {slow fast} {
  lassign [dict get $skews $corner] skew derated_skew
  lappend rows [list [string totitle $corner] [ps $skew] [ps $derated_skew]]
}
append text "\n[table {Corner Skew "Skew derated"} $rows]"

append text "\n[heading {4 Partition clock pins} =]\n"
append text [paragraph "Each partition is built and timed with a latency of\
  [format %g $pin_latency] ps from ``clk`` to its clock pin (``top_clock_delay`` in\
  ``constraints/ats_partition.sdc``), which the arrival at the slow corner may miss by\
  [format %g $pin_tolerance] ps. That latency is ideal in the partitions' own timing, so the\
  arrival without derates is held to it. It is a source latency, which counts from the clock\
  edge, so unlike the insertion delay the arrival here includes the boundary driver. The\
  arrival at each pin in run $run is listed below in ps."]
set rows {}
foreach instance $partitions {
  set row [list "``$instance``"]
  foreach corner {slow fast} {
    lappend row [ps [lindex [dict get $figures $corner plain pins $instance] 1]]
    lappend row [ps [lindex [dict get $figures $corner derated pins $instance] 1]]
  }
  lappend row [ps [expr {[lindex $row 1] - $pin_latency}]]
  lappend rows $row
}
append text "\n[table {Partition Slow "Slow derated" Fast "Fast derated" "Slow less budget"} $rows]"

# Budgets of the specification's clock tree table. Its windows count from
# the clock edge, as the pins' source latency does, so the sink figures
# here include the boundary driver.
set inside_spread 40.0
set type_spread   10.0
set partition_window {452.0 502.0}
set top_window       {467.0 487.0}
set budget_misses {}

proc window_met {range window} {
  lassign $range low high
  lassign $window earliest latest
  return [expr {$low >= $earliest && $high <= $latest}]
}

append text "\n[paragraph "Each partition's tree is budgeted from its clock pin as well. The\
  arrival at the pin must lie within [format %g [expr {$pin_latency - $pin_tolerance}]] to\
  [format %g [expr {$pin_latency + $pin_tolerance}]] ps, the sinks inside must spread over at\
  most [format %g $inside_spread] ps from the pin, the mean inside insertion of the two\
  partition types must lie within [format %g $type_spread] ps of each other, and every\
  partition sink must arrive [format %g [lindex $partition_window 0]] to\
  [format %g [lindex $partition_window 1]] ps after the clock edge, the top's own registers\
  [format %g [lindex $top_window 0]] to [format %g [lindex $top_window 1]] ps. The figures of\
  run $run at the slow corner without derates are listed below in ps. A partition's sinks are\
  its registers and SRAM clock pins. Inside figures count from the pin's arrival, each midway between early and late arrival as the sign-off skew takes them, and sink\
  figures from the clock edge, the boundary driver included."]"
set rows {}
lassign [dict get $figures slow plain origin] origin_early origin_late
set type_means {}
foreach instance $partitions {
  lassign [dict get $figures slow plain pins $instance] pin_early pin
  lassign [dict get $figures slow plain inside $instance] inside_low inside_high
  set inside_mean [expr {[lindex [group slow plain $instance] 1] + ($origin_early + $origin_late) / 2.0 -
                         ($pin_early + $pin) / 2.0}]
  dict lappend type_means [expr {$instance eq "u_elig" ? "ats_elig" : "ats_slice"}] $inside_mean
  set spread [expr {$inside_high - $inside_low}]
  set low  [expr {$pin_early + $inside_low}]
  set high [expr {$pin + $inside_high}]
  set pin_met    [expr {abs($pin - $pin_latency) <= $pin_tolerance}]
  set spread_met [expr {$spread <= $inside_spread}]
  set window_met [window_met [list $low $high] $partition_window]
  foreach {met key item} [list $pin_met clock_pins "pin $instance [ps $pin] ps" \
                            $spread_met clock_spread "spread $instance [ps $spread] ps" \
                            $window_met clock_partition_sinks "sinks $instance [ps $low] to [ps $high] ps"] {
    if {!$met} {
      lappend budget_misses $key $item
    }
  }
  lappend rows [list "``$instance``" [ps $pin] "[ps $inside_low] to [ps $inside_high]" [ps $spread] \
    [ps $inside_mean] "[ps $low] to [ps $high]" [result [expr {$pin_met && $spread_met && $window_met}]]]
}
lassign [group slow plain "top registers"] low - high
set low  [expr {$low + $origin_early}]
set high [expr {$high + $origin_late}]
set top_met [window_met [list $low $high] $top_window]
if {!$top_met} {
  lappend budget_misses clock_top_registers "top registers [ps $low] to [ps $high] ps"
}
lappend rows [list "Top registers" "" "" "" "" "[ps $low] to [ps $high]" [result $top_met]]
append text "\n[table {Group Pin Inside Spread "Inside mean" Sinks Result} $rows]"

set means {}
foreach type {ats_elig ats_slice} {
  set values [dict get $type_means $type]
  lappend means [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
set type_gap [expr {abs([lindex $means 0] - [lindex $means 1])}]
if {$type_gap > $type_spread} {
  lappend budget_misses clock_partition_types "partition types' mean insertion [ps $type_gap] ps apart"
}
append text "\n[paragraph "The mean inside insertion is [ps [lindex $means 0]] ps for the\
  eligibility partition and [ps [lindex $means 1]] ps for the slices, [ps $type_gap] ps apart\
  ([result [expr {$type_gap <= $type_spread}]])."]"

append text "\n[heading {5 Hold buffers} =]\n"
append text [paragraph "Hold repair names its buffers ``hold<N>``. Their share of each level's\
  own standard cell area, SRAMs and partitions aside, is listed below for run $run. The\
  slice's figures are those of ``u_slice0``."]
set rows {}
foreach level {ats_slice ats_elig ats_top} {
  dict with buffers $level {
    lappend rows [list $level [thousands $count] [thousands [format %.1f $hold]] \
      [thousands [format %.1f $cells]] [format %.2f%% [expr {100 * $hold / $cells}]]]
  }
}
append text "\n[table {Level Buffers "Buffer area (um2)" "Cell area (um2)" Share} $rows]"

file mkdir [file dirname $report]
set file [open $report w]
fconfigure $file -encoding utf-8
puts -nonewline $file $text
close $file
puts "clock: report of run $run in $report"

# ------------------------------------------------------------------ budget verdicts
# A miss whose key stands in signoff/pending is open, not failed
set pending {}
if {[file exists signoff/pending]} {
  set channel [open signoff/pending]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*([^#\s]\S*)} $line -> key]} {
      lappend pending $key
    }
  }
  close $channel
}
set failed 0
foreach {key miss} $budget_misses {
  if {$key in $pending} {
    puts "clock: OPEN budget $miss (signoff/pending: $key)"
  } else {
    puts "clock: FAIL budget $miss ($key)"
    set failed 1
  }
}
if {$failed} {
  exit 1
}
if {[llength $budget_misses] == 0} {
  puts "clock: PASS budgets of the specification's clock tree table"
}
