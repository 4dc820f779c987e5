name,figure,value
flm,bench_nak_replay_cycles,8
flm,bench_nak_replay_worst_cycles,29
flm,bench_x1_cycles_per_flit,21.417
flm,bench_x2_cycles_per_flit,10.71
flm,bench_x4_cycles_per_flit,5.5
flm,cell_area_um2,12256.7
flm,core_area_um2,29132
flm,die_area_um2,31141.9
flm,excepted_endpoints,178
flm,exceptions,22
flm,hold_slack_ns,-0.044973
flm,max_delays_ns,1
flm,period_ns,1
flm,power_mw,191.163
flm,setup_slack_ns,-0.004037
flm,synth_cells,60728
flm,timed_endpoints,63074
flm,wire_length_um,961937
