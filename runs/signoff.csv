name,figure,value
prawn_slice,bench_cycles,48229
prawn_slice,bench_idle_end_ns,43454.5
prawn_slice,bench_idle_start_ns,41310.4
prawn_slice,bench_lanes,64
prawn_slice,bench_load_end_ns,32722.1
prawn_slice,bench_load_start_ns,7811.22
prawn_slice,bench_token_cycles,36
prawn_slice,cell_area_um2,20825.3
prawn_slice,core_area_um2,43677
prawn_slice,die_area_um2,44603.1
prawn_slice,excepted_endpoints,0
prawn_slice,exceptions,2
prawn_slice,hold_slack_ns,0.004374
prawn_slice,period_ns,0.901
prawn_slice,power_mw,175.159
prawn_slice,setup_slack_ns,0.002915
prawn_slice,synth_cells,103408
prawn_slice,timed_endpoints,119910
prawn_slice,wire_length_um,1.01598e+06
