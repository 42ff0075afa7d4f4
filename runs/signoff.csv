name,figure,value
dte,bench_atb_bytes_per_kcycle,16000
dte,bench_records_per_kcycle,4000
dte,cell_area_um2,18157.4
dte,core_area_um2,33011.9
dte,die_area_um2,34012.2
dte,excepted_endpoints,366
dte,exceptions,26
dte,hold_slack_ns,-0.093022
dte,max_delays_ns,0.941
dte,period_ns,0.941
dte,power_mw,94.1857
dte,setup_slack_ns,-0.044229
dte,synth_cells,112490
dte,timed_endpoints,74740
dte,wire_length_um,1.02237e+06
