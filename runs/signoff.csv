name,figure,value
mac_column,bench_cycles,2085
mac_column,bench_fp32_madd_per_cycle,16
mac_column,bench_latency_float_cycles,10
mac_column,bench_latency_integer_cycles,8
mac_column,bench_products_9x9_per_cycle,64
mac_column,cell_area_um2,2311.44
mac_column,core_area_um2,66515.3
mac_column,die_area_um2,67230
mac_column,excepted_endpoints,32
mac_column,exceptions,8
mac_column,hold_slack_ns,0.004488
mac_column,period_ns,1.176
mac_column,power_mw,89.953
mac_column,setup_slack_ns,0.002199
mac_column,synth_cells,7953
mac_column,timed_endpoints,20226
mac_column,wire_length_um,245267
mac_tile,bench_cycles,2041
mac_tile,bench_products_9x9_per_cycle,8
mac_tile,cell_area_um2,3839.54
mac_tile,core_area_um2,6732.81
mac_tile,die_area_um2,7114.57
mac_tile,excepted_endpoints,0
mac_tile,exceptions,2
mac_tile,hold_slack_ns,0.009608
mac_tile,period_ns,1.176
mac_tile,power_mw,10.1361
mac_tile,setup_slack_ns,0.017682
mac_tile,synth_cells,24274
mac_tile,timed_endpoints,16676
mac_tile,wire_length_um,128518
mac_tile-release_1_3,bench_cycles,2041
mac_tile-release_1_3,bench_products_9x9_per_cycle,8
mac_tile-release_1_3,cell_area_um2,3841.64
mac_tile-release_1_3,core_area_um2,6732.81
mac_tile-release_1_3,die_area_um2,7114.57
mac_tile-release_1_3,excepted_endpoints,0
mac_tile-release_1_3,exceptions,2
mac_tile-release_1_3,hold_slack_ns,0.008233
mac_tile-release_1_3,period_ns,1.176
mac_tile-release_1_3,power_mw,10.1613
mac_tile-release_1_3,setup_slack_ns,0.021643
mac_tile-release_1_3,synth_cells,24328
mac_tile-release_1_3,timed_endpoints,16724
mac_tile-release_1_3,wire_length_um,127794
