name,figure,value
stripe,bench_link_stall_cycles,0
stripe,bench_workload_end_ns,47822
stripe,bench_workload_start_ns,861
stripe,cell_area_um2,2852.69
stripe,core_area_um2,19199.8
stripe,die_area_um2,19805.6
stripe,excepted_endpoints,300
stripe,exceptions,6
stripe,hold_slack_ns,0.000785
stripe,max_delays_ns,10.9412
stripe,period_ns,0.941176
stripe,power_mw,74.8717
stripe,setup_slack_ns,0.014665
stripe,synth_cells,10477
stripe,timed_endpoints,17622
stripe,wire_length_um,173264
