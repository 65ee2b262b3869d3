name,figure,value
eco_trial,bench_branch_latency_cycles,15
eco_trial,bench_cycles,17202
eco_trial,bench_engine_busy_pct,100
eco_trial,bench_release_latency_cycles,12
eco_trial,cell_area_um2,16670.4
eco_trial,core_area_um2,35580.4
eco_trial,die_area_um2,36742.2
eco_trial,excepted_endpoints,1940
eco_trial,exceptions,18
eco_trial,hold_slack_ns,0.007314
eco_trial,max_delays_ns,1.111
eco_trial,period_ns,1.111
eco_trial,power_mw,30.6091
eco_trial,setup_slack_ns,0.02373
eco_trial,synth_cells,133085
eco_trial,timed_endpoints,52305
eco_trial,wire_length_um,720500
pulse_sequencer,bench_branch_latency_cycles,15
pulse_sequencer,bench_cycles,17202
pulse_sequencer,bench_engine_busy_pct,100
pulse_sequencer,bench_release_latency_cycles,12
pulse_sequencer,cell_area_um2,16604.4
pulse_sequencer,core_area_um2,35580.4
pulse_sequencer,die_area_um2,36742.2
pulse_sequencer,excepted_endpoints,1944
pulse_sequencer,exceptions,18
pulse_sequencer,hold_slack_ns,0.009546
pulse_sequencer,max_delays_ns,1.111
pulse_sequencer,period_ns,1.111
pulse_sequencer,power_mw,30.2006
pulse_sequencer,setup_slack_ns,0.008338
pulse_sequencer,synth_cells,134818
pulse_sequencer,timed_endpoints,45954
pulse_sequencer,wire_length_um,738750
