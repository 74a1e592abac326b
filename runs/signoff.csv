name,figure,value
ats_elig,bench_cycles,7109
ats_elig,bench_desc_per_kcycle,1000
ats_elig,bench_link_busy_from_ns,897.7
ats_elig,bench_link_busy_to_ns,4159.6
ats_elig,bench_release_latency_cycles,6
ats_elig,bench_slice_extracts_per_kcycle,500
ats_elig,bench_slice_inserts_per_kcycle,500
ats_elig,cell_area_um2,2126.76
ats_elig,core_area_um2,14482.7
ats_elig,die_area_um2,14775
ats_elig,excepted_endpoints,0
ats_elig,exceptions,1
ats_elig,hold_slack_ns,0.00833
ats_elig,period_ns,1.111
ats_elig,power_mw,80.7564
ats_elig,setup_slack_ns,0.006761
ats_elig,synth_cells,14356
ats_elig,timed_endpoints,8292
ats_elig,wire_length_um,130674
