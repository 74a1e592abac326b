# ==============================================================================
# pdn.tcl : partition power grid on M1, M2, M5 and M6
# ==============================================================================
source flow/common/setup.tcl
load_stage 2_floorplan

# ------------------------------------------------------------------ supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------ core grid
# Rails follow the rows on M1 and M2. Straps on M5 and M6 are 5.4 um apart
# (20 rows), and the M6 straps are the partition's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# The eligibility partition's M5 phase puts two strap pairs inside the
# register files' pin channel, between the macro halos. At the slice's phase
# the halo cut the second pair and the channel dropped 1.06%.
set m5_offset [expr {$level eq "ats_elig" ? 2.100 : 0.300}]
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ------------------------------------------------------------------ SRAM grid
# The SRAM supply pins are M4 bars across the macro. The core straps, 5.4 um
# apart, met the slice's 6.08 um register files only once or twice, which
# dropped 3.4%, so each macro gets M5 straps of its own at 1.08 um.
define_pdn_grid -name sram -voltage_domains CORE -macro -default \
  -orient {R0 R180 MX MY} -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.300
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# ------------------------------------------------------------------ checks
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage 3_pdn
