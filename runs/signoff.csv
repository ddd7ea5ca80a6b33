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
cobh_dte_range_exclude,bench_cycles,17980
cobh_dte_range_exclude,bench_dictionary_rate_pct,100
cobh_dte_range_exclude,bench_trace_rate_pct,100
cobh_dte_range_exclude,cell_area_um2,11437.9
cobh_dte_range_exclude,core_area_um2,29564.2
cobh_dte_range_exclude,die_area_um2,31089.6
cobh_dte_range_exclude,excepted_endpoints,12
cobh_dte_range_exclude,exceptions,8
cobh_dte_range_exclude,hold_slack_ns,0.009265
cobh_dte_range_exclude,max_delays_ns,1.111
cobh_dte_range_exclude,period_ns,1.111
cobh_dte_range_exclude,power_mw,158.836
cobh_dte_range_exclude,setup_slack_ns,0.030985
cobh_dte_range_exclude,synth_cells,62623
cobh_dte_range_exclude,timed_endpoints,73856
cobh_dte_range_exclude,wire_length_um,557092
