# ==============================================================================
# check_views.tcl : clock insertion beside each timing view
# ==============================================================================
# Sourced by the views sessions after write_timing_model. The figures are
# written beside the view, where scripts/check_views.py finds them.

# ------------------------------------------------------------------ sinks
# Register and SRAM clock pins, as the clock report takes them, and the
# clock pins of partition models, each with its model's own clock tree
# path. Clock gates are part of the tree, not sinks.
proc clock_sinks {models} {
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match SDF* $cell] || [string match DFF* $cell] || [dict exists $models $cell]} {
      lappend sinks [list $pin $cell]
    }
  }
  foreach cell [get_cells -hierarchical -quiet -filter "ref_name =~ fake*" *] {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin name] in {clk rclk wclk}} {
        lappend sinks [list $pin [get_property $cell ref_name]]
      }
    }
  }
  return $sinks
}

proc arrival {pin side edge} {
  set value [get_property $pin arrival_${side}_$edge]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "[get_full_name $pin] has no clock arrival"
  }
  return $value
}

# ------------------------------------------------------------------ insertion
# Earliest and latest arrival of each edge over the sinks, from origins,
# a dictionary of edge to its early and late arrival at the clock's
# source. models gives a partition model's clock tree paths by cell, as
# min and max of rise and fall.
proc clock_insertion {origins models} {
  set sinks [clock_sinks $models]
  if {[llength $sinks] == 0} {
    error "no clock sinks found"
  }
  set figures {}
  foreach edge {rise fall} {
    lassign [dict get $origins $edge] origin_early origin_late
    set earliest Inf
    set latest -Inf
    foreach item $sinks {
      lassign $item pin cell
      set inside_min 0.0
      set inside_max 0.0
      if {[dict exists $models $cell]} {
        set inside_min [dict get $models $cell min $edge]
        set inside_max [dict get $models $cell max $edge]
      }
      set early [expr {[arrival $pin min $edge] - $origin_early + $inside_min}]
      set late  [expr {[arrival $pin max $edge] - $origin_late + $inside_max}]
      if {$early < $earliest} {
        set earliest $early
        set first [get_full_name $pin]
      }
      if {$late > $latest} {
        set latest $late
        set last [get_full_name $pin]
      }
    }
    dict set figures min $edge [list $earliest $first]
    dict set figures max $edge [list $latest $last]
  }
  dict set figures sinks [llength $sinks]
  return $figures
}

# One line a figure: min or max, edge, ps and the sink
proc write_insertion {figures path} {
  set file [open $path w]
  foreach side {min max} {
    foreach edge {rise fall} {
      lassign [dict get $figures $side $edge] value pin
      puts $file [format "%s %s %.3f %s" $side $edge $value $pin]
    }
  }
  puts $file "sinks [dict get $figures sinks]"
  close $file
}

# ------------------------------------------------------------------ liberty
# The min and max clock tree paths of a cell's clock pin, rise and fall
proc liberty_clock_tree_paths {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set paths {}
  foreach {- side body} [regexp -all -inline {timing_type\s*:\s*(min|max)_clock_tree_path\s*;([^\}]*\}[^\}]*\})} $text] {
    foreach edge {rise fall} {
      set pattern [string map [list EDGE $edge] {cell_EDGE\([^)]*\)\s*\{\s*values\("([-0-9.eE+]+)"\)}]
      if {[regexp $pattern $body -> value]} {
        dict set paths $side $edge $value
      }
    }
  }
  foreach side {min max} {
    foreach edge {rise fall} {
      if {![dict exists $paths $side $edge]} {
        error "$path: no ${side}_clock_tree_path $edge"
      }
    }
  }
  return $paths
}

# Writes figures into the clock tree paths of a model, which must hold
# exactly one min and one max group, each with a rise and a fall value
proc set_liberty_clock_tree_paths {path figures} {
  set file [open $path]
  set text [read $file]
  close $file
  foreach side {min max} {
    set pattern [string map [list SIDE $side] {(timing_type\s*:\s*SIDE_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{\s*values\(")[^"]*("\);\s*\}\s*cell_fall\(scalar\)\s*\{\s*values\(")[^"]*(")}]
    set rise [format %.5f [lindex [dict get $figures $side rise] 0]]
    set fall [format %.5f [lindex [dict get $figures $side fall] 0]]
    set count [regsub -all $pattern $text [string map [list RISE $rise FALL $fall] {\1RISE\2FALL\3}] text]
    if {$count != 1} {
      error "$path: $count ${side}_clock_tree_path groups with rise and fall, expected one"
    }
  }
  set file [open $path w]
  puts -nonewline $file $text
  close $file
}
