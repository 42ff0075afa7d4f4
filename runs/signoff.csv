name,figure,value
dte,bench_atb_bytes_per_kcycle,16000
dte,bench_records_per_kcycle,3000
dte,cell_area_um2,16483.7
dte,core_area_um2,31904.4
dte,die_area_um2,32887.9
dte,excepted_endpoints,366
dte,exceptions,26
dte,hold_slack_ns,0.004485
dte,max_delays_ns,0.941
dte,period_ns,0.941
dte,power_mw,94.1434
dte,setup_slack_ns,0.022649
dte,synth_cells,108218
dte,timed_endpoints,74164
dte,wire_length_um,975947
