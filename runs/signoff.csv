name,figure,value
ats_elig,bench_cycles,7109
ats_elig,bench_desc_per_kcycle,1000
ats_elig,bench_link_busy_from_ns,897.7
ats_elig,bench_link_busy_to_ns,4159.6
ats_elig,bench_release_latency_cycles,6
ats_elig,bench_slice_extracts_per_kcycle,500
ats_elig,bench_slice_inserts_per_kcycle,500
ats_elig,cell_area_um2,2064.19
ats_elig,core_area_um2,14432.5
ats_elig,die_area_um2,14725.6
ats_elig,excepted_endpoints,0
ats_elig,exceptions,1
ats_elig,hold_slack_ns,0.005833
ats_elig,period_ns,1.111
ats_elig,power_mw,80.8805
ats_elig,setup_slack_ns,0.003471
ats_elig,synth_cells,14521
ats_elig,timed_endpoints,8292
ats_elig,wire_length_um,127554
ats_slice,bench_cycles,7109
ats_slice,bench_desc_per_kcycle,1000
ats_slice,bench_link_busy_from_ns,897.7
ats_slice,bench_link_busy_to_ns,4159.6
ats_slice,bench_release_latency_cycles,6
ats_slice,bench_slice_extracts_per_kcycle,500
ats_slice,bench_slice_inserts_per_kcycle,500
ats_slice,cell_area_um2,5215.75
ats_slice,core_area_um2,14626.4
ats_slice,die_area_um2,14894.5
ats_slice,excepted_endpoints,0
ats_slice,exceptions,1
ats_slice,hold_slack_ns,0.004205
ats_slice,period_ns,1.111
ats_slice,power_mw,48.8091
ats_slice,setup_slack_ns,0.010738
ats_slice,synth_cells,24868
ats_slice,timed_endpoints,31896
ats_slice,wire_length_um,220295
ats_top,bench_cycles,7109
ats_top,bench_desc_per_kcycle,1000
ats_top,bench_link_busy_from_ns,897.7
ats_top,bench_link_busy_to_ns,4159.6
ats_top,bench_release_latency_cycles,6
ats_top,bench_slice_extracts_per_kcycle,500
ats_top,bench_slice_inserts_per_kcycle,500
ats_top,cell_area_um2,1862.29
ats_top,core_area_um2,88250.4
ats_top,die_area_um2,88250.4
ats_top,excepted_endpoints,0
ats_top,exceptions,2
ats_top,hold_slack_ns,0.006293
ats_top,period_ns,1.111
ats_top,power_mw,279.279
ats_top,setup_slack_ns,0.002679
ats_top,synth_cells,7677
ats_top,timed_endpoints,11678
ats_top,wire_length_um,181465
