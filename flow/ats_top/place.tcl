# ============================================================================
# place.tcl : global placement, repair and detailed placement
# ============================================================================

source $::env(TOP_FLOW)/common.tcl
read_db $build/2_5_scan.odb
read_slow_libraries
read_sdc $::env(TOP_SDC)
set_parasitics
set_repair_cells

# scan_en is held by case analysis in both modes, and repair leaves a
# constant net alone.  The case is lifted while the design rules are
# repaired, so that scan_en gets its buffer tree.
proc repair_rules {} {
  estimate_parasitics -placement
  unset_case_analysis [get_ports scan_en]
  repair_design
  set_case_analysis 0 [get_ports scan_en]
}

# ------------------------------------------------------------ netlist
# Synthesis buffers go, so that repair buffers from placed positions.
remove_buffers

# A buffer at every switching port; buffer_ports leaves out scan_en, which
# case analysis holds, so it gets its own.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
set scan_net [[[ord::get_db_block] findBTerm scan_en] getNet]
insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [$scan_net getName]] \
  -buffer_name scan_en_port_buffer -net_name scan_en_buffered

# ------------------------------------------------------------ port registers
# The link leaves about 300 ps inside the top, so every port register
# starts next to its pin and stays there through global placement.
# relN_ready has no register of its own.
set block [ord::get_db_block]
set dbu   [[[ord::get_db] getTech] getDbUnitsPerMicron]
set die   [$block getDieArea]
set inset [expr {round(1.5 * $dbu)}]
set row_height [expr {round(0.27 * $dbu)}]
set site_width [expr {round(0.054 * $dbu)}]
set port_registers {}
foreach port [get_ports {ing_* rel* dsc_* rsp_* tod[*] rst_n}] {
  set name [get_full_name $port]
  set register [port_register $name]
  if {$register eq "" || [lsearch -exact $port_registers $register] >= 0} continue
  lassign [[$block findBTerm $name] getFirstPinLocation] found x y
  set width [[$register getMaster] getWidth]
  set x [expr {min(max($x, [$die xMin] + $inset), [$die xMax] - $inset - $width)}]
  set y [expr {min(max($y, [$die yMin] + $inset), [$die yMax] - $inset - $row_height)}]
  $register setLocation [expr {$x / $site_width * $site_width}] [expr {$y / $row_height * $row_height}]
  $register setPlacementStatus FIRM
  lappend port_registers $register
}
puts "place: [llength $port_registers] port registers at their pins"

# Scan ports have no register of their own at the top, and global
# placement put the buffer of scan_out[19] in the middle channel, 182 um
# from its pin and across u_slice2, whose straight line the repair
# buffering then followed (309 ps short in the third layout). Each scan
# port's buffer starts at its pin as well.
set port_buffers {}
foreach port [get_ports {scan_in[*] scan_out[*]}] {
  set bterm [$block findBTerm [get_full_name $port]]
  set buffer ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq "" || [lsearch -exact $port_registers $buffer] >= 0} continue
  lassign [$bterm getFirstPinLocation] found x y
  set width [[$buffer getMaster] getWidth]
  set x [expr {min(max($x, [$die xMin] + $inset), [$die xMax] - $inset - $width)}]
  set y [expr {min(max($y, [$die yMin] + $inset), [$die yMax] - $inset - $row_height)}]
  $buffer setLocation [expr {$x / $site_width * $site_width}] [expr {$y / $row_height * $row_height}]
  $buffer setPlacementStatus FIRM
  lappend port_registers $buffer
  lappend port_buffers $buffer
}
puts "place: [llength $port_buffers] scan port buffers at their pins"

# ------------------------------------------------------------ link cells
# Over u_elig the top has only M7, which runs north to south, so a net
# between the west region and the rest of the top is routed round through
# the south channel, while placement estimates it straight across. During
# global placement the link's port registers, buffers and inverters stand
# where their wires reach the rest of the top, the corner of the south
# channel and the elig channel. The ingress FIFO and its read logic are
# then placed east of u_elig with u_issue, and only the link registers'
# outputs and the credit register's input make the trip. The cells go back
# to their pins after global placement.
proc link_path {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set forward [expr {[$bterm getIoType] eq "INPUT"}]
  set net [$bterm getNet]
  set cells {}
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] || [string match DFF* $master]} {
        return [lappend cells $inst]
      }
      if {[string match BUF* $master] || [string match INV* $master]} {
        lappend cells $inst
        set next [[$inst findITerm [expr {$forward ? "Y" : "A"}]] getNet]
      }
    }
    set net $next
  }
  return $cells
}

set elig_box  [[$block findInst u_elig] getBBox]
set slice_box [[$block findInst u_slice0] getBBox]
set hold_x [expr {([$elig_box xMax] + [$slice_box xMin]) / 2}]
set hold_y [expr {[$elig_box yMin] / 2}]
set link_cells [dict create]
foreach port [get_ports {ing_*}] {
  set name [get_full_name $port]
  lassign [[$block findBTerm $name] getFirstPinLocation] found pin_x pin_y
  foreach inst [link_path $name] {
    if {[dict exists $link_cells $inst]} continue
    set x [expr {min(max($pin_x, [$die xMin] + $inset), [$die xMax] - $inset - [[$inst getMaster] getWidth])}]
    set y [expr {min(max($pin_y, [$die yMin] + $inset), [$die yMax] - $inset - $row_height)}]
    dict set link_cells $inst [list [expr {$x / $site_width * $site_width}] [expr {$y / $row_height * $row_height}]]
    $inst setPlacementStatus PLACED
    $inst setLocation $hold_x $hold_y
    $inst setPlacementStatus FIRM
  }
}
puts "place: [dict size $link_cells] link cells held at the south channel corner"

# While the cells stand at the corner, the nets between them and the pins
# are long, and the repair inside global placement would buffer them.
set link_nets {}
dict for {inst location} $link_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set outside 0
    foreach other [$net getITerms] {
      if {![dict exists $link_cells [$other getInst]]} {
        incr outside
      }
    }
    if {$outside == 0} {
      $net setDoNotTouch 1
      lappend link_nets $net
    }
  }
}
puts "place: [llength [lsort -unique $link_nets]] link nets held as they are"

# ------------------------------------------------------------ global placement
global_placement -timing_driven -routability_driven -density 0.60
foreach register $port_registers {
  $register setPlacementStatus PLACED
}
dict for {inst location} $link_cells {
  $inst setPlacementStatus PLACED
  $inst setLocation {*}$location
}
foreach net $link_nets {
  $net setDoNotTouch 0
}

# Global placement leaves some cells over u_elig and a few in the empty
# west region, where legalization would also put the former. Every such
# cell but the link's is moved just past the nearer of the partition's
# east and south edges, and those of the west region into the south
# channel.
set margin [expr {round(2.0 * $dbu)}]
set moved 0
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock] || [dict exists $link_cells $inst]} continue
  lassign [$inst getLocation] x y
  if {$x >= [$elig_box xMax] || $y < [$elig_box yMin]} continue
  if {$x >= [$elig_box xMin] && [$elig_box xMax] - $x < $y - [$elig_box yMin]} {
    set x [expr {[$elig_box xMax] + $margin}]
  } else {
    set x [expr {max($x, [$elig_box xMin] + $margin)}]
    set y [expr {[$elig_box yMin] - $margin - $row_height}]
  }
  $inst setLocation $x $y
  incr moved
}
puts "place: $moved cells moved off u_elig and out of the west region"
write_db $build/3_1_global_place.odb

# ------------------------------------------------------------ repair
repair_rules
detailed_placement
estimate_parasitics -placement
repair_timing -setup

# Setup repair can resize a driver below what its net needs, so the design
# rules are checked once more.
repair_rules
write_db $build/3_2_repair.odb

# ------------------------------------------------------------ detailed placement
detailed_placement
source [file dirname $::env(TOP_FLOW)]/common/mirror.tcl
mirror_cells

# Legalization and mirroring stretch a few nets past their slew limit
repair_rules
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns
write_db $build/3_3_detail_place.odb
