# ============================================================================
# pin_clearance.tcl : supply vias cleared from the edge pins
# ============================================================================

source $::env(TOP_FLOW)/common.tcl
read_db $build/5_4_eco.odb
set block [ord::get_db_block]

# ------------------------------------------------------------ pin boxes
# The M2 to M5 via stacks of the grid's first and last M5 straps land on M4
# within the edge pins' reach. Each supply via that touches a pin's layer
# within 0.1 um of the pin goes; its strap keeps every other via.
set margin [ord::microns_to_dbu 0.1]
set pin_boxes {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend pin_boxes [list [[$box getTechLayer] getName] \
        [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }
}

proc via_layers {sbox} {
  set via [$sbox getTechVia]
  if {$via eq "NULL"} {
    set via [$sbox getBlockVia]
  }
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

# ------------------------------------------------------------ clearing
set removed 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set layers [via_layers $sbox]
      foreach pin $pin_boxes {
        lassign $pin layer x0 y0 x1 y1
        if {$layer ni $layers} {
          continue
        }
        if {[$sbox xMax] > $x0 && [$sbox xMin] < $x1 && [$sbox yMax] > $y0 && [$sbox yMin] < $y1} {
          odb::dbSBox_destroy $sbox
          incr removed
          break
        }
      }
    }
  }
}
puts "pin clearance: $removed supply vias removed beside edge pins"

write_db  $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
