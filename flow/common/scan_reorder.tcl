# ==============================================================================
# scan_reorder.tcl : chain order by clock branch, once the tree is built
# ==============================================================================
# The chains are stitched by location before the tree exists, so that
# neighbouring flops on a chain often hang on different clock branches (in
# the slice, the same bit of the heap words, whose word clock gates are
# separate branches). Each such link is a hold path with no logic and the
# skew of two branches, and on the slice 5,506 of 7,013 hold buffers drove a
# scan input. Once the tree is built, each chain keeps its flops and its
# ends, but its flops are taken branch by branch: a branch is the last net
# of the main tree above the flop, seen through clock gates, and branches
# follow one another in the order in which the location order first reached
# them. Inside a branch the location order stands.
#
# reorder_scan_chains LISTING OUTPUT ?apply?
#   LISTING holds one line per flop, "chain instance", in the order that the
#   scan stage stitched. OUTPUT gets the new order when apply is 1; with 0
#   only the counts are printed.

# The net whose driver is not a clock gate, walking up from a flop's clock pin
proc scan_branch_net {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $net
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![string match ICG* $master]} {
      return $net
    }
    set net [[[$driver getInst] findITerm CLK] getNet]
  }
  return $net
}

proc scan_hop_length {a b} {
  lassign [[$a findITerm QN] getAvgXY] found ax ay
  lassign [[$b findITerm SI] getAvgXY] found bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc unloaded_buffers {} {
  set buffers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 && [$net getSigType] ne "CLOCK"} {
      lappend buffers $inst
    }
  }
  return $buffers
}

# Before the timer has built its graph
proc remove_unloaded_buffers {} {
  set removed 0
  while {[llength [set buffers [unloaded_buffers]]] > 0} {
    foreach inst $buffers {
      set net [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
  }
  puts "scan reorder: $removed buffers without a load removed"
}

# Pins move through the timer's network edits, so that its graph follows
proc scan_connect {term net} {
  if {[string match *dbBTerm* $term]} {
    $term disconnect
    $term connect $net
    sta::network_changed
    return
  }
  set pin [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"]
  if {[llength $pin] != 1} {
    error "scan reorder: pin [[$term getInst] getName]/[[$term getMTerm] getName] not found"
  }
  set old [$term getNet]
  if {$old ne "NULL"} {
    disconnect_pin [get_nets [$old getName]] $pin
  }
  connect_pin [get_nets [$net getName]] $pin
}

proc reorder_scan_chains {listing output {apply 1}} {
  set block [ord::get_db_block]
  set chains [dict create]
  set file [open $listing]
  while {[gets $file line] >= 0} {
    # Names keep their escaped brackets, so the line is not read as a list
    if {![regexp {^(\d+) (\S+)$} $line -> k name]} {
      error "scan reorder: unreadable line in $listing: $line"
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "scan reorder: flop $name of chain $k is missing"
    }
    dict lappend chains $k $inst
  }
  close $file

  set before_cross 0
  set after_cross 0
  set before_length 0
  set after_length 0
  set new_orders [dict create]
  dict for {k flops} $chains {
    set branch_of [dict create]
    foreach inst $flops {
      dict set branch_of $inst [[scan_branch_net $inst] getName]
    }
    set members [dict create]
    set branch_order {}
    foreach inst $flops {
      set branch [dict get $branch_of $inst]
      if {![dict exists $members $branch]} {
        lappend branch_order $branch
      }
      dict lappend members $branch $inst
    }
    set order {}
    foreach branch $branch_order {
      lappend order {*}[dict get $members $branch]
    }
    for {set i 1} {$i < [llength $flops]} {incr i} {
      set a [lindex $flops [expr {$i - 1}]]
      set b [lindex $flops $i]
      incr before_cross [expr {[dict get $branch_of $a] ne [dict get $branch_of $b]}]
      set before_length [expr {$before_length + [scan_hop_length $a $b]}]
      set a [lindex $order [expr {$i - 1}]]
      set b [lindex $order $i]
      incr after_cross [expr {[dict get $branch_of $a] ne [dict get $branch_of $b]}]
      set after_length [expr {$after_length + [scan_hop_length $a $b]}]
    }
    dict set new_orders $k $order
  }
  puts [format "scan reorder: links across clock branches %d before, %d after; link length %.0f um before, %.0f um after" \
    $before_cross $after_cross [ord::dbu_to_microns $before_length] [ord::dbu_to_microns $after_length]]
  if {!$apply} {
    return
  }

  # Reconnect. Each flop's scan input takes the net of the previous flop's
  # output, and the first keeps the chain's head net.
  dict for {k flops} $chains {
    set order [dict get $new_orders $k]
    set head_net [[[lindex $flops 0] findITerm SI] getNet]
    set old_tail_net [[[lindex $flops end] findITerm QN] getNet]
    # Walk back from scan_out through buffers that feed nothing else. The
    # pin reached last is the one to move: a buffer before it also feeds
    # logic, which must keep the old flop.
    set out_bterm [$block findBTerm "scan_out\[$k\]"]
    set consumer $out_bterm
    set net [$out_bterm getNet]
    while {$net ne $old_tail_net} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        error "scan reorder: scan_out\[$k\] is not reached from its last flop through buffers"
      }
      set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      if {$loads != 1} {
        break
      }
      set consumer [[$driver getInst] findITerm A]
      set net [$consumer getNet]
    }
    set source $net
    while {$source ne $old_tail_net} {
      set driver [$source getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        error "scan reorder: scan_out\[$k\] is not reached from its last flop through buffers"
      }
      set source [[[$driver getInst] findITerm A] getNet]
    }
    set new_tail_net [[[lindex $order end] findITerm QN] getNet]
    if {$new_tail_net ne $old_tail_net} {
      scan_connect $consumer $new_tail_net
    }

    set previous_net $head_net
    foreach inst $order {
      set si [$inst findITerm SI]
      if {[$si getNet] ne $previous_net} {
        scan_connect $si $previous_net
      }
      set previous_net [[$inst findITerm QN] getNet]
    }
  }

  # A buffer whose only load was a moved scan input is left without one. It
  # is removed by remove_unloaded_buffers in the next stage's session:
  # deleted here, it crashed the next repair_design on a stale pin.
  set unloaded [llength [unloaded_buffers]]
  puts "scan reorder: $unloaded buffers left without a load"

  set file [open $output w]
  dict for {k flops} $new_orders {
    foreach inst $flops {
      puts $file "$k [$inst getName]"
    }
  }
  close $file
}
