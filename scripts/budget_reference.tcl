# ==============================================================================
# budget_reference.tcl : the port budgets' reference pin and mean arrival
# ==============================================================================
# A probe for run records, not a check. It reads a partition's final
# database with its SPEF at one corner, reads the mode's constraints from
# SDC_DIR (default constraints/), and prints the register that the port
# budgets count from and its rising clock arrival, then the mean arrival
# over the registers that OpenSTA clocks with scan_en at the mode's value,
# and over all registers with scan_en free, with the number of registers
# in each.
#   env LEVEL=ats_slice BUILD_DIR=build/ats_slice CORNER=fast MODE=shift \
#     THREADS=4 FLOW_HOME=... MACRO_LEFS=... MACRO_LIBS=... \
#     openroad -no_init -exit scripts/budget_reference.tcl
# (make budget-reference-slice and budget-reference-elig set the
# environment.)

source flow/common/setup.tcl
set mode    $::env(MODE)
set sdc_dir [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]

read_db $build_dir/11_final.odb
design_setup
read_spef $build_dir/11_final.spef
set ::clock_tree_built 1
read_sdc $sdc_dir/${level}_${mode}.sdc
set_propagated_clock [all_clocks]

# The reference pin that the SDC chose, from any data input's delay
set reference ""
foreach {key pin} [array get ::clock_arrival::chosen] {
  set reference [sta::get_full_name $pin]
}
if {$reference eq ""} {
  puts "reference: FAIL no reference pin chosen"
  exit 1
}

proc rising_mid {name} {
  set pin [get_pins $name]
  set late  [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  return [expr {($late + $early) / 2}]
}

# Worst boundary slack as this session times it, with the constraints as
# read: paths from the data inputs and paths to the outputs. OpenSTA leaves
# the registers behind a clock gate unclocked while scan_en is held at 1,
# so in shift these cover the ungated registers' port paths only.
proc boundary {side args} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 {*}$args]
  if {![llength $paths]} {
    return "none"
  }
  return [format "%.1f ps" [get_property [lindex $paths 0] slack]]
}
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_name $port] ne "scan_en"} {
    lappend data_inputs $port
  }
}
proc boundary_text {} {
  global data_inputs
  format "inputs hold %s setup %s, outputs hold %s setup %s" \
    [boundary min -from $data_inputs] [boundary max -from $data_inputs] \
    [boundary min -to [all_outputs]] [boundary max -to [all_outputs]]
}
set held_boundary [boundary_text]

# The mean with scan_en at the mode's value, and with scan_en free
lassign [::clock_arrival::measure clk] name pins means
set held_count [dict size $pins]
set held_mean  [sta::time_sta_ui [lindex [dict values $means] 0]]
# A reference behind a clock gate has no clock arrival while scan_en is
# held at 1, so the pin's arrival is read with scan_en free; a pin on the
# free clock reads the same either way.
unset_case_analysis [get_ports scan_en]
set reference_arrival [rising_mid $reference]
lassign [::clock_arrival::measure clk] name pins means
set free_count [dict size $pins]
set free_mean  [sta::time_sta_ui [lindex [dict values $means] 0]]

puts [format "reference: %s %s %s pin %s" $level $mode $::env(CORNER) $reference]
puts [format "reference: %s %s %s pin arrival %.1f ps, mean %.1f ps over %d registers (scan_en held), %.1f ps over %d (scan_en free)" \
  $level $mode $::env(CORNER) $reference_arrival $held_mean $held_count $free_mean $free_count]
# The same with scan_en free, as the top's own shift sessions time it
set free_boundary [boundary_text]
puts [format "reference: %s %s %s boundary (scan_en held) %s" $level $mode $::env(CORNER) $held_boundary]
puts [format "reference: %s %s %s boundary (scan_en free) %s" $level $mode $::env(CORNER) $free_boundary]
