# ==============================================================================
# handoff_flat.tcl : link check of the flat hand-off netlist
# ==============================================================================
set kit $::env(FLOW_HOME)/platforms/asap7

# ------------------------------------------------------------------ libraries
suppress_msg 1212
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz
                 OA_%s_SS_nldm_211120.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz
                 SEQ_%s_SS_nldm_220123.lib} {
    read_liberty $kit/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}
foreach sram {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46} {
  read_liberty $kit/lib/NLDM/$sram.lib
}

# ------------------------------------------------------------------ link
# A module or cell that no netlist or library defines fails the link
# instead of becoming a black box
read_verilog $::env(NETLIST)
if {![link_design -no_black_boxes ats_top]} {
  puts "flat: FAIL ats_top does not link"
  exit 1
}
puts "flat: ats_top linked with [llength [get_cells -hierarchical *]] instances"
