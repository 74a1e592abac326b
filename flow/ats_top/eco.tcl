# ============================================================================
# eco.tcl : routed top repair on extracted parasitics
# ============================================================================

source $::env(TOP_FLOW)/common.tcl
source $::env(TOP_FLOW)/clock_arrivals.tcl
source $::env(TOP_FLOW)/clock_balance.tcl
read_db $build/5_3_route.odb
read_corner_libraries
set_parasitics
set_repair_cells
set block [ord::get_db_block]

# ------------------------------------------------------------ extraction
# Extraction drops the router's patches from the database it runs on, so it
# runs in a session of its own and this stage only reads its SPEF.
proc extract_stage {stage} {
  global build
  exec env EXTRACT_STAGE=$stage EXTRACT_SPEF=$build/$stage.spef \
    openroad -no_init -exit $::env(TOP_FLOW)/extract.tcl > $build/logs/${stage}_extract.log 2>@1
  foreach corner {slow fast} {
    read_spef -corner $corner $build/$stage.spef
  }
}

proc eco_report {label} {
  set out [format "eco: %-7s" $label]
  foreach corner {slow fast} {
    append out [format "  %s setup %.1f hold %.1f" $corner \
      [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
  }
  unset_case_analysis [get_ports scan_en]
  append out [format "  fast hold %.1f slew %d capacitance %d (scan_en free)" \
    [sta::worst_slack -corner fast -min] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  set_case_analysis 0 [get_ports scan_en]
  puts $out
}

extract_stage 5_3_route

# The SDC is read on the extracted wires, since its port budgets count
# from the register nearest the mean clock arrival, and that register is
# chosen when the SDC is read. Read ahead of the SPEF, the choice fell on
# timing without wires: the release build's ECO then read hold +5.9 ps at
# the slow corner where the routed top misses by 8.7 ps (scan_in[92]).
# Hold from scan_en as in global route (grt.tcl), counted with it free,
# from the register nearest the mean on the extracted wires.
proc read_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::env(TOP_SDC)
  set_propagated_clock [all_clocks]
  set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]
}
read_constraints

# Setup and hold under 2 ps at either corner, hold with scan_en free, and
# slew or capacitance violations
proc eco_misses {} {
  set misses 0
  foreach corner {slow fast} {
    if {[sta::worst_slack -corner $corner -max] < 2.0} { incr misses }
    if {[sta::worst_slack -corner $corner -min] < 2.0} { incr misses }
  }
  unset_case_analysis [get_ports scan_en]
  foreach corner {slow fast} {
    if {[sta::worst_slack -corner $corner -min] < 2.0} { incr misses }
  }
  incr misses [sta::max_slew_violation_count]
  incr misses [sta::max_capacitance_violation_count]
  set_case_analysis 0 [get_ports scan_en]
  return $misses
}
eco_report before

# ------------------------------------------------------------ partition pins
# The tree stage aims each partition clock pin on global-route estimates
# (cts.tcl). On the release build's routed top (top_route_11) they erred
# by trunk stage: read at the slow corner on global routes and on the
# extracted wires, the long net from the port stage to the crossing stage
# was estimated at 22.2 fF against 15.1 fF extracted, and the crossing
# stage reached the spine 14 ps sooner routed; the spine's east leg took
# 20.6 ps of wire routed against 11.0 ps estimated, on the same 81 um of
# M4 as the west leg, whose estimate held. The routed pins then lay at
# 228.0 to 238.2 ps (midway between early and late, as the flat check
# reads them) against the 245 ps that the partitions' SDC gives as the
# clock's source latency, the west three 10 ps before the east two.
# Each pin is trimmed here towards that latency by Vt. Every buffer on a
# pin's own branch (its driver and the pad stages that feed nothing else)
# may take the LVT, RVT or SLVT cell of its size, which share one
# footprint, so no wire changes. On that top RVT added 6.3 to 9.0 ps a
# stage at the slow corner and 1.7 to 4.1 ps at the fast one (probe
# pin_trim). Of the choices on each branch, the one that brings the pin
# nearest its aim is kept, the fewest changed cells on a tie.
#
# The pin is read as the clock report reads it: the late rising arrival at
# the slow corner without derates, counted from the clock edge with the
# boundary driver of clk, because the partitions' SDC gives the 245 ps as a
# source latency from that edge (specification, section 6). Build next2
# aimed the trim midway between early and late with derates, which lies 4.7
# to 5.6 ps below that figure, and could only slow a pin: its west pins
# stayed at 262.8 to 264.5 ps in the clock report of run 8e94a02, where
# this trim read 257.3 to 259.8 ps.
proc partition_latency {} {
  set file [file normalize $::env(TOP_FLOW)/../../constraints/ats_partition.sdc]
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp {set top_clock_delay ([0-9.]+)} $text -> latency]} {
    error "eco: no top_clock_delay in $file"
  }
  return $latency
}

# The buffers that feed only this partition's clock pin, from the pin back
# to the first net with another load
proc pin_branch {partition} {
  set block [ord::get_db_block]
  set net [[[$block findInst $partition] findITerm clk] getNet]
  set branch {}
  while {$net ne "NULL"} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads != 1} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} break
    lappend branch $inst
    set net [[$inst findITerm A] getNet]
  }
  return $branch
}

# Late rising arrival in ps at the slow corner, read with the derates unset.
# The rising edge is named, since the latest arrival over both edges is the
# falling one, half a period later.
proc latest_arrival {pins} {
  set ends [find_timing_paths -rise_to $pins -unconstrained -path_delay max -corner slow \
    -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    error "eco: no clock arrival at [llength $pins] pins"
  }
  return [sta::time_sta_ui [[[lindex $ends 0] path] arrival]]
}

proc trim_partition_pin {partition aim} {
  set db [ord::get_db]
  set cells {}
  foreach inst [pin_branch $partition] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master -> stem vt]} {
      set choices [list $master]
      foreach other {L R SL} {
        if {$other ne $vt && [$db findMaster $stem$other] ne "NULL"} {
          lappend choices $stem$other
        }
      }
      lappend cells [list $inst $choices]
    }
  }
  set pin [get_pins $partition/clk]
  set before [latest_arrival $pin]
  # Every combination, counted in mixed radix; choice 0 is the cell as
  # routed
  set total 1
  foreach cell $cells { set total [expr {$total * [llength [lindex $cell 1]]}] }
  set best 0
  set best_miss [expr {abs($before - $aim)}]
  set best_count 0
  for {set choice 1} {$choice < $total} {incr choice} {
    set rest $choice
    set changed 0
    foreach cell $cells {
      lassign $cell inst choices
      set index [expr {$rest % [llength $choices]}]
      set rest [expr {$rest / [llength $choices]}]
      $inst swapMaster [$db findMaster [lindex $choices $index]]
      if {$index} { incr changed }
    }
    set miss [expr {abs([latest_arrival $pin] - $aim)}]
    if {$miss < $best_miss - 0.05 || (abs($miss - $best_miss) <= 0.05 && $changed < $best_count)} {
      set best $choice
      set best_miss $miss
      set best_count $changed
    }
  }
  set names {}
  set rest $best
  foreach cell $cells {
    lassign $cell inst choices
    set index [expr {$rest % [llength $choices]}]
    set rest [expr {$rest / [llength $choices]}]
    $inst swapMaster [$db findMaster [lindex $choices $index]]
    if {$index} {
      lappend names "[$inst getName] [regsub {^.*_ASAP7_75t_} [lindex $choices 0] {}]>[regsub {^.*_ASAP7_75t_} [lindex $choices $index] {}]"
    }
  }
  puts [format "eco: %-9s pin %.1f ps to %.1f ps, aim %.1f ps, %s" $partition \
    $before [latest_arrival $pin] $aim [expr {[llength $names] ? [join $names ", "] : "no change"}]]
  return [llength $names]
}

# The trim reads the pins without derates; the constraints are read again
# after it
set aim [partition_latency]
set trims 0
unset_timing_derate
foreach partition {u_elig u_slice0 u_slice1 u_slice2 u_slice3} {
  incr trims [trim_partition_pin $partition $aim]
}
read_constraints
puts "eco: $trims partition clock buffers changed Vt"
eco_report pins

# ------------------------------------------------------------ top register taps
# The pin trim moves the partitions' registers later, and the top's own
# registers must stay inside the partitions' sink window (specification,
# section 6). On the release build's routed top, trimmed as above, the
# three lowest register taps of the west strip began 12.4 ps before the
# earliest partition sink (424.0 against 436.4 ps, clock report of run
# 20937df) and the clock gate taps of the spine 0.3 ps before it. Each
# register tap whose earliest register comes before the partitions'
# earliest sink, with 5 ps to spare, is lifted by LVT-to-RVT swaps on the
# buffers that feed nothing else: the tap and the pad stages in front of
# it. The clock gate taps are left alone: the gated registers at the
# spine take the slices' outputs, and lifting the spine's two gate taps
# by 7.1 and 7.2 ps (trial trim_eco_2) took u_slice3's rel_length[2]
# to -23.9 ps and u_slice1's to -19.7 ps of hold outside, against the
# -20 ps that the slices were timed with, in the flat check. The fewest
# swaps that reach the aim are kept, the least lift among those, and all
# of them where none reaches it. Arrivals are read at the
# slow corner without derates, as the clock report reads the window. The
# partitions' earliest sink is taken as each pin's early arrival plus its
# view's shortest tree path (min_clock_tree_path): 433.4 ps on that top,
# where the clock report gave 436.4 ps, hence the 5 ps. Where the swaps
# leave the top with a timing miss that it did not have, they are undone.

# Earliest rising arrival in ps at the slow corner over a list of pins
proc earliest_arrival {pins} {
  set ends [find_timing_paths -to $pins -unconstrained -path_delay min -corner slow \
    -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    error "eco: no clock arrival at [llength $pins] pins"
  }
  return [sta::time_sta_ui [[[lindex $ends 0] path] arrival]]
}

# The register tap that a register's clock comes through, or "" behind a
# clock gate tap
proc register_tap {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 12 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set up [$driver getInst]
    if {[string match clock_tap_* [$up getName]]} {
      return $up
    }
    if {[string match clock_gates_* [$up getName]]} {
      return ""
    }
    set input [$up findITerm A]
    if {$input eq "NULL"} { set input [$up findITerm CLK] }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

# The tap and the pad stages in front of it that feed nothing else
proc tap_branch {tap} {
  set branch [list $tap]
  set net [[$tap findITerm A] getNet]
  while {$net ne "NULL"} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    set driver [$net getFirstOutput]
    if {$loads != 1 || $driver eq "NULL" || ![string match clock_pad_* [[$driver getInst] getName]]} break
    lappend branch [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $branch
}

proc lift_tap {tap pins aim} {
  set db [ord::get_db]
  set cells {}
  foreach inst [tap_branch $tap] {
    set master [[$inst getMaster] getName]
    if {[string match *_ASAP7_75t_L $master]} {
      lappend cells [list $inst $master [regsub {_L$} $master _R]]
    }
  }
  set before [earliest_arrival $pins]
  set count [llength $cells]
  set best [expr {(1 << $count) - 1}]
  set best_count $count
  set best_time Inf
  for {set choice 1} {$choice < (1 << $count)} {incr choice} {
    set swaps 0
    for {set k 0} {$k < $count} {incr k} {
      lassign [lindex $cells $k] inst low high
      $inst swapMaster [$db findMaster [expr {($choice >> $k) & 1 ? $high : $low}]]
      incr swaps [expr {($choice >> $k) & 1}]
    }
    set time [earliest_arrival $pins]
    if {$time >= $aim && ($swaps < $best_count || ($swaps == $best_count && $time < $best_time))} {
      set best $choice
      set best_count $swaps
      set best_time $time
    }
  }
  set names {}
  for {set k 0} {$k < $count} {incr k} {
    lassign [lindex $cells $k] inst low high
    $inst swapMaster [$db findMaster [expr {($best >> $k) & 1 ? $high : $low}]]
    if {($best >> $k) & 1} { lappend names [list $inst $low] }
  }
  puts [format "eco: %-24s %4d registers, earliest %.1f ps to %.1f ps, aim %.1f ps, RVT on %s" \
    [$tap getName] [llength $pins] $before [earliest_arrival $pins] $aim \
    [expr {[llength $names] ? [join [lmap entry $names {[lindex $entry 0] getName}] ", "] : "none"}]]
  return $names
}

set misses_before [eco_misses]
unset_timing_derate
set block [ord::get_db_block]
set partition_earliest Inf
foreach library $::env(TOP_BLOCK_LIBS) {
  set cell [string map {_slow.lib ""} [file tail $library]]
  lassign [view_insertion $library] shortest longest
  foreach partition {u_elig u_slice0 u_slice1 u_slice2 u_slice3} {
    if {[[[$block findInst $partition] getMaster] getName] eq $cell} {
      set partition_earliest [expr {min($partition_earliest, \
        [earliest_arrival [get_pins $partition/clk]] + $shortest)}]
    }
  }
}
set tap_aim [expr {$partition_earliest + 5.0}]
set tap_registers [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDFH* $master] && ![string match DFF* $master]} continue
  set tap [register_tap $inst]
  if {$tap ne ""} {
    dict lappend tap_registers [$tap getName] [get_pins [$inst getName]/CLK]
  }
}
set lifted {}
dict for {name pins} $tap_registers {
  if {[earliest_arrival $pins] < $tap_aim} {
    lappend lifted {*}[lift_tap [$block findInst $name] $pins $tap_aim]
  }
}
read_constraints
if {[eco_misses] > $misses_before} {
  foreach entry $lifted {
    lassign $entry inst master
    $inst swapMaster [[ord::get_db] findMaster $master]
  }
  puts "eco: the tap swaps left a timing miss, [llength $lifted] undone"
  set lifted {}
  read_constraints
}
puts [format "eco: partitions' earliest sink %.1f ps, %d tap buffers swapped to RVT" \
  $partition_earliest [llength $lifted]]

# ------------------------------------------------------------ top register centring
# The tree stage aims the top's registers at the partitions' source latency
# plus the 232 ps that the partitions take to their sinks (477 ps from the
# clock edge, specification section 6), but on build next2 the mean of the
# registers below a tap lay from 12.1 ps before to 25.4 ps after it in the
# extracted route (run record "Clock tree: branch trims and a calibrated
# aim", section 3.2), and the latest top register, 519.3 ps, was the
# latest sink of the block. Each region tap and clock gate tap is moved
# towards that aim here by the Vt of its own branch (the tap and the pad
# stages that feed nothing else), which changes no wire. A register tap
# may go either way; a clock gate tap only earlier, since the gated
# registers at the spine take the slices' outputs and a later gate tap
# took their hold outside past the slices' budget (above). No tap's
# earliest register may come before the partitions' earliest sink with
# the 5 ps above. A tap's registers are read midway between early and
# late at the slow corner without derates, and each choice is judged by
# the shift at one of them; of choices within 0.5 ps of the nearest,
# the fewest changed cells are kept. Taps within 2.5 ps of the aim stay.
# Where the swaps leave the top with a timing miss that it did not have,
# they are undone.

# The named tap above a register: its region tap or clock gate tap
proc named_tap {inst} {
  set iterm [$inst findITerm CLK]
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set up [$driver getInst]
    if {[regexp {^clock_(tap|gates)_} [$up getName]]} { return $up }
    set input [$up findITerm A]
    if {$input eq "NULL"} { set input [$up findITerm CLK] }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

# Earliest, mean and latest rising arrival over the pins at the slow
# corner, each midway between early and late as the port budgets count it
# (clock_arrivals.tcl)
proc register_window {pins} {
  sta::worst_slack_cmd max
  set times {}
  foreach pin $pins {
    set time [clock_arrival [get_full_name $pin] slow]
    if {$time eq ""} {
      error "eco: no clock arrival at [get_full_name $pin]"
    }
    lappend times $time
  }
  return [list [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
    [tcl::mathfunc::max {*}$times]]
}

proc centre_tap {tap pins aim floor either_way} {
  set db [ord::get_db]
  set cells {}
  foreach inst [tap_branch $tap] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master -> stem vt]} {
      set choices [list $master]
      foreach other {L R SL} {
        if {$other ne $vt && [$db findMaster $stem$other] ne "NULL"} {
          lappend choices $stem$other
        }
      }
      lappend cells [list $inst $choices]
    }
  }
  lassign [register_window $pins] earliest mean latest
  # Each choice is judged at one register below the tap, since a timing
  # end point is read without a search over the whole design. A branch of
  # next2 holds 5 to 15 cells, and an incremental update takes a third of
  # a second, so each cell's other Vt is read alone and a choice is judged
  # by the sum of its cells' shifts. The tap and the seven pad stages next
  # to it are tried (6,561 choices), which reach some 25 ps either way.
  set cells [lrange $cells 0 7]
  set output [lindex $pins 0]
  set reference [latest_arrival $output]
  set shifts {}
  foreach cell $cells {
    lassign $cell inst choices
    set row [list 0.0]
    foreach master [lrange $choices 1 end] {
      $inst swapMaster [$db findMaster $master]
      lappend row [expr {[latest_arrival $output] - $reference}]
    }
    $inst swapMaster [$db findMaster [lindex $choices 0]]
    lappend shifts $row
  }
  set total 1
  foreach cell $cells { set total [expr {$total * [llength [lindex $cell 1]]}] }
  set best 0
  set best_miss [expr {abs($mean - $aim)}]
  set best_count 0
  for {set choice 1} {$choice < $total} {incr choice} {
    set rest $choice
    set changed 0
    set shift 0.0
    foreach cell $cells row $shifts {
      set index [expr {$rest % [llength [lindex $cell 1]]}]
      set rest [expr {$rest / [llength [lindex $cell 1]]}]
      set shift [expr {$shift + [lindex $row $index]}]
      if {$index} { incr changed }
    }
    if {(!$either_way && $shift > 0) || $earliest + $shift < $floor} continue
    set miss [expr {abs($mean + $shift - $aim)}]
    if {$miss < $best_miss - 0.5 || (abs($miss - $best_miss) <= 0.5 && $changed < $best_count)} {
      set best $choice
      set best_miss $miss
      set best_count $changed
    }
  }
  set names {}
  set swapped {}
  set rest $best
  foreach cell $cells {
    lassign $cell inst choices
    set index [expr {$rest % [llength $choices]}]
    set rest [expr {$rest / [llength $choices]}]
    $inst swapMaster [$db findMaster [lindex $choices $index]]
    if {$index} {
      lappend names "[$inst getName] [regsub {^.*_ASAP7_75t_} [lindex $choices 0] {}]>[regsub {^.*_ASAP7_75t_} [lindex $choices $index] {}]"
      lappend swapped [list $inst [lindex $choices 0]]
    }
  }
  lassign [register_window $pins] after_earliest after_mean after_latest
  puts [format "eco: %-24s %4d registers, %.1f to %.1f ps (mean %.1f) to %.1f to %.1f ps (mean %.1f), %s" \
    [$tap getName] [llength $pins] $earliest $latest $mean $after_earliest $after_latest $after_mean \
    [expr {[llength $names] ? [join $names ", "] : "no change"}]]
  return $swapped
}

set misses_before [eco_misses]
unset_timing_derate
set register_aim [expr {[partition_latency] + 232.0}]
set tap_pins [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDFH* $master] && ![string match DFF* $master]} continue
  set tap [named_tap $inst]
  if {$tap ne ""} {
    dict lappend tap_pins [$tap getName] [get_pins [$inst getName]/CLK]
  }
}
set centred {}
foreach name [lsort [dict keys $tap_pins]] {
  set pins [dict get $tap_pins $name]
  lassign [register_window $pins] earliest mean latest
  if {abs($mean - $register_aim) <= 2.5} continue
  lappend centred {*}[centre_tap [$block findInst $name] $pins $register_aim $tap_aim \
    [string match clock_tap_* $name]]
}
read_constraints
if {[eco_misses] > $misses_before} {
  foreach entry $centred {
    lassign $entry inst master
    $inst swapMaster [[ord::get_db] findMaster $master]
  }
  puts "eco: the centring swaps left a timing miss, [llength $centred] undone"
  set centred {}
  read_constraints
}
puts [format "eco: top registers aimed at %.1f ps, %d tap buffers changed Vt" $register_aim [llength $centred]]

# No router has watched this session yet, so the swaps are made on the
# database as read and written out for the steps below
write_db $build/5_4_trim.odb
eco_report trimmed

# ------------------------------------------------------------ decision
# A routed layout that meets timing with margin goes on unchanged.
if {[eco_misses] == 0} {
  puts "eco: nothing to repair"
  file copy -force $build/5_4_trim.odb $build/5_4_eco.odb
  exit
}

# ------------------------------------------------------------ Vt swaps
# A cell of another Vt has the same footprint, so swaps keep every wire and
# need no route. They are tried first. In this session a swap outside an
# incremental global route crashed the router's callback, and one inside it
# took the wires of the cell's nets (14 nets on the fourth layout), so the
# swaps found here are made again on a copy of the trimmed routed database
# that no router watches.
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental
repair_timing -setup -setup_margin 2 -sequence vt_swap
if {[eco_misses] == 0} {
  set routed [odb::dbDatabase_create]
  odb::read_db $routed $build/5_4_trim.odb
  set routed_block [[$routed getChip] getBlock]
  set swaps 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $masters [$inst getName]] && [dict get $masters [$inst getName]] ne $master} {
      [$routed_block findInst [$inst getName]] swapMaster [$routed findMaster $master]
      incr swaps
    }
  }
  odb::write_db $routed $build/5_4_eco.odb
  puts "eco: $swaps Vt swaps on the routed database"
  extract_stage 5_4_eco
  eco_report swapped
  exit
}
global_route -end_incremental

# ------------------------------------------------------------ net snapshot
proc unwired_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr count
    }
  }
  return $count
}

# Each net's pins with their instances' places. A net whose entry changes
# in the repair below loses its wires and is routed again.
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set entry {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set footprint [regsub {_(L|R|SL)$} [[$inst getMaster] getName] ""]
      lappend entry [$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]:$footprint
    }
    dict set pins [$net getName] [lsort $entry]
  }
  return $pins
}

# ------------------------------------------------------------ repair
# Slew and capacitance first with scan_en free, so that its tree is
# repaired too, then setup in func and hold with scan_en free, as at
# global route. Fill comes out so that new cells can be legalised.
remove_fillers
set before [net_pins]
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend placed $inst
  }
}
global_route -start_incremental

# Electrical repair runs only where the routed top has a slew or
# capacitance violation. On the release build, with none, repair_design
# stopped on a 42-pin net that the incremental global route had reached at
# one pin only (RSZ-0074), before hold was repaired.
unset_case_analysis [get_ports scan_en]
if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0} {
  repair_design -slew_margin 10 -cap_margin 10
} else {
  puts "eco: no slew or capacitance violation, electrical repair skipped"
}
set_case_analysis 0 [get_ports scan_en]
# Buffer removal crashed the resizer on the fourth layout's routed top
# (signal 11 in Resizer::stitchTrees), so setup is repaired without it.
repair_timing -setup -setup_margin 2 -skip_buffer_removal
unset_case_analysis [get_ports scan_en]
if {[catch {repair_timing -hold -hold_margin 4} message]} {
  puts "eco: hold repair stopped: $message"
}
set_case_analysis 0 [get_ports scan_en]

# Cells that the repair kept are locked, so that legalisation moves only
# new and resized ones: in the third layout a moved neighbour left a flop's
# SE pin without an access point (DRT-1231) fifty minutes into the route.
set locked 0
foreach inst $placed {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    incr locked
  }
}
detailed_placement
foreach inst $placed {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# ------------------------------------------------------------ reroute
set after [net_pins]
set touched 0
dict for {name entry} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $entry} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
}
global_route -end_incremental -congestion_report_file $build/reports/5_4_congestion.rpt
set unwired [unwired_nets]
puts "eco: $touched nets changed, $unwired nets without wires"

set fill_cells {}
foreach vt {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# A pin that still has no access point loses its net's wires, and the
# route is run again, at most three times.
set_thread_count $::env(TOP_THREADS)
for {set attempt 1} {$touched + $unwired > 0} {incr attempt} {
  if {![catch {detailed_route -output_drc $build/reports/5_4_eco_drc.rpt -verbose 1 -droute_end_iter 24} message]} {
    break
  }
  if {$attempt == 3 || ![regexp {DRT-1231} $message]} {
    error "eco: detailed route stopped: $message"
  }
  set pins {}
  foreach line [split [read [set log [open $build/logs/5_4_eco.log]]] \n] {
    if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} {
      lappend pins $pin
    }
  }
  close $log
  foreach pin [lsort -unique $pins] {
    set net [[$block findITerm [string map {\\ ""} $pin]] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "eco: $pin has no access point, [$net getName] routed again"
  }
}

write_db $build/5_4_eco.odb
extract_stage 5_4_eco
eco_report after
