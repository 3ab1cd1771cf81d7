name,figure,value
skiff_wld,bench_code_sparse_lengths_cycles,6366
skiff_wld,bench_copy_pixels_per_cycle,0.9168
skiff_wld,bench_copy_sweep_pixels_per_cycle,1
skiff_wld,bench_cycles,56180
skiff_wld,bench_literal_pixels_per_cycle,0.2411
skiff_wld,bench_mbist_cycles,25622
skiff_wld,bench_mbist_pin_cycles,25616
skiff_wld,bench_mbist_window_end_ns,65201
skiff_wld,bench_mbist_window_start_ns,62032
skiff_wld,bench_pixels_per_cycle,0.6038
skiff_wld,bench_short_copy_cost,0.9844
skiff_wld,bench_workload_end_ns,73778
skiff_wld,bench_workload_start_ns,2802
skiff_wld,cell_area_um2,11332.4
skiff_wld,core_area_um2,77951
skiff_wld,die_area_um2,79195.8
skiff_wld,die_aspect,1.6
skiff_wld,excepted_endpoints,734
skiff_wld,exceptions,23
skiff_wld,hold_slack_ns,0.005429
skiff_wld,max_delays_ns,11.25
skiff_wld,multicycles,7
skiff_wld,period_ns,1.25
skiff_wld,power_mw,108.273
skiff_wld,setup_slack_ns,0.002832
skiff_wld,synth_cells,84861
skiff_wld,timed_endpoints,74093
skiff_wld,wire_length_um,725419
