name,figure,value
cocoa_trb,bench_drain_words_per_cycle,2
cocoa_trb,bench_four_port_words_per_cycle,4
cocoa_trb,bench_port_events_per_cycle,1.01
cocoa_trb,bench_write_words_per_cycle,4
cocoa_trb,cell_area_um2,4953.23
cocoa_trb,core_area_um2,116328
cocoa_trb,die_area_um2,116621
cocoa_trb,excepted_endpoints,7357
cocoa_trb,exceptions,43
cocoa_trb,hold_slack_ns,-0.13099
cocoa_trb,max_delays_ns,25.197
cocoa_trb,period_ns,0.889
cocoa_trb,power_mw,224.781
cocoa_trb,setup_slack_ns,-0.050071
cocoa_trb,synth_cells,22378
cocoa_trb,timed_endpoints,28724
cocoa_trb,wire_length_um,711576
trb_port,bench_full_events_per_cycle,1
trb_port,bench_port_events_per_cycle,1
trb_port,cell_area_um2,4395.29
trb_port,core_area_um2,7423.82
trb_port,die_area_um2,7823.07
trb_port,excepted_endpoints,2822
trb_port,exceptions,44
trb_port,hold_slack_ns,0.005347
trb_port,max_delays_ns,3.117
trb_port,period_ns,0.8333
trb_port,power_mw,14.9454
trb_port,setup_slack_ns,0.017661
trb_port,synth_cells,21035
trb_port,timed_endpoints,24738
trb_port,wire_length_um,174855
