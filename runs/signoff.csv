name,figure,value
bootstrap_detector,bench_decision_latency_cycles,37819
bootstrap_detector,cell_area_um2,1.22186e+06
bootstrap_detector,core_area_um2,7.61248e+06
bootstrap_detector,die_area_um2,7.73206e+06
bootstrap_detector,excepted_endpoints,2640
bootstrap_detector,exceptions,16
bootstrap_detector,hold_slack_ns,0.082563
bootstrap_detector,max_delays_ns,62.52
bootstrap_detector,period_ns,12.52
bootstrap_detector,power_mw,167.923
bootstrap_detector,setup_slack_ns,0.074521
bootstrap_detector,synth_cells,119907
bootstrap_detector,timed_endpoints,47101
bootstrap_detector,wire_length_um,7.54156e+06
