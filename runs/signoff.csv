name,figure,value
dte,bench_atb_bytes_per_kcycle,16000
dte,bench_records_per_kcycle,3000
dte,cell_area_um2,16508.6
dte,core_area_um2,31904.4
dte,die_area_um2,32887.9
dte,excepted_endpoints,366
dte,exceptions,26
dte,hold_slack_ns,0.001863
dte,max_delays_ns,0.941
dte,period_ns,0.941
dte,power_mw,94.6901
dte,setup_slack_ns,0.019522
dte,synth_cells,106951
dte,timed_endpoints,74246
dte,wire_length_um,982365
