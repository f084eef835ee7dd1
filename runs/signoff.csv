name,figure,value
bridge,bench_link_stall_cycles,0
bridge,bench_workload_end_ns,47822
bridge,bench_workload_start_ns,861
bridge,cell_area_um2,4119.02
bridge,core_area_um2,102818
bridge,die_area_um2,104425
bridge,excepted_endpoints,328
bridge,exceptions,8
bridge,hold_slack_ns,0.008522
bridge,max_delays_ns,10.9412
bridge,period_ns,0.941176
bridge,power_mw,333.044
bridge,setup_slack_ns,0.005788
bridge,synth_cells,23221
bridge,timed_endpoints,20668
bridge,wire_length_um,308205
bridge_revb,bench_link_stall_cycles,0
bridge_revb,bench_workload_end_ns,47822
bridge_revb,bench_workload_start_ns,861
bridge_revb,cell_area_um2,4119.02
bridge_revb,core_area_um2,102818
bridge_revb,die_area_um2,104425
bridge_revb,excepted_endpoints,328
bridge_revb,exceptions,8
bridge_revb,hold_slack_ns,0.008522
bridge_revb,max_delays_ns,10.9412
bridge_revb,period_ns,0.941176
bridge_revb,power_mw,333.067
bridge_revb,setup_slack_ns,0.005788
bridge_revb,synth_cells,23221
bridge_revb,timed_endpoints,20668
bridge_revb,wire_length_um,308205
stripe,bench_link_stall_cycles,0
stripe,bench_workload_end_ns,47822
stripe,bench_workload_start_ns,861
stripe,cell_area_um2,2583.31
stripe,core_area_um2,19199.8
stripe,die_area_um2,19805.6
stripe,excepted_endpoints,300
stripe,exceptions,6
stripe,hold_slack_ns,0.007455
stripe,max_delays_ns,10.9412
stripe,period_ns,0.941176
stripe,power_mw,74.8111
stripe,setup_slack_ns,0.003793
stripe,synth_cells,10721
stripe,timed_endpoints,17686
stripe,wire_length_um,188966
stripe_revb,bench_link_stall_cycles,0
stripe_revb,bench_workload_end_ns,47822
stripe_revb,bench_workload_start_ns,861
stripe_revb,cell_area_um2,2585.7
stripe_revb,core_area_um2,19199.8
stripe_revb,die_area_um2,19805.6
stripe_revb,eco_cells_added_or_moved,149
stripe_revb,excepted_endpoints,300
stripe_revb,exceptions,6
stripe_revb,hold_slack_ns,0.009635
stripe_revb,max_delays_ns,10.9412
stripe_revb,period_ns,0.941176
stripe_revb,power_mw,74.8179
stripe_revb,setup_slack_ns,0.008629
stripe_revb,synth_cells,10691
stripe_revb,timed_endpoints,17710
stripe_revb,wire_length_um,187903
