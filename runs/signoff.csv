name,figure,value
rbc,bench_beat_rate_pct,100
rbc,bench_verdict_latency_cycles,16.06
rbc,cell_area_um2,9399.97
rbc,core_area_um2,19784.5
rbc,die_area_um2,20103.4
rbc,excepted_endpoints,786
rbc,exceptions,22
rbc,hold_slack_ns,0.002161
rbc,max_delays_ns,0.94
rbc,period_ns,1
rbc,power_mw,97.1009
rbc,setup_slack_ns,0.016081
rbc,synth_cells,45622
rbc,timed_endpoints,85119
rbc,wire_length_um,406126
