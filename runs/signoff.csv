name,figure,value
path_unit,bench_cycles,3076
path_unit,bench_route_latency_cycles,12
path_unit,bench_routes_per_cycle,1
path_unit,cell_area_um2,4903.28
path_unit,core_area_um2,9582.84
path_unit,die_area_um2,10027
path_unit,excepted_endpoints,0
path_unit,exceptions,2
path_unit,hold_slack_ns,0.005016
path_unit,period_ns,1
path_unit,power_mw,50.9968
path_unit,setup_slack_ns,0.002484
path_unit,synth_cells,29064
path_unit,timed_endpoints,18730
path_unit,wire_length_um,286007
plane_slice,bench_cycles,3076
plane_slice,bench_route_latency_cycles,12
plane_slice,bench_routes_per_cycle,1
plane_slice,cell_area_um2,2596.07
plane_slice,core_area_um2,5378.18
plane_slice,die_area_um2,5704.57
plane_slice,excepted_endpoints,0
plane_slice,exceptions,2
plane_slice,hold_slack_ns,0.005106
plane_slice,period_ns,1
plane_slice,power_mw,39.1092
plane_slice,setup_slack_ns,0.004461
plane_slice,synth_cells,18473
plane_slice,timed_endpoints,5590
plane_slice,wire_length_um,138015
srg_top,bench_cycles,3076
srg_top,bench_route_latency_cycles,12
srg_top,bench_routes_per_cycle,1
srg_top,cell_area_um2,2201.7
srg_top,core_area_um2,40936
srg_top,die_area_um2,42718.2
srg_top,excepted_endpoints,1267
srg_top,exceptions,20
srg_top,hold_slack_ns,0.004961
srg_top,max_delays_ns,1
srg_top,period_ns,1
srg_top,power_mw,211.64
srg_top,setup_slack_ns,0.074339
srg_top,synth_cells,9645
srg_top,timed_endpoints,15003
srg_top,wire_length_um,168984
