name,figure,value
vsw_tile,bench_coded_bits_per_bin,0.9489
vsw_tile,bench_cycles,6421
vsw_tile,bench_prims_per_cycle,1
vsw_tile,cell_area_um2,5758.53
vsw_tile,core_area_um2,9112.5
vsw_tile,die_area_um2,9705.03
vsw_tile,excepted_endpoints,0
vsw_tile,exceptions,2
vsw_tile,hold_slack_ns,0.001116
vsw_tile,period_ns,0.909
vsw_tile,power_mw,7.31167
vsw_tile,setup_slack_ns,0.018678
vsw_tile,synth_cells,33220
vsw_tile,timed_endpoints,27964
vsw_tile,wire_length_um,174418
vsw_top,bench_coded_bits_per_bin,0.9489
vsw_top,bench_cycles,6421
vsw_top,bench_prims_per_cycle,1
vsw_top,cell_area_um2,3297.95
vsw_top,core_area_um2,117741
vsw_top,die_area_um2,126534
vsw_top,excepted_endpoints,17
vsw_top,exceptions,3
vsw_top,hold_slack_ns,0.004858
vsw_top,period_ns,0.909
vsw_top,power_mw,109.182
vsw_top,setup_slack_ns,0.008544
vsw_top,synth_cells,16684
vsw_top,timed_endpoints,20009
vsw_top,wire_length_um,530096
