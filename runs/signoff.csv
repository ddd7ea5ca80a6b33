name,figure,value
cobh_dte,bench_cycles,17980
cobh_dte,bench_dictionary_rate_pct,100
cobh_dte,bench_trace_rate_pct,100
cobh_dte,cell_area_um2,11432.1
cobh_dte,core_area_um2,29564.2
cobh_dte,die_area_um2,31089.6
cobh_dte,excepted_endpoints,12
cobh_dte,exceptions,8
cobh_dte,hold_slack_ns,0.009529
cobh_dte,max_delays_ns,1.111
cobh_dte,period_ns,1.111
cobh_dte,power_mw,158.831
cobh_dte,setup_slack_ns,0.039251
cobh_dte,synth_cells,62845
cobh_dte,timed_endpoints,73848
cobh_dte,wire_length_um,556177
