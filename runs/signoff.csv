name,figure,value
phecda,bench_events_per_cycle,0.8695
phecda,bench_lost_events,0
phecda,bench_update_cycles,2138
phecda,cell_area_um2,1.08044e+06
phecda,core_area_um2,4.59172e+06
phecda,die_area_um2,8.15645e+06
phecda,excepted_endpoints,680
phecda,exceptions,47
phecda,hold_slack_ns,0.033072
phecda,max_delays_ns,16.695
phecda,multicycles,-1
phecda,period_ns,8.695
phecda,power_mw,60.835
phecda,setup_slack_ns,0.065781
phecda,synth_cells,33018
phecda,timed_endpoints,73134
phecda,wire_length_um,3.55888e+06
phecda_125,bench_events_per_cycle,0.8
phecda_125,bench_lost_events,0
phecda_125,bench_update_cycles,2138
phecda_125,cell_area_um2,1.08044e+06
phecda_125,core_area_um2,4.59172e+06
phecda_125,die_area_um2,8.15645e+06
phecda_125,excepted_endpoints,680
phecda_125,exceptions,47
phecda_125,hold_slack_ns,0.033072
phecda_125,max_delays_ns,8
phecda_125,multicycles,-1
phecda_125,period_ns,8
phecda_125,power_mw,63.493
phecda_125,setup_slack_ns,0.065781
phecda_125,synth_cells,33018
phecda_125,timed_endpoints,73134
phecda_125,wire_length_um,3.55888e+06
phecda_125_eco,bench_events_per_cycle,0.8
phecda_125_eco,bench_lost_events,0
phecda_125_eco,bench_update_cycles,2138
phecda_125_eco,cell_area_um2,1.08044e+06
phecda_125_eco,core_area_um2,4.59172e+06
phecda_125_eco,die_area_um2,8.15645e+06
phecda_125_eco,excepted_endpoints,680
phecda_125_eco,exceptions,47
phecda_125_eco,hold_slack_ns,0.033072
phecda_125_eco,max_delays_ns,8
phecda_125_eco,multicycles,-1
phecda_125_eco,period_ns,8
phecda_125_eco,power_mw,63.4876
phecda_125_eco,setup_slack_ns,0.065781
phecda_125_eco,synth_cells,33343
phecda_125_eco,timed_endpoints,73138
phecda_125_eco,wire_length_um,3.56126e+06
phecda_eco,bench_events_per_cycle,0.8695
phecda_eco,bench_lost_events,0
phecda_eco,bench_update_cycles,2138
phecda_eco,cell_area_um2,1.08044e+06
phecda_eco,core_area_um2,4.59172e+06
phecda_eco,die_area_um2,8.15645e+06
phecda_eco,excepted_endpoints,680
phecda_eco,exceptions,47
phecda_eco,hold_slack_ns,0.033072
phecda_eco,max_delays_ns,16.695
phecda_eco,multicycles,-1
phecda_eco,period_ns,8.695
phecda_eco,power_mw,60.8302
phecda_eco,setup_slack_ns,0.065781
phecda_eco,synth_cells,33343
phecda_eco,timed_endpoints,73138
phecda_eco,wire_length_um,3.56126e+06
