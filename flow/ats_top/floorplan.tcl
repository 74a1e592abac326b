# ============================================================================
# floorplan.tcl : top outline, partitions and rows
# ============================================================================

source $::env(TOP_FLOW)/common.tcl
read_db $::env(TOP_SYNTH_DIR)/1_synth.odb
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$tech getDbUnitsPerMicron]

# ------------------------------------------------------------ outline
# West to east: top region, u_elig, channel, slice column, channel, slice
# column, east region.  The height is half the width, and what it leaves
# beside the partitions forms the spine and the south channel.  Channels
# are aimed 0.1 um under the limit because place_macro moves a partition
# onto its pins' tracks.
set west_region 12.0
set channel     11.9
set east_region 9.792
set max_channel 12.0
set row_height  0.27

set slice [[ord::get_db] findMaster ats_slice]
set elig  [[ord::get_db] findMaster ats_elig]
set slice_width  [expr {[$slice getWidth]  / double($dbu)}]
set slice_height [expr {[$slice getHeight] / double($dbu)}]
set elig_width   [expr {[$elig getWidth]   / double($dbu)}]
set elig_height  [expr {[$elig getHeight]  / double($dbu)}]

set width  [expr {$west_region + $elig_width + 2 * $channel + 2 * $slice_width + $east_region}]
set width  [expr {ceil($width / (2 * $row_height)) * 2 * $row_height}]
set height [expr {$width / 2}]

initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list 0 0 $width $height] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# ------------------------------------------------------------ partitions
# Slices 0 and 1 sit north of the spine, slices 2 and 3 south of it
# mirrored about X, so that every slice has its pins on the spine edge.
proc place_partition {name x y orientation} {
  set block [ord::get_db_block]
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "floorplan: no instance $name"
  }
  if {[catch {place_macro -macro_name $name -location [list $x $y] -orientation $orientation} message]} {
    # A view whose pins share no track phase is placed with its clock pin
    # on a track (the kit's M4 and M5 tracks: 0.012 um plus 48 nm steps),
    # and the misfit is reported.
    set master [$inst getMaster]
    set pin_box [lindex [[lindex [[$master findMTerm clk] getMPins] 0] getGeometry] 0]
    set vertical [expr {[[$pin_box getTechLayer] getDirection] eq "VERTICAL"}]
    if {$vertical} {
      set along [expr {($x * $dbu + ([$pin_box xMin] + [$pin_box xMax]) / 2.0) / $dbu}]
      set x [expr {$x - ($along - 0.012 - floor(($along - 0.012) / 0.048 + 0.001) * 0.048)}]
    } else {
      set centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
      if {$orientation eq "MX"} {
        set centre [expr {[$master getHeight] - $centre}]
      }
      set along [expr {$y + $centre / $dbu}]
      set y [expr {$y - ($along - 0.012 - floor(($along - 0.012) / 0.048 + 0.001) * 0.048)}]
    }
    puts "floorplan: WARNING $name: $message"
    puts "floorplan: WARNING $name placed with its clock pin on a track, other pins off the track grid"
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  }
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

set north_y [expr {floor(($height - $slice_height) / $row_height) * $row_height}]
set elig_box   [place_partition u_elig $west_region [expr {$height - $elig_height - 0.3}] R0]
set column0    [expr {[lindex $elig_box 2] + $channel}]
set slice0_box [place_partition u_slice0 $column0 $north_y R0]
set slice2_box [place_partition u_slice2 [lindex $slice0_box 0] 0 MX]
set column1    [expr {[lindex $slice0_box 2] + $channel}]
set slice1_box [place_partition u_slice1 $column1 $north_y R0]
set slice3_box [place_partition u_slice3 [lindex $slice1_box 0] 0 MX]

# ------------------------------------------------------------ channels
set gaps [list \
  "west region"    [lindex $elig_box 0] \
  "south channel"  [lindex $elig_box 1] \
  "elig channel"   [expr {[lindex $slice0_box 0] - [lindex $elig_box 2]}] \
  "middle channel" [expr {[lindex $slice1_box 0] - [lindex $slice0_box 2]}] \
  "east region"    [expr {$width - [lindex $slice1_box 2]}] \
  "spine"          [expr {[lindex $slice0_box 1] - [lindex $slice2_box 3]}]]
puts [format "outline %.3f x %.3f um" $width $height]
foreach {name size} $gaps {
  puts [format "%-15s %7.3f um" $name $size]
  if {$size <= 0 || $size > $max_channel} {
    error "floorplan: the $name is [format %.3f $size] um wide"
  }
}
foreach {name box} [list u_elig $elig_box u_slice0 $slice0_box u_slice1 $slice1_box \
    u_slice2 $slice2_box u_slice3 $slice3_box] {
  puts [format "%-9s %8.3f %8.3f %8.3f %8.3f" $name {*}$box]
}
# ------------------------------------------------------------ rows
# A halo of four rows and twenty sites keeps the top's cells clear of the
# partitions' pins.
set site_width 0.054
set halo_x [expr {20 * $site_width}]
set halo_y [expr {4 * $row_height}]
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# Rails on the die edge would lose their vias to the straps, so the rows
# along the north and south edges are removed.
set die_top [[$block getDieArea] yMax]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] == 0 || [$box yMax] >= $die_top} {
    odb::dbRow_destroy $row
  }
}

write_db $build/2_1_floorplan.odb
