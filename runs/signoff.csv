name,figure,value
sdd_lane,bench_symbols_per_cycle,25.0049
sdd_lane,cell_area_um2,4090.42
sdd_lane,core_area_um2,6785.97
sdd_lane,die_area_um2,7146.84
sdd_lane,excepted_endpoints,0
sdd_lane,exceptions,2
sdd_lane,hold_slack_ns,0.011938
sdd_lane,period_ns,1.07
sdd_lane,power_mw,15.8757
sdd_lane,setup_slack_ns,0.100718
sdd_lane,synth_cells,28738
sdd_lane,timed_endpoints,14134
sdd_lane,wire_length_um,124459
sdd_lane_grade2,bench_symbols_per_cycle,25.0049
sdd_lane_grade2,cell_area_um2,4090.42
sdd_lane_grade2,core_area_um2,6785.97
sdd_lane_grade2,die_area_um2,7146.84
sdd_lane_grade2,excepted_endpoints,0
sdd_lane_grade2,exceptions,2
sdd_lane_grade2,hold_slack_ns,0.011938
sdd_lane_grade2,period_ns,1.011
sdd_lane_grade2,power_mw,16.7584
sdd_lane_grade2,setup_slack_ns,0.042718
sdd_lane_grade2,synth_cells,28738
sdd_lane_grade2,timed_endpoints,14134
sdd_lane_grade2,wire_length_um,124459
sdd_top,bench_symbols_per_cycle,25.0049
sdd_top,cell_area_um2,3489.07
sdd_top,core_area_um2,54712.2
sdd_top,die_area_um2,55844.2
sdd_top,excepted_endpoints,2520
sdd_top,exceptions,18
sdd_top,hold_slack_ns,0.012017
sdd_top,max_delays_ns,0.888
sdd_top,period_ns,0.941
sdd_top,power_mw,188.484
sdd_top,setup_slack_ns,0.078663
sdd_top,synth_cells,14222
sdd_top,timed_endpoints,28070
sdd_top,wire_length_um,180998
sdd_top_eco1,bench_symbols_per_cycle,25.0049
sdd_top_eco1,cell_area_um2,3541.57
sdd_top_eco1,core_area_um2,54712.2
sdd_top_eco1,die_area_um2,55844.2
sdd_top_eco1,excepted_endpoints,2456
sdd_top_eco1,exceptions,18
sdd_top_eco1,hold_slack_ns,0.01508
sdd_top_eco1,max_delays_ns,0.941
sdd_top_eco1,period_ns,0.941
sdd_top_eco1,power_mw,189.237
sdd_top_eco1,setup_slack_ns,0.215278
sdd_top_eco1,synth_cells,13417
sdd_top_eco1,timed_endpoints,27410
sdd_top_eco1,wire_length_um,172494
sdd_top_eco2,bench_symbols_per_cycle,25.0049
sdd_top_eco2,cell_area_um2,3308.32
sdd_top_eco2,core_area_um2,54712.2
sdd_top_eco2,die_area_um2,55844.2
sdd_top_eco2,excepted_endpoints,2456
sdd_top_eco2,exceptions,18
sdd_top_eco2,hold_slack_ns,0.015982
sdd_top_eco2,max_delays_ns,0.941
sdd_top_eco2,period_ns,0.941
sdd_top_eco2,power_mw,188.568
sdd_top_eco2,setup_slack_ns,0.064739
sdd_top_eco2,synth_cells,12976
sdd_top_eco2,timed_endpoints,27430
sdd_top_eco2,wire_length_um,178157
sdd_top_grade2,bench_symbols_per_cycle,25.0049
sdd_top_grade2,cell_area_um2,3489.07
sdd_top_grade2,core_area_um2,54712.2
sdd_top_grade2,die_area_um2,55844.2
sdd_top_grade2,excepted_endpoints,2520
sdd_top_grade2,exceptions,18
sdd_top_grade2,hold_slack_ns,0.012017
sdd_top_grade2,max_delays_ns,0.888
sdd_top_grade2,period_ns,0.888
sdd_top_grade2,power_mw,199.333
sdd_top_grade2,setup_slack_ns,0.026663
sdd_top_grade2,synth_cells,14222
sdd_top_grade2,timed_endpoints,28070
sdd_top_grade2,wire_length_um,180998
