name,figure,value
twinberry_l0p,bench_g6_x1_flit_interval_cycles,32
twinberry_l0p,bench_g6_x8_flit_interval_cycles,4
twinberry_l0p,bench_nak_replay_cycles,6
twinberry_l0p,bench_tx_latency_cycles,2
twinberry_l0p,cell_area_um2,9634.95
twinberry_l0p,core_area_um2,31988.3
twinberry_l0p,die_area_um2,33646.4
twinberry_l0p,excepted_endpoints,49840
twinberry_l0p,exceptions,13
twinberry_l0p,hold_slack_ns,0.005071
twinberry_l0p,max_delays_ns,3
twinberry_l0p,period_ns,1
twinberry_l0p,power_mw,61.4723
twinberry_l0p,setup_slack_ns,0.011091
twinberry_l0p,synth_cells,62202
twinberry_l0p,timed_endpoints,74816
twinberry_l0p,wire_length_um,483529
