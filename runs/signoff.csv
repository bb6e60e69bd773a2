name,figure,value
timd,bench_cu16_cycles,104
timd,bench_lanes,8
timd,bench_latency4_cycles,50
timd,cell_area_um2,23007.6
timd,core_area_um2,64678.3
timd,cu16_cycles_over,0
timd,die_area_um2,65797.5
timd,excepted_endpoints,8
timd,exceptions,6
timd,hold_slack_ns,0.001008
timd,latency4_cycles_over,0
timd,max_delays_ns,7.04131
timd,period_ns,1
timd,power_mw,68.2558
timd,setup_slack_ns,-0.064402
timd,synth_cells,139634
timd,timed_endpoints,105354
timd,wire_length_um,1.40333e+06
