name,figure,value
sfb_counter,bench_cycles,2400
sfb_counter,bench_samples,19200
sfb_counter,cell_area_um2,12778.8
sfb_counter,core_area_um2,36186.4
sfb_counter,die_area_um2,37896.3
sfb_counter,excepted_endpoints,1312
sfb_counter,exceptions,8
sfb_counter,hold_slack_ns,0.006705
sfb_counter,max_delays_ns,1
sfb_counter,period_ns,1
sfb_counter,power_mw,66.1351
sfb_counter,samples_per_cycle,8
sfb_counter,setup_slack_ns,0.008839
sfb_counter,synth_cells,99352
sfb_counter,timed_endpoints,40508
sfb_counter,wire_length_um,661803
