# ============================================================================
# pins.tcl : top pins by interface, clear of the power straps
# ============================================================================

source $::env(TOP_FLOW)/common.tcl
read_db $build/2_2_grid.odb
set block [ord::get_db_block]
set dbu   [[[ord::get_db] getTech] getDbUnitsPerMicron]
set die   [$block getDieArea]
set width  [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]

proc box_um {inst} {
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set box [[[ord::get_db_block] findInst $inst] getBBox]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# ------------------------------------------------------------ edges
# West and east pins are on M4, north and south pins on M5.  A pin never
# takes a track that a supply strap or a supply via on its layer reaches
# within a micron of the edge, and pins stand at least two tracks apart.
# A pin keeps 0.1 um from a strap and 0.04 um from a via. The M2-to-M5
# via stacks stand at every rail, 0.27 um apart, and 0.1 um from them left
# no free track on the west edge; 0.04 um from the M5 straps left ten
# south-edge pins in spacing markers in the second layout.
set pin_length 0.5
set pitch      0.048
set offset     0.012
set strap_clearance 0.1
set via_clearance   0.04

proc edge_layer {edge} {
  return [expr {$edge in {west east} ? "M4" : "M5"}]
}

proc blocked_spans {edge} {
  global width height dbu strap_clearance via_clearance
  set layer [edge_layer $edge]
  set spans {}
  foreach net [list [[ord::get_db_block] findNet VDD] [[ord::get_db_block] findNet VSS]] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        set clearance $strap_clearance
        if {[$wire isVia]} {
          set clearance $via_clearance
          set via [$wire getTechVia]
          if {$via eq "NULL"} {
            set via [$wire getBlockVia]
          }
          if {$layer ni [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]} continue
        } elseif {[[$wire getTechLayer] getName] ne $layer} {
          continue
        }
        set x0 [expr {[$wire xMin] / double($dbu)}]
        set y0 [expr {[$wire yMin] / double($dbu)}]
        set x1 [expr {[$wire xMax] / double($dbu)}]
        set y1 [expr {[$wire yMax] / double($dbu)}]
        switch $edge {
          west  { set near [expr {$x0 < 1.0}];            set span [list $y0 $y1] }
          east  { set near [expr {$x1 > $width - 1.0}];   set span [list $y0 $y1] }
          south { set near [expr {$y0 < 1.0}];            set span [list $x0 $x1] }
          north { set near [expr {$y1 > $height - 1.0}];  set span [list $x0 $x1] }
        }
        if {$near} {
          lappend spans [list [expr {[lindex $span 0] - $clearance}] [expr {[lindex $span 1] + $clearance}]]
        }
      }
    }
  }
  return $spans
}

set used [dict create west {} east {} south {} north {}]
set spans [dict create]
foreach edge {west east south north} {
  dict set spans $edge [blocked_spans $edge]
}

proc free_track {edge target} {
  global pitch offset used spans
  set base [expr {round(($target - $offset) / $pitch)}]
  for {set step 0} {$step < 400} {incr step} {
    foreach track [list [expr {$base + $step}] [expr {$base - $step}]] {
      if {[lsearch -exact [dict get $used $edge] $track] >= 0} continue
      if {[lsearch -exact [dict get $used $edge] [expr {$track - 1}]] >= 0} continue
      if {[lsearch -exact [dict get $used $edge] [expr {$track + 1}]] >= 0} continue
      set along [expr {$offset + $track * $pitch}]
      set clear 1
      foreach span [dict get $spans $edge] {
        if {$along + 0.012 > [lindex $span 0] && $along - 0.012 < [lindex $span 1]} {
          set clear 0
          break
        }
      }
      if {$clear} {
        dict lappend used $edge $track
        return $along
      }
    }
  }
  error "pins: no free track on the $edge edge near $target um"
}

# Ports spread evenly between two points of one edge, in the order given
proc place_pin_row {ports edge start end} {
  global width height pin_length
  set layer [edge_layer $edge]
  set size [expr {$edge in {west east} ? [list $pin_length 0.024] : [list 0.024 $pin_length]}]
  set count [llength $ports]
  set step [expr {$count > 1 ? ($end - $start) / ($count - 1) : 0}]
  set index 0
  foreach port $ports {
    set along [free_track $edge [expr {$start + $index * $step}]]
    switch $edge {
      west  { set location [list 0 $along] }
      east  { set location [list $width $along] }
      south { set location [list $along 0] }
      north { set location [list $along $height] }
    }
    place_pin -pin_name $port -layer $layer -location $location \
      -pin_size $size -force_to_die_boundary
    incr index
  }
}

proc bus {name first last} {
  set bits {}
  set step [expr {$first <= $last ? 1 : -1}]
  for {set i $first} {$i != $last + $step} {incr i $step} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

set elig_east [lindex [box_um u_elig] 2]
set column0   [lindex [box_um u_slice0] 0]
set middle    [lindex [box_um u_slice0] 2]
set column1   [lindex [box_um u_slice1] 0]
set east_region [lindex [box_um u_slice1] 2]

# ------------------------------------------------------------ west link
set link [concat ing_credit ing_valid [bus ing_data 0 79]]
place_pin_row $link west [expr {0.08 * $height}] [expr {0.92 * $height}]

# ------------------------------------------------------------ east release
# The output units sit at the east end of the spine, and relN_ready steers
# a whole channel, so each channel is kept together about its ready pin.
# Channels 0 and 1 lie north of the spine, 2 and 3 south of it.
set release {}
foreach n {3 2 1 0} {
  lappend release {*}[concat [bus rel${n}_length 13 0] rel${n}_ready rel${n}_valid \
    [bus rel${n}_handle 0 13]]
}
place_pin_row $release east [expr {0.40 * $height}] [expr {0.60 * $height}]

# ------------------------------------------------------------ north
# Clock, reset and time at the north end of the channel between the columns
set time_bits [bus tod 0 31]
set north [concat [lrange $time_bits 0 15] clk rst_n [lrange $time_bits 16 31]]
place_pin_row $north north [expr {$middle + 1.0}] [expr {$column1 - 1.0}]

# ------------------------------------------------------------ south
# Chains of the top, of u_elig and of the west column along the foot of the
# west region and the south channel, discards and responses at the foot of
# the channel east of u_elig, the east column's chains in the middle
# channel.  A chain port goes with the partition that its net reaches.
proc chain_owner {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  if {$net eq "NULL"} {
    return top
  }
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {$name eq "u_elig" || [string match u_slice? $name]} {
      return $name
    }
  }
  return top
}

set chains [dict create top {} u_elig {} west {} east {}]
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {![string match {scan_in\[*} $port] && ![string match {scan_out\[*} $port]} continue
  switch [chain_owner $port] {
    u_slice0 - u_slice2 { dict lappend chains west $port }
    u_slice1 - u_slice3 { dict lappend chains east $port }
    u_elig              { dict lappend chains u_elig $port }
    default             { dict lappend chains top $port }
  }
}

# The output units hold about a quarter of the top's flops, so the last two
# of the top's seven chains leave at the foot of the east region.
set top_indices {}
foreach port [dict get $chains top] {
  regexp {\[(\d+)\]} $port -> k
  lappend top_indices $k
}
set east_indices [lrange [lsort -integer -unique $top_indices] end-1 end]
set top_west {}
set top_east {}
foreach port [lsort -dictionary [dict get $chains top]] {
  regexp {\[(\d+)\]} $port -> k
  if {$k in $east_indices} {
    lappend top_east $port
  } else {
    lappend top_west $port
  }
}
set south_west [concat $top_west scan_en \
  [lsort -dictionary [dict get $chains u_elig]] [lsort -dictionary [dict get $chains west]]]
place_pin_row $south_west south 1.0 [expr {$elig_east - 2.0}]
place_pin_row $top_east south [expr {$east_region + 0.5}] [expr {$width - 0.5}]

set results [concat dsc_valid [bus dsc_handle 0 13] rsp_valid [bus rsp_data 0 31]]
place_pin_row $results south [expr {$elig_east + 0.5}] [expr {$column0 - 0.5}]
place_pin_row [lsort -dictionary [dict get $chains east]] south [expr {$middle + 0.5}] [expr {$column1 - 0.5}]

# ------------------------------------------------------------ check
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" && [$bterm getSigType] ni {POWER GROUND}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins: ports without a pin: $unplaced"
}

write_db $build/2_3_pins.odb
