name,figure,value
chobe_ring,bench_credit_loop_max_cycles,33
chobe_ring,bench_power_from_ns,10519
chobe_ring,bench_power_to_ns,14382
chobe_ring,bench_stop_flits_per_kcycle,234.4
chobe_ring,cell_area_um2,2098.85
chobe_ring,core_area_um2,106009
chobe_ring,die_area_um2,107568
chobe_ring,excepted_endpoints,3821
chobe_ring,exceptions,18
chobe_ring,hold_slack_ns,0.018811
chobe_ring,max_delays_ns,0.943
chobe_ring,period_ns,0.943
chobe_ring,power_mw,72.599
chobe_ring,setup_slack_ns,0.02097
chobe_ring,synth_cells,8289
chobe_ring,timed_endpoints,32971
chobe_ring,wire_length_um,255186
chobe_ring_eco,bench_credit_loop_max_cycles,33
chobe_ring_eco,bench_power_from_ns,10519
chobe_ring_eco,bench_power_to_ns,14382
chobe_ring_eco,bench_stop_flits_per_kcycle,234.4
chobe_ring_eco,cell_area_um2,2126.71
chobe_ring_eco,core_area_um2,106009
chobe_ring_eco,die_area_um2,107568
chobe_ring_eco,excepted_endpoints,568
chobe_ring_eco,exceptions,17
chobe_ring_eco,hold_slack_ns,0.018974
chobe_ring_eco,max_delays_ns,0.943
chobe_ring_eco,period_ns,0.943
chobe_ring_eco,power_mw,73.0741
chobe_ring_eco,setup_slack_ns,0.021682
chobe_ring_eco,synth_cells,8289
chobe_ring_eco,timed_endpoints,32971
chobe_ring_eco,wire_length_um,255336
ring_stop,bench_credit_loop_max_cycles,33
ring_stop,bench_power_from_ns,10519
ring_stop,bench_power_to_ns,14382
ring_stop,bench_stop_flits_per_kcycle,234.4
ring_stop,cell_area_um2,5674.11
ring_stop,core_area_um2,8678.63
ring_stop,die_area_um2,9089.32
ring_stop,excepted_endpoints,22736
ring_stop,exceptions,27
ring_stop,hold_slack_ns,0.015041
ring_stop,max_delays_ns,1.743
ring_stop,period_ns,0.943
ring_stop,power_mw,7.8051
ring_stop,setup_slack_ns,0.021416
ring_stop,synth_cells,23753
ring_stop,timed_endpoints,54564
ring_stop,wire_length_um,241746
ring_stop_eco,bench_credit_loop_max_cycles,33
ring_stop_eco,bench_power_from_ns,10519
ring_stop_eco,bench_power_to_ns,14382
ring_stop_eco,bench_stop_flits_per_kcycle,234.4
ring_stop_eco,cell_area_um2,5757.28
ring_stop_eco,core_area_um2,8678.63
ring_stop_eco,die_area_um2,9089.32
ring_stop_eco,excepted_endpoints,14558
ring_stop_eco,exceptions,26
ring_stop_eco,hold_slack_ns,0.009436
ring_stop_eco,max_delays_ns,1.743
ring_stop_eco,period_ns,0.943
ring_stop_eco,power_mw,7.875
ring_stop_eco,setup_slack_ns,0.023049
ring_stop_eco,synth_cells,23753
ring_stop_eco,timed_endpoints,54564
ring_stop_eco,wire_length_um,239313
