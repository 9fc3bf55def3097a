name,figure,value
pamlico_cmp,bench_cycles,33892
pamlico_cmp,bench_end_of_frame_cycles,25102
pamlico_cmp,bench_frame_cycles,33294
pamlico_cmp,bench_frame_samples,16384
pamlico_cmp,bench_grey_beats,1000
pamlico_cmp,bench_grey_stall_cycles,360
pamlico_cmp,bench_register_write_cycles,5
pamlico_cmp,cell_area_um2,19717.2
pamlico_cmp,core_area_um2,71402
pamlico_cmp,die_area_um2,72571
pamlico_cmp,excepted_endpoints,980
pamlico_cmp,exceptions,14
pamlico_cmp,hold_slack_ns,0.001284
pamlico_cmp,max_delays_ns,0.8888
pamlico_cmp,period_ns,0.8888
pamlico_cmp,power_mw,75.1255
pamlico_cmp,setup_slack_ns,0.012875
pamlico_cmp,synth_cells,132181
pamlico_cmp,timed_endpoints,83632
pamlico_cmp,uhd_frame_cycles,4.1723e+06
pamlico_cmp,wire_length_um,984760
pamlico_cmp_rev2,bench_cycles,33892
pamlico_cmp_rev2,bench_end_of_frame_cycles,25102
pamlico_cmp_rev2,bench_frame_cycles,33294
pamlico_cmp_rev2,bench_frame_samples,16384
pamlico_cmp_rev2,bench_grey_beats,1000
pamlico_cmp_rev2,bench_grey_stall_cycles,360
pamlico_cmp_rev2,bench_register_write_cycles,5
pamlico_cmp_rev2,cell_area_um2,19743.5
pamlico_cmp_rev2,core_area_um2,71402
pamlico_cmp_rev2,die_area_um2,72571
pamlico_cmp_rev2,excepted_endpoints,980
pamlico_cmp_rev2,exceptions,14
pamlico_cmp_rev2,hold_slack_ns,0.002636
pamlico_cmp_rev2,max_delays_ns,0.8888
pamlico_cmp_rev2,period_ns,0.8888
pamlico_cmp_rev2,power_mw,75.3016
pamlico_cmp_rev2,setup_slack_ns,0.003688
pamlico_cmp_rev2,synth_cells,131942
pamlico_cmp_rev2,timed_endpoints,83632
pamlico_cmp_rev2,uhd_frame_cycles,4.1723e+06
pamlico_cmp_rev2,wire_length_um,988196
