name,figure,value
prawn_mla,bench_cycles,48229
prawn_mla,bench_idle_end_ns,43454.5
prawn_mla,bench_idle_start_ns,41310.4
prawn_mla,bench_lanes,64
prawn_mla,bench_load_end_ns,32722.1
prawn_mla,bench_load_start_ns,7811.22
prawn_mla,bench_token_cycles,36
prawn_mla,cell_area_um2,10103.1
prawn_mla,core_area_um2,59629.2
prawn_mla,die_area_um2,241417
prawn_mla,excepted_endpoints,1591
prawn_mla,exceptions,17
prawn_mla,hold_slack_ns,0.007821
prawn_mla,max_delays_ns,0.9
prawn_mla,period_ns,0.901
prawn_mla,power_mw,805.587
prawn_mla,setup_slack_ns,0.020372
prawn_mla,synth_cells,36993
prawn_mla,timed_endpoints,83761
prawn_mla,token_lane_cycles,2304
prawn_mla,wire_length_um,1.55937e+06
prawn_mla_eco,bench_cycles,48229
prawn_mla_eco,bench_idle_end_ns,43454.5
prawn_mla_eco,bench_idle_start_ns,41310.4
prawn_mla_eco,bench_lanes,64
prawn_mla_eco,bench_load_end_ns,32722.1
prawn_mla_eco,bench_load_start_ns,7811.22
prawn_mla_eco,bench_token_cycles,36
prawn_mla_eco,cell_area_um2,10103.1
prawn_mla_eco,core_area_um2,59629.2
prawn_mla_eco,die_area_um2,241417
prawn_mla_eco,excepted_endpoints,1591
prawn_mla_eco,exceptions,17
prawn_mla_eco,hold_slack_ns,0.007821
prawn_mla_eco,max_delays_ns,0.9
prawn_mla_eco,period_ns,0.901
prawn_mla_eco,power_mw,806.531
prawn_mla_eco,setup_slack_ns,0.020372
prawn_mla_eco,synth_cells,36993
prawn_mla_eco,timed_endpoints,83761
prawn_mla_eco,token_lane_cycles,2304
prawn_mla_eco,wire_length_um,1.55937e+06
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
prawn_slice_eco,bench_cycles,48229
prawn_slice_eco,bench_idle_end_ns,43454.5
prawn_slice_eco,bench_idle_start_ns,41310.4
prawn_slice_eco,bench_lanes,64
prawn_slice_eco,bench_load_end_ns,32722.1
prawn_slice_eco,bench_load_start_ns,7811.22
prawn_slice_eco,bench_token_cycles,36
prawn_slice_eco,cell_area_um2,20979.5
prawn_slice_eco,core_area_um2,43677
prawn_slice_eco,die_area_um2,44603.1
prawn_slice_eco,excepted_endpoints,0
prawn_slice_eco,exceptions,2
prawn_slice_eco,hold_slack_ns,0.002862
prawn_slice_eco,period_ns,0.901
prawn_slice_eco,power_mw,175.395
prawn_slice_eco,setup_slack_ns,0.00255
prawn_slice_eco,synth_cells,104109
prawn_slice_eco,timed_endpoints,120368
prawn_slice_eco,wire_length_um,1.05634e+06
