name,figure,value
phecda,bench_events_per_cycle,0.8695
phecda,bench_lost_events,0
phecda,bench_update_cycles,2138
phecda,cell_area_um2,1.17325e+06
phecda,core_area_um2,4.59172e+06
phecda,die_area_um2,8.15645e+06
phecda,excepted_endpoints,674
phecda,exceptions,43
phecda,hold_slack_ns,-0.108444
phecda,max_delays_ns,16.695
phecda,multicycles,-1
phecda,period_ns,8.695
phecda,power_mw,68.9419
phecda,setup_slack_ns,0.233588
phecda,synth_cells,33303
phecda,timed_endpoints,49048
phecda,wire_length_um,3.48966e+06
