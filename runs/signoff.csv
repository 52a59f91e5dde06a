name,figure,value
guava_ulc,bench_eb_peak_fill_lane0,1
guava_ulc,bench_eb_peak_fill_lane1,1
guava_ulc,bench_eb_peak_fill_lane2,1
guava_ulc,bench_eb_peak_fill_lane3,1
guava_ulc,bench_latency_cycles,24
guava_ulc,bench_prb_cycles,7.99
guava_ulc,cell_area_um2,19697
guava_ulc,core_area_um2,55607.8
guava_ulc,die_area_um2,56645.9
guava_ulc,excepted_endpoints,1324
guava_ulc,exceptions,17
guava_ulc,hold_slack_ns,-0.001098
guava_ulc,max_delays_ns,0.7
guava_ulc,period_ns,0.941
guava_ulc,power_mw,78.943
guava_ulc,setup_slack_ns,-0.066809
guava_ulc,synth_cells,122174
guava_ulc,timed_endpoints,84690
guava_ulc,wire_length_um,1.22591e+06
