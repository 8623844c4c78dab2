name,figure,value
twe_partition,bench_cycles,10535
twe_partition,bench_pixels_per_cycle,19.35
twe_partition,cell_area_um2,11764.6
twe_partition,core_area_um2,54195.6
twe_partition,die_area_um2,54195.6
twe_partition,excepted_endpoints,0
twe_partition,exceptions,1
twe_partition,hold_slack_ns,0.003879
twe_partition,period_ns,0.6896
twe_partition,power_mw,191.045
twe_partition,setup_slack_ns,0.005295
twe_partition,synth_cells,57611
twe_partition,timed_endpoints,100036
twe_partition,wire_length_um,769154
twe_top,bench_cycles,10535
twe_top,bench_pixels_per_cycle,19.35
twe_top,cell_area_um2,20542.6
twe_top,core_area_um2,25311.8
twe_top,die_area_um2,245980
twe_top,excepted_endpoints,2688
twe_top,exceptions,11
twe_top,hold_slack_ns,0.006935
twe_top,max_delays_ns,0.6896
twe_top,period_ns,0.6896
twe_top,power_mw,789.796
twe_top,setup_slack_ns,0.004988
twe_top,synth_cells,74708
twe_top,timed_endpoints,153020
twe_top,wire_length_um,1.04203e+06
