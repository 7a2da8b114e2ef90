name,figure,value
mac_tile,bench_cycles,2041
mac_tile,bench_products_9x9_per_cycle,8
mac_tile,cell_area_um2,3797.03
mac_tile,core_area_um2,6732.81
mac_tile,die_area_um2,7114.57
mac_tile,excepted_endpoints,0
mac_tile,exceptions,2
mac_tile,hold_slack_ns,0.009507
mac_tile,period_ns,1.176
mac_tile,power_mw,10.1903
mac_tile,setup_slack_ns,0.041483
mac_tile,synth_cells,24337
mac_tile,timed_endpoints,16676
mac_tile,wire_length_um,128537
