name,figure,value,release
chobe_ring,bench_credit_loop_max_cycles,33,1.5
chobe_ring,bench_power_from_ns,10519,1.5
chobe_ring,bench_power_to_ns,14382,1.5
chobe_ring,bench_stop_flits_per_kcycle,234.4,1.5
chobe_ring,cell_area_um2,2042.19,1.5
chobe_ring,core_area_um2,106054,1.5
chobe_ring,die_area_um2,107613,1.5
chobe_ring,excepted_endpoints,3821,1.5
chobe_ring,exceptions,18,1.5
chobe_ring,hold_slack_ns,0.015467,1.5
chobe_ring,max_delays_ns,0.943,1.5
chobe_ring,period_ns,0.943,1.5
chobe_ring,power_mw,72.5433,1.5
chobe_ring,setup_slack_ns,0.022445,1.5
chobe_ring,synth_cells,8289,1.5
chobe_ring,timed_endpoints,32971,1.5
chobe_ring,wire_length_um,254569,1.5
ring_stop,bench_credit_loop_max_cycles,33,1.4
ring_stop,bench_power_from_ns,10519,1.4
ring_stop,bench_power_to_ns,14382,1.4
ring_stop,bench_stop_flits_per_kcycle,234.4,1.4
ring_stop,cell_area_um2,5632.11,1.4
ring_stop,core_area_um2,8683.03,1.4
ring_stop,die_area_um2,9093.84,1.4
ring_stop,excepted_endpoints,22743,1.4
ring_stop,exceptions,27,1.4
ring_stop,hold_slack_ns,0.01345,1.4
ring_stop,max_delays_ns,1.743,1.4
ring_stop,period_ns,0.943,1.4
ring_stop,power_mw,7.82507,1.4
ring_stop,setup_slack_ns,0.02109,1.4
ring_stop,synth_cells,23724,1.4
ring_stop,timed_endpoints,54594,1.4
ring_stop,wire_length_um,239032,1.4
