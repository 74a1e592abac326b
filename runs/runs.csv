run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,utilization,record
synth_1,ats_slice,1_synth,,,,,,3882.2,,first_synthesis.rst
synth_1,ats_elig,1_synth,,,,,,1516.9,,first_synthesis.rst
synth_2,ats_elig,1_synth,,,,,,1662.9,,first_placement.rst
place_1,ats_slice,7_detail_place,-0.0301,-0.926,0.0090,n/a,n/a,4675,0.525,first_placement.rst
place_1,ats_elig,7_detail_place,0.0047,0.000,0.0090,n/a,n/a,2000,0.535,first_placement.rst
place_2,ats_slice,7_detail_place,0.0030,0.000,0.0106,n/a,n/a,4670,0.513,first_placement.rst
place_2,ats_elig,7_detail_place,0.0152,0.000,0.0099,n/a,n/a,1999,0.509,first_placement.rst
top_place_3,ats_top,3_3_detail_place,0.1017,0.000,,n/a,n/a,,,ats_top_clock_tree.rst
top_cts_1,ats_top,4_2_cts_repair,0.0065,0.000,-0.0696,n/a,n/a,,,ats_top_clock_tree.rst
top_route_1,ats_top,5_1_global_route,,,,0,stopped (DRT-0073),,,ats_top_clock_tree.rst
place_3,ats_slice,7_detail_place,0.0014,0.000,0.0087,n/a,n/a,4853,0.526,clock_tree_and_route.rst
place_3,ats_elig,7_detail_place,0.0147,0.000,0.0097,n/a,n/a,2039,0.509,clock_tree_and_route.rst
cts_1,ats_slice,8_cts,-0.0133,-0.327,0.0100,n/a,n/a,,,clock_tree_and_route.rst
cts_1,ats_elig,8_cts,0.0054,0.000,0.0100,n/a,n/a,,,clock_tree_and_route.rst
grt_1,ats_elig,9_global_route,0.0052,0.000,0.0100,0,n/a,,,clock_tree_and_route.rst
top_place_4,ats_top,3_3_detail_place,0.0159,0.000,,n/a,n/a,,,ats_top_clock_tree.rst
top_cts_2,ats_top,4_2_cts_repair,0.0067,0.000,-0.0906,n/a,n/a,,,ats_top_clock_tree.rst
func_3,ats_top,function,,,,,,,,slice_compare_sharing.rst
place_4,ats_slice,7_detail_place,0.0740,0.000,0.0090,n/a,n/a,4830,0.524,slice_compare_sharing.rst
cts_2,ats_slice,8_cts,0.0154,0.000,0.0100,n/a,n/a,,,first_full_pass.rst
cts_2,ats_elig,8_cts,0.0054,0.000,0.0101,n/a,n/a,,,first_full_pass.rst
grt_2,ats_slice,9_global_route,0.0145,0.000,0.0099,0,n/a,,,first_full_pass.rst
grt_2,ats_elig,9_global_route,0.0056,0.000,0.0101,0,n/a,,,first_full_pass.rst
route_1,ats_elig,11_final,0.0068,0.000,0.0083,0,0,2126.8,0.521,first_full_pass.rst
so_elig_1,ats_elig,signoff,0.0068,0.000,0.0083,0,0,2126.8,0.521,first_full_pass.rst
so_elig_2,ats_elig,signoff,0.0068,0.000,0.0083,0,0,2126.8,0.521,first_full_pass.rst
so_elig_3,ats_elig,signoff,0.0068,0.000,0.0083,0,0,2126.8,0.521,first_full_pass.rst
top_cts_4,ats_top,4_2_cts_repair,-0.0014,0.000,0.0080,n/a,n/a,,,first_full_pass.rst
top_route_3,ats_top,5_1_global_route,-0.7281,,-0.0121,0,n/a,,,first_full_pass.rst
top_cts_3,ats_top,4_2_cts_repair,0.0088,0.000,0.0080,n/a,n/a,,,first_full_pass.rst
top_route_2,ats_top,5_1_global_route,-1.1759,,-0.3681,0,stopped in detailed route,,,first_full_pass.rst
so_elig_4,ats_elig,signoff,0.0068,0.000,0.0083,0,0,2126.8,0.521,first_full_pass.rst
top_route_3b,ats_top,6_final,,,,0,0,,,first_full_pass.rst
top_final_1,ats_top,6_final,-0.7483,-17.468,-0.0327,0,0,,,first_full_pass.rst
top_place_7,ats_top,5_1_global_route,-0.0646,-0.254,-0.0106,0,n/a,,,top_ingress_placement.rst
cts_3,ats_slice,8_cts,0.0113,0.000,0.0100,n/a,n/a,,,partition_rebuild.rst
cts_3,ats_elig,8_cts,0.0058,0.000,0.0101,n/a,n/a,,,partition_rebuild.rst
grt_3,ats_slice,9_global_route,0.0059,0.000,0.0100,0,n/a,,,partition_rebuild.rst
grt_3,ats_elig,9_global_route,0.0051,0.000,0.0096,0,n/a,,,partition_rebuild.rst
route_2,ats_slice,11_final,0.0014,0.000,0.0026,0,0,5268.8,0.555,partition_rebuild.rst
route_2,ats_elig,11_final,0.0173,0.000,0.0073,0,0,2181.7,0.519,partition_rebuild.rst
so_elig_5,ats_elig,signoff,0.0152,0.000,0.0092,0,0,2100.2,0.519,partition_rebuild.rst
so_elig_6,ats_elig,signoff,0.0173,0.000,0.0073,0,0,2097.5,0.519,partition_rebuild.rst
so_slice_1,ats_slice,signoff,0.0014,0.000,0.0026,0,0,5201.4,0.555,partition_rebuild.rst
so_slice_2,ats_slice,signoff,0.0014,0.000,0.0026,0,0,5201.4,0.555,partition_rebuild.rst
top_final_2,ats_top,6_final,-0.7483,-17.468,-0.0327,0,0,,,partition_rebuild.rst
so_top_1,ats_top,signoff,-0.7483,-17.468,-0.0355,0,0,1636.8,,partition_rebuild.rst
own_1,ats_top,own_checks,-0.7483,-17.471,-0.0479,n/a,n/a,,,partition_rebuild.rst
route_3,ats_slice,11_final,0.0133,0.000,0.0039,0,0,5254.1,0.554,partition_rebuild.rst
slice_ir,ats_slice,signoff ir,,,,,,,,partition_rebuild.rst
so_slice_3,ats_slice,signoff,0.0133,0.000,0.0039,0,0,5186.6,0.554,partition_rebuild.rst
so_top_2,ats_top,signoff,-0.7483,-17.468,-0.0355,0,0,1636.8,,partition_rebuild.rst
cts_4,ats_elig,8_cts,0.0052,0.000,0.0100,n/a,n/a,,,elig_table_guard.rst
grt_4,ats_elig,9_global_route,0.0008,0.000,0.0084,0,n/a,,,elig_table_guard.rst
route_4,ats_elig,11_final,0.0002,0.000,0.0077,0,0,2190.7,0.520,elig_table_guard.rst
so_elig_7,ats_elig,signoff,0.0002,0.000,0.0077,0,0,2106.5,0.520,elig_table_guard.rst
so_elig_gs,ats_elig,signoff gatesim,,,,,,,,elig_table_guard.rst
so_probe_r2,ats_elig,signoff gatesim,,,,,,,,elig_table_guard.rst
so_elig_8,ats_elig,signoff,0.0002,0.000,0.0077,0,0,2106.5,0.520,elig_table_guard.rst
so_slice_4,ats_slice,signoff,0.0133,0.000,0.0039,0,0,5186.6,0.554,top_second_pass.rst
top_cts_5,ats_top,4_2_cts_repair,-0.0324,,0.0080,n/a,n/a,,,top_second_pass.rst
top_grid_ir,ats_top,2_2_grid,,,,,,,,top_second_pass.rst
top_final_3,ats_top,5_1_global_route,0.0106,,0.0080,0,n/a,,,top_second_pass.rst
top_route_4,ats_top,5_3_route,,,,0,34,,,top_second_pass.rst
own_2,ats_elig,own_checks,,,,n/a,n/a,2107,0.514,top_second_pass.rst
top_route_5,ats_top,5_3_route,,,,0,35,,,top_second_pass.rst
so_top_trial,ats_top,signoff partial,-0.0002,,0.0011,0,35,,,top_second_pass.rst
so_gs_2_5_scan,ats_top,signoff gatesim,,,,,,,,top_netlist_equiv.rst
so_gs_3_3_detail_place,ats_top,signoff gatesim,,,,,,,,top_netlist_equiv.rst
so_gs_4_1_cts,ats_top,signoff gatesim,,,,,,,,top_netlist_equiv.rst
so_gs_4_2_cts_repair,ats_top,signoff gatesim,,,,,,,,top_netlist_equiv.rst
so_gs_5_2_repair,ats_top,signoff gatesim,,,,,,,,top_netlist_equiv.rst
so_gs_6_final,ats_top,signoff gatesim,,,,,,,,top_netlist_equiv.rst
so_eq_4_1_cts,ats_top,signoff equiv,,,,,,,,top_netlist_equiv.rst
so_eq_cts_fix,ats_top,signoff equiv,,,,,,,,top_netlist_equiv.rst
so_gs_cts_fix,ats_top,signoff gatesim,,,,,,,,top_netlist_equiv.rst
bench_top,ats_top,signoff design bench,,,,,,,,bench_occupancy_survivors.rst
bench_elig,ats_elig,signoff design bench,,,,,,,,bench_occupancy_survivors.rst
bench_slice,ats_slice,signoff design bench,,,,,,,,bench_occupancy_survivors.rst
mut_seed2,ats_top,signoff mutants seed 2,,,,,,,,bench_occupancy_survivors.rst
mut_seed2_after,ats_top,signoff mutants seed 2,,,,,,,,bench_occupancy_survivors.rst
route_5,ats_elig,11_final,-0.0021,-0.002,0.0083,0,0,2191.3,0.523,third_layout.rst
so_elig_9,ats_elig,signoff,-0.0021,-0.002,0.0083,0,0,2106.8,,third_layout.rst
route_6,ats_elig,11_final,0.0076,0.000,0.0086,0,0,2148.7,0.520,third_layout.rst
so_elig_10,ats_elig,signoff stopped,,,,,,,,third_layout.rst
so_elig_11,ats_elig,signoff,0.0076,0.000,0.0086,0,0,2064.1,,third_layout.rst
so_elig_12,ats_elig,signoff,0.0076,0.000,0.0086,0,0,2064.1,0.520,third_layout.rst
route_6,ats_slice,11_final,0.0074,0.000,0.0046,0,0,5296.9,0.547,third_layout.rst
so_slice_5,ats_slice,signoff,0.0074,0.000,0.0046,0,0,5229.2,0.547,third_layout.rst
own_3,ats_elig,own_checks,,,,n/a,n/a,2064,0.514,third_layout.rst
own_3,ats_slice,own_checks,,,,n/a,n/a,5229,0.542,third_layout.rst
top_grt_6,ats_top,5_2_repair,-0.2914,,0.0080,0,n/a,,,third_layout.rst
top_grt_6b,ats_top,5_2_repair,-0.2914,,0.0080,0,n/a,,,third_layout.rst
top_route_6,ats_top,5_3_route stopped,,,,0,4372,,,third_layout.rst
top_grt_7,ats_top,5_2_repair,0.0039,,0.0080,0,n/a,,,third_layout.rst
top_route_7,ats_top,5_3_route stopped,,,,0,3,,,third_layout.rst
so_top_gs_grt7,ats_top,signoff gatesim,,,,,,,,third_layout.rst
top_route_7,ats_top,5_3_route,,,,0,0,,,fourth_layout.rst
top_eco_7,ats_top,5_4_eco stopped,0.0012,,-0.0008,n/a,n/a,,,fourth_layout.rst
so_top_r7,ats_top,signoff,0.0038,,-0.0008,0,0,1683.1,,fourth_layout.rst
route_7,ats_slice,11_final,0.0123,0.000,0.0010,0,0,5286.1,0.542,fourth_layout.rst
route_7,ats_elig,11_final,0.0052,0.000,0.0085,0,0,2150.5,0.519,fourth_layout.rst
so_slice_6,ats_slice,signoff failed on record,0.0123,0.000,0.0010,0,0,5218.1,,fourth_layout.rst
so_elig_13,ats_elig,signoff without lock,0.0052,0.000,0.0085,0,0,2065.8,,fourth_layout.rst
so_slice_7,ats_slice,signoff,0.0123,0.000,0.0010,0,0,5218.1,,fourth_layout.rst
so_elig_14,ats_elig,signoff,0.0052,0.000,0.0085,0,0,2065.8,,fourth_layout.rst
own_4,ats_slice,own_checks,,,,n/a,n/a,5218,0.537,fourth_layout.rst
own_4,ats_elig,own_checks,,,,n/a,n/a,2066,0.513,fourth_layout.rst
top_grt_8,ats_top,5_2_repair,-0.0422,,0.0113,0,n/a,,,fourth_layout.rst
top_grt_9,ats_top,5_2_repair,-0.0178,,0.0093,0,n/a,,,fourth_layout.rst
top_grt_10,ats_top,5_2_repair,0.0072,,0.0093,0,n/a,,,fourth_layout.rst
top_grid_ir_2,ats_top,2_2_grid,,,,,,,,fourth_layout.rst
top_route_8,ats_top,5_3_route,-0.0078,-0.052,0.0053,0,0,,,fourth_layout.rst
top_eco_8,ats_top,5_4_eco 14 nets unrouted,0.0035,0.000,0.0053,n/a,n/a,,,fourth_layout.rst
top_eco_9,ats_top,5_4_eco,0.0030,0.000,0.0053,0,n/a,,,fourth_layout.rst
so_top_p8,ats_top,signoff probe,0.0015,,0.0070,0,,1858.9,,fourth_layout.rst
so_top_lvs8,ats_top,signoff lvs only,,,,,,,,fourth_layout.rst
so_elig_prefix,ats_elig,signoff lvs and drc on renamed GDS,,,,,,,,fourth_layout.rst
flat_8,ats_top,own flat timing,-0.0061,-0.1179,-0.0101,,,,,fourth_layout.rst
flat_9,ats_top,own flat timing probe on top_eco_9 (top reference),0.0009,0.000,-0.0062,,,,,top_fifth_pass.rst
fp_elig_7,ats_elig,floorplan check on 11_final,,,,,,2150.5,0.519,top_fifth_pass.rst
so_elig_15,ats_elig,signoff,0.0052,0.000,0.0085,0,0,2065.8,,top_fifth_pass.rst
so_slice_8,ats_slice,signoff,0.0123,0.000,0.0010,0,0,5218.1,,top_fifth_pass.rst
top_cts_11,ats_top,4_2_cts_repair,0.0042,,0.0079,,,,,top_fifth_pass.rst
top_grt_11,ats_top,5_2_repair,0.0076,,0.0160,0,n/a,,,top_fifth_pass.rst
bench_wrap_busy,ats_top,signoff bench coverage mutants (wrap with busy link),,,,,,,,top_fifth_pass.rst
top_route_9,ats_top,5_3_route,,,,0,0,,,top_fifth_pass.rst
top_eco_10,ats_top,5_4_eco nothing to repair,0.0104,,0.0020,n/a,n/a,,,top_fifth_pass.rst
top_final_9,ats_top,6_final own timing,0.0108,0.000,0.0013,,,,,top_fifth_pass.rst
so_top_slack9,ats_top,signoff parasitics and slack only,0.0102,,0.0023,,,,,top_fifth_pass.rst
own_5,all,own checks (scan targets xprop),,,,,,,,top_fifth_pass.rst
flat_10,ats_top,own flat timing,0.0052,0.000,0.0023,,,,,top_fifth_pass.rst
clock_2ae1d5e,ats_top,own clock report,,,,,,,,top_fifth_pass.rst
so_top_9,ats_top,signoff (stale pending rows and record),0.0102,,0.0023,0,0,1856.9,,top_fifth_pass.rst
so_top_10,ats_top,signoff,0.0102,,0.0023,0,0,1856.9,,top_fifth_pass.rst
rel_build,all,make signoff from a clean checkout (41b7a7a then de6e0ef),,,,,,,,release_build.rst
so_slice_9,ats_slice,signoff (rebuilt fails: earlier views),0.0208,,0.0046,0,0,5219.0,,release_build.rst
so_slice_10,ats_slice,signoff,0.0208,,0.0046,0,0,5219.0,,release_build.rst
rel_slice_1,ats_slice,signoff --release,0.0208,,0.0046,0,0,5219.0,,release_build.rst
so_elig_16,ats_elig,signoff,0.0052,,0.0085,0,0,2065.8,,release_build.rst
rel_elig_1,ats_elig,signoff --release,0.0052,,0.0085,0,0,2065.8,,release_build.rst
top_route_10,ats_top,5_3_route 124 min,,,,0,0,,,release_build.rst
top_eco_11,ats_top,5_4_eco nothing to repair (reference without wires),0.0023,,0.0030,n/a,n/a,,,release_build.rst
so_top_11,ats_top,signoff stopped after slack (hold scan_in[92]),,,-0.0121,,,,,release_build.rst
rel_top_1,ats_top,signoff --release stopped after slack,,,-0.0121,,,,,release_build.rst
top_eco_12,ats_top,5_4_eco stopped (RSZ-0074 in repair_design),0.0118,,-0.0087,,,,,release_build.rst
top_eco_13,ats_top,5_4_eco 1 hold buffer; route stopped at 504 M1/M2 spacing after iteration 1,0.0118,,-0.0087,,,,,release_build.rst
eco_probe,ats_top,detailed route of the routed top again with no repair (fillers replaced or not): 504 M1/M2 spacing after iteration 0,,,,,504,,,release_build.rst
hold_probe,ats_top,hold endpoints of the release build at global route against routed: scan_in[92] +27.0 to -8.7 ps (slow),,,-0.0087,,,,,top_scan_hold.rst
so_slice_11,ats_slice,signoff,0.0208,,0.0046,0,0,5219.0,,top_scan_hold.rst
so_elig_17,ats_elig,signoff,0.0052,,0.0085,0,0,2065.8,,top_scan_hold.rst
top_grt_12,ats_top,5_2_repair with -30 ps on every input port: RSZ-0064 after 10 hold buffers; stopped,0.0025,,-0.0092,,,,,top_scan_hold.rst
top_grt_13,ats_top,5_2_repair with -30 ps on scan_in: 520 hold buffers,0.0154,,0.0160,,,,,top_scan_hold.rst
top_route_11,ats_top,5_3_route 93 min,,,,0,0,,,top_scan_hold.rst
top_eco_14,ats_top,5_4_eco nothing to repair,0.0150,,0.0090,,,,,top_scan_hold.rst
top_final_11,ats_top,6_final own timing,0.0150,,0.0090,,,,,top_scan_hold.rst
clock_a605381,ats_top,own clock report,,,,,,,,top_scan_hold.rst
so_top_12,ats_top,signoff stopped (slack failed on the stale pending row only),,,,,,,,top_scan_hold.rst
rel_top_2,ats_top,signoff --release stopped (slack failed on the stale pending row only),,,,,,,,top_scan_hold.rst
eco_diag,ats_top,detailed route again of top_route_10 with no repair: 504 after iterations 0 and 1; all on clock nets,,,,,504,,,top_scan_hold.rst
own_7,all,own checks,,,,,,,,top_scan_hold.rst
flat_12,all,own flat timing,0.0052,,0.0049,,,,,top_scan_hold.rst
so_top_13,ats_top,signoff,0.0141,,0.0083,0,0,1860.4,,top_scan_hold.rst
rel_top_3,ats_top,signoff --release,0.0141,,0.0083,0,0,1860.4,,top_scan_hold.rst
rel_slice_2,ats_slice,signoff --release,0.0208,,0.0046,0,0,5219.0,,top_scan_hold.rst
rel_elig_2,ats_elig,signoff --release,0.0052,,0.0085,0,0,2065.8,,top_scan_hold.rst
west_probe,ats_top,clock path to each partition pin stage by stage: tree stage's placement estimate against routed SPEF (slow),,,,,,,,top_scan_hold.rst
clean_build_2,all,make -j2 signoff from a clean checkout of 0216e60 into an empty folder (stopped once and resumed with the same command): every level equal to the release build file by file up to the top's routed database (scripts/compare_builds.py); SIGNOFF PASS whole on all three levels and own checks as recorded,,,,,,,,top_clock_trim.rst
pin_probe,ats_top,clock path to each partition pin at the slow corner on placement estimates and global routes of the release top and on its extracted wires: west pins 14 to 18 ps early routed,,,,,,,,top_clock_trim.rst
pin_trim,ats_top,each buffer on a partition pin's own branch swapped to RVT alone on the routed release top: +6.3 to +9.0 ps slow and +1.7 to +4.1 ps fast,,,,,,,,top_clock_trim.rst
whatif_A,all,flat check on the routed netlists with eight branch buffers in RVT by hand: pins 243.8 to 247.9 ps; u_elig input budget 18.3 ps at the fast corner (missed),0.0052,,0.0056,,,,,top_clock_trim.rst
trim_eco_1,ats_top,ECO stage with the pin trim (20937df) on the release build's routed top: pins 244.0 to 245.1 ps; nothing to repair,0.0150,,0.0090,,,,,top_clock_trim.rst
own_8,all,own checks on the trim_eco_1 top: every item passes,,,,,,,,top_clock_trim.rst
flat_13,all,own flat timing on the trim_eco_1 top,0.0052,,0.0056,,,,,top_clock_trim.rst
clock_20937df,ats_top,own clock report on the trim_eco_1 top: pins 248.8 to 250.6 ps; top registers from 424.0 ps,,,,,,,,top_clock_trim.rst
rel_top_4,ats_top,signoff --release on the trim_eco_1 top stopped after 21 minutes (replaced by the tap lift),,,,,,,,top_clock_trim.rst
trim_eco_2,ats_top,ECO stage with the pin trim and every early tap lifted (a2ed053): six swaps,0.0266,,0.0096,,,,,top_clock_trim.rst
own_9,all,own checks on the trim_eco_2 top: flat budget u_slice3 rel_length[2] -23.9 ps (missed),,,,,,,,top_clock_trim.rst
flat_14,all,own flat timing on the trim_eco_2 top,0.0052,,0.0056,,,,,top_clock_trim.rst
trim_eco_3,ats_top,ECO stage with the pin trim and the register taps lifted (2084e7b): four tap swaps; nothing to repair,0.0282,,0.0092,,,,,top_clock_trim.rst
own_10,all,own checks on the trim_eco_3 top: every item passes,,,,,,,,top_clock_trim.rst
flat_15,all,own flat timing on the trim_eco_3 top,0.0052,,0.0056,,,,,top_clock_trim.rst
clock_22ea386,ats_top,own clock report on the trim_eco_3 top: pins 248.8 to 250.6 ps; top registers 436.1 to 488.0 ps; skew 74.2 ps,,,,,,,,top_clock_trim.rst
so_slice_12,ats_slice,signoff (clean_build_2),0.0208,,0.0046,0,0,5219.0,,top_clock_trim.rst
so_elig_18,ats_elig,signoff (clean_build_2),0.0052,,0.0085,0,0,2065.8,,top_clock_trim.rst
rel_slice_3,ats_slice,signoff --release (clean_build_2),0.0208,,0.0046,0,0,5219.0,,top_clock_trim.rst
rel_elig_3,ats_elig,signoff --release (clean_build_2),0.0052,,0.0085,0,0,2065.8,,top_clock_trim.rst
so_top_14,ats_top,signoff of the trim_eco_3 top,0.0275,,0.0084,0,0,1860.4,,top_clock_trim.rst
so_top_15,ats_top,signoff (clean_build_2),0.0141,,0.0083,0,0,1860.4,,top_clock_trim.rst
rel_top_5,ats_top,signoff --release (clean_build_2),0.0141,,0.0083,0,0,1860.4,,top_clock_trim.rst
own_11,all,own checks of clean_build_2 (0216e60): flat budgets missed as in own_7; scan; clock report; targets and four-state pass,,,,,,,,top_clock_trim.rst
flat_16,all,own flat timing of clean_build_2,0.0052,,0.0049,,,,,top_clock_trim.rst
rel_top_6,ats_top,signoff --release of the trim_eco_3 top,0.0275,,0.0084,0,0,1860.4,,top_clock_trim.rst
s11,ats_slice,probe: every sink of the release slice at the tree stage (estimated) and final (extracted),,,,,,,,clock_budgets.rst
trimtest,ats_slice,probe: branch trims on the release slice's final database (53.6 to 35.8 ps),0.0208,,0.0040,,,,,clock_budgets.rst
trimtest,ats_elig,probe: branch trims on the release eligibility partition (45.5 to 29.6 ps),0.0052,,0.0085,,,,,clock_budgets.rst
calibration,ats_top,probe: global route against extraction at every tap and pin of the release top,,,,,,,,clock_budgets.rst
topcts,ats_top,probe: calibrated tree stage and global route on the release placement,0.0024,,0.0087,,,,,clock_budgets.rst
t42b,ats_top,probe: second look at the taps on the release placement,,,,,,,,clock_budgets.rst
t42c,ats_top,probe: second look leaf by leaf (not kept),,,,,,,,clock_budgets.rst
views_1,all,make handoff and clock report on the release 1.1 databases with the views fix,,,,,,,,views_clock_paths.rst
elig_1,ats_elig,signoff --only bench and mutants with the new bench parts (29 of 30),,,,,,,,bench_default_survivors.rst
slice_1,ats_slice,signoff --only bench and mutants with the new bench parts (30 of 30),,,,,,,,bench_default_survivors.rst
next2,ats_slice,11_final (next layout: mirror_cells; ECO branch trims 46.6 to 33.7 ps),0.0107,0.0,0.0042,0,0,5283.7,0.542,clock_budgets.rst
next2,ats_elig,11_final (next layout: mirror_cells; ECO branch trims 41.9 to 25.7 ps and a setup repair),0.0035,0.0,0.0058,0,0,2148.9,0.519,clock_budgets.rst
c1,ats_elig,clean checkout of b5eb231 into an empty folder: stopped in the slice's detailed route; ats_elig equal to next2 file by file,,,,,,,,repeatable_build.rst
so_slice_13,ats_slice,signoff (next2): SIGNOFF PASS,0.0107,,0.0042,0,0,5283.7,,clock_budgets.rst
so_elig_19,ats_elig,signoff (next2): SIGNOFF PASS,0.0035,,0.0058,0,0,2148.9,,clock_budgets.rst
next2,ats_top,6_final (calibrated tree stage with a second look; ECO: 4 Vt swaps for setup; west pins 262.8 to 264.5 ps),0.0065,,0.0145,0,0,1860.5,,clock_budgets.rst
own_12,all,own checks of next2: scan; targets; four-state; insertion; skew; hold buffers pass; clock windows and flat budgets fail,,,,,,,,clock_budgets.rst
flat_17,all,own flat timing of next2 (slack met; pin budgets of three partitions and u_slice0 rel_handle[3] -20.9 ps missed),0.0035,,0.0042,,,,,clock_budgets.rst
so_top_16,ats_top,signoff (next2): SIGNOFF PASS,0.0062,,0.0145,0,0,1862.3,,clock_budgets.rst
eco_t1,ats_top,5_4_eco on next2's route at 4c15b0c: pin trim read the falling edge (838.2 ps) and swapped every pin branch to SLVT; stopped,,,,,,,,top_eco_centring.rst
eco_t2,ats_top,5_4_eco at bce6691 plus register centring trying every Vt combination with a full timing read: no tap finished in 15 minutes; stopped (twice),,,,,,,,top_eco_centring.rst
b0,all,clean checkout of 4c15b0c into an empty folder (partitions only): stopped in the slice's detailed route; ats_elig equal to next2 file by file to GDS and views; the slice up to global route,,,,,,,,top_eco_centring.rst
next3,ats_top,6_final (next2's route; ECO pin trim in the clock report's frame and register centring by Vt; 11 Vt swaps for setup),0.0023,,0.0039,0,0,,,top_eco_centring.rst
own_13,all,own checks of next3: scan; flat timing and partition budgets; clock report; targets; four-state pass; top registers 446.4 to 499.6 ps open (pending),,,,,,,,top_eco_centring.rst
flat_18,all,own flat timing of next3 (slack met; every partition budget met),0.0027,,0.0042,,,,,top_eco_centring.rst
next3_timing,ats_top,signoff --only timing (next3),,,,,,,,top_eco_centring.rst
grt_probe,ats_top,probe on next2: tree-stage global route against a new and the held route of 5_2_repair and the extraction (the held routes agree within 1 ps; the calibration took a new route),,,,,,,,top_eco_centring.rst
b1,all,clean checkout of fbf5684 into an empty folder (make -j2 signoff): the slice's detailed route was killed by the kernel for want of memory (two slice routes of 13 GB and a top sign-off run side by side); ats_elig built through its ECO stage,,,,,,,,release_provenance.rst
so_top_17,ats_top,signoff (next3): SIGNOFF FAIL on record alone (setup +2.7 ps against the recorded +27.5 ps of release 1.1); 30 checks pass,0.0027,,0.0063,0,0,1862.3,,top_eco_centring.rst
b2,all,clean checkout of fbf5684 into an empty folder (partitions then the top): ats_slice and ats_elig equal to next2 file by file up to GDS and views; the top equal up to 5_2_repair; stopped in the top's detailed route,,,,,,,,repeatable_build.rst
r1,all,clean checkout of 360acea into an empty folder (make -j2 signoff): stopped with ats_elig built through its views and the slice in its detailed route,,,,,,,,release_provenance.rst
so_top_18,ats_top,signoff (next3) with runs/signoff.csv rewritten: 27 checks passed and 2 not applicable; stopped in drc (137 of 190 windows) before drc; levels; goals and record had run,,,,,,,,top_eco_centring.rst
i26,all,clean checkout of b9dc7e4 into an empty folder (partition constraints take the budgets' reference before scan_en's case analysis): partitions in 60 minutes and the top in 65; every view equal to next2's partitions and next3's top but for the header and the partitions' shift SDCs,,,,,,,,budget_reference.rst
ref_probe,all,probe make budget-reference-slice and -elig on i26 with the constraints of 8f26897 and of b9dc7e4: shift reference 11.3 ps (slice) and 4.2 ps (eligibility) early at the slow corner before; the func register after,,,,,,,,budget_reference.rst
ref_before_slice,ats_slice,signoff --only timing (i26) with the constraints of 8f26897: every item as in ref_after_slice,0.0107,,0.0042,,,,,budget_reference.rst
ref_after_slice,ats_slice,signoff --only timing (i26) at b9dc7e4,0.0107,,0.0042,,,,,budget_reference.rst
ref_before_elig,ats_elig,signoff --only timing (i26) with the constraints of 8f26897: every item as in ref_after_elig,0.0035,,0.0058,,,,,budget_reference.rst
ref_after_elig,ats_elig,signoff --only timing (i26) at b9dc7e4,0.0035,,0.0058,,,,,budget_reference.rst
so_slice_14,ats_slice,signoff (i26) at 7ee3a12: SIGNOFF PASS,0.0107,,0.0042,0,0,5215.7,,budget_reference.rst
so_elig_20,ats_elig,signoff (i26) at 7ee3a12: SIGNOFF PASS,0.0035,,0.0058,0,0,2064.2,,budget_reference.rst
so_top_19,ats_top,signoff (i26) at 138b45a: SIGNOFF PASS,0.0027,,0.0063,0,0,1862.3,,budget_reference.rst
own_14,all,own checks of i26 at b9dc7e4: scan; flat timing and partition budgets; clock report; targets; four-state pass; top registers 446.4 to 499.6 ps open (pending),,,,,,,,budget_reference.rst
flat_19,all,own flat timing of i26 (slack met in func and shift; every partition budget met),0.0027,,0.0042,,,,,budget_reference.rst
