name,figure,value
gfe,bench_client_bytes_per_cycle,28.64
gfe,cell_area_um2,11538.9
gfe,core_area_um2,44401.7
gfe,die_area_um2,46351.2
gfe,excepted_endpoints,326
gfe,exceptions,25
gfe,hold_slack_ns,0.003821
gfe,max_delays_ns,5.8889
gfe,period_ns,0.8889
gfe,power_mw,169.118
gfe,setup_slack_ns,0.038748
gfe,synth_cells,68065
gfe,timed_endpoints,72447
gfe,wire_length_um,719958
gfe_1g25,bench_client_bytes_per_cycle,25.83
gfe_1g25,cell_area_um2,11943.1
gfe_1g25,core_area_um2,44401.7
gfe_1g25,die_area_um2,46351.2
gfe_1g25,excepted_endpoints,326
gfe_1g25,exceptions,25
gfe_1g25,hold_slack_ns,0.008758
gfe_1g25,max_delays_ns,5.8
gfe_1g25,period_ns,0.8
gfe_1g25,power_mw,180.674
gfe_1g25,setup_slack_ns,0.018832
gfe_1g25,synth_cells,69801
gfe_1g25,timed_endpoints,72452
gfe_1g25,wire_length_um,731969
gfe_1g25_eco2,bench_client_bytes_per_cycle,25.83
gfe_1g25_eco2,cell_area_um2,11943.1
gfe_1g25_eco2,core_area_um2,44401.7
gfe_1g25_eco2,die_area_um2,46351.2
gfe_1g25_eco2,excepted_endpoints,326
gfe_1g25_eco2,exceptions,25
gfe_1g25_eco2,hold_slack_ns,0.00876
gfe_1g25_eco2,max_delays_ns,5.8
gfe_1g25_eco2,period_ns,0.8
gfe_1g25_eco2,power_mw,180.645
gfe_1g25_eco2,setup_slack_ns,0.020348
gfe_1g25_eco2,synth_cells,68408
gfe_1g25_eco2,timed_endpoints,72457
gfe_1g25_eco2,wire_length_um,732856
gfe_eco1,bench_client_bytes_per_cycle,28.64
gfe_eco1,cell_area_um2,11540.4
gfe_eco1,core_area_um2,44401.7
gfe_eco1,die_area_um2,46351.2
gfe_eco1,excepted_endpoints,326
gfe_eco1,exceptions,25
gfe_eco1,hold_slack_ns,0.00382
gfe_eco1,max_delays_ns,5.8889
gfe_eco1,period_ns,0.8889
gfe_eco1,power_mw,169.119
gfe_eco1,setup_slack_ns,0.038121
gfe_eco1,synth_cells,68265
gfe_eco1,timed_endpoints,72452
gfe_eco1,wire_length_um,720201
gfe_sq,bench_client_bytes_per_cycle,28.64
gfe_sq,bench_paced_client_bytes_per_cycle,22.27
gfe_sq,cell_area_um2,12918.8
gfe_sq,core_area_um2,44272
gfe_sq,die_area_um2,46108.6
gfe_sq,excepted_endpoints,338
gfe_sq,exceptions,25
gfe_sq,hold_slack_ns,0.010587
gfe_sq,max_delays_ns,5.8889
gfe_sq,period_ns,0.8889
gfe_sq,power_mw,172.597
gfe_sq,setup_slack_ns,0.024112
gfe_sq,synth_cells,72852
gfe_sq,timed_endpoints,73385
gfe_sq,wire_length_um,915384
