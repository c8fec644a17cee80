name,figure,value
tsp,bench_event_interval,28
tsp,bench_header_latency,20
tsp,bench_record_latency,46
tsp,bench_traffic_end_ns,163607
tsp,bench_traffic_start_ns,63815
tsp,cell_area_um2,466351
tsp,core_area_um2,5.75726e+06
tsp,die_area_um2,5.8564e+06
tsp,excepted_endpoints,757
tsp,exceptions,15
tsp,hold_slack_ns,0.04517
tsp,max_delays_ns,38.91
tsp,period_ns,8.91
tsp,power_mw,155.507
tsp,setup_slack_ns,0.144071
tsp,synth_cells,24318
tsp,timed_endpoints,36809
tsp,wire_length_um,3.81741e+06
tsp_counters,bench_event_interval,28
tsp_counters,bench_header_latency,20
tsp_counters,bench_record_latency,46
tsp_counters,bench_traffic_end_ns,163607
tsp_counters,bench_traffic_start_ns,63815
tsp_counters,cell_area_um2,473467
tsp_counters,core_area_um2,5.75726e+06
tsp_counters,die_area_um2,5.8564e+06
tsp_counters,excepted_endpoints,448
tsp_counters,exceptions,15
tsp_counters,hold_slack_ns,0.105792
tsp_counters,max_delays_ns,8.91
tsp_counters,period_ns,8.91
tsp_counters,power_mw,209.895
tsp_counters,setup_slack_ns,0.44383
tsp_counters,synth_cells,27031
tsp_counters,timed_endpoints,29682
tsp_counters,wire_length_um,3.89764e+06
tsp_quarter,bench_event_interval,28
tsp_quarter,bench_header_latency,20
tsp_quarter,bench_record_latency,46
tsp_quarter,bench_traffic_end_ns,163607
tsp_quarter,bench_traffic_start_ns,63815
tsp_quarter,cell_area_um2,212446
tsp_quarter,core_area_um2,307506
tsp_quarter,die_area_um2,319375
tsp_quarter,excepted_endpoints,20
tsp_quarter,exceptions,4
tsp_quarter,hold_slack_ns,0.074471
tsp_quarter,period_ns,8.91
tsp_quarter,power_mw,10.9214
tsp_quarter,setup_slack_ns,0.542618
tsp_quarter,synth_cells,21301
tsp_quarter,timed_endpoints,15889
tsp_quarter,wire_length_um,1.1094e+06
tsp_quarter_budgets,bench_event_interval,28
tsp_quarter_budgets,bench_header_latency,20
tsp_quarter_budgets,bench_record_latency,46
tsp_quarter_budgets,bench_traffic_end_ns,163607
tsp_quarter_budgets,bench_traffic_start_ns,63815
tsp_quarter_budgets,cell_area_um2,212446
tsp_quarter_budgets,core_area_um2,307506
tsp_quarter_budgets,die_area_um2,319375
tsp_quarter_budgets,excepted_endpoints,20
tsp_quarter_budgets,exceptions,4
tsp_quarter_budgets,hold_slack_ns,0.074471
tsp_quarter_budgets,period_ns,8.91
tsp_quarter_budgets,power_mw,10.9214
tsp_quarter_budgets,setup_slack_ns,0.485325
tsp_quarter_budgets,synth_cells,21301
tsp_quarter_budgets,timed_endpoints,15889
tsp_quarter_budgets,wire_length_um,1.1094e+06
