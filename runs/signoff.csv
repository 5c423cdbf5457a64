name,figure,value
hyp_partition,bench_event_interval_cycles,8
hyp_partition,bench_idle_end_ns,176802
hyp_partition,bench_idle_start_ns,109752
hyp_partition,bench_virus_end_ns,115102
hyp_partition,bench_virus_start_ns,15351.9
hyp_partition,bench_workload_end_ns,197622
hyp_partition,bench_workload_start_ns,13471.9
hyp_partition,cell_area_um2,529778
hyp_partition,core_area_um2,1.13753e+06
hyp_partition,die_area_um2,1.1511e+06
hyp_partition,excepted_endpoints,16484
hyp_partition,exceptions,4
hyp_partition,hold_slack_ns,0.129993
hyp_partition,max_delays_ns,6.45
hyp_partition,period_ns,6.45
hyp_partition,power_mw,38.8358
hyp_partition,setup_slack_ns,0.425155
hyp_partition,synth_cells,23350
hyp_partition,timed_endpoints,58087
hyp_partition,wire_length_um,1.38439e+06
ppmd_chip,bench_event_interval_cycles,8
ppmd_chip,bench_idle_end_ns,176802
ppmd_chip,bench_idle_start_ns,109752
ppmd_chip,bench_virus_end_ns,115102
ppmd_chip,bench_virus_start_ns,15351.9
ppmd_chip,bench_workload_end_ns,197622
ppmd_chip,bench_workload_start_ns,13471.9
ppmd_chip,cell_area_um2,605157
ppmd_chip,core_area_um2,6.14881e+06
ppmd_chip,die_area_um2,1.06662e+07
ppmd_chip,excepted_endpoints,41540
ppmd_chip,exceptions,9
ppmd_chip,hold_slack_ns,0.087825
ppmd_chip,max_delays_ns,46.45
ppmd_chip,period_ns,6.45
ppmd_chip,power_mw,173.381
ppmd_chip,setup_slack_ns,0.118137
ppmd_chip,synth_cells,23368
ppmd_chip,timed_endpoints,68894
ppmd_chip,wire_length_um,2.27576e+06
ppmd_chip-eco1,bench_event_interval_cycles,8
ppmd_chip-eco1,bench_idle_end_ns,176802
ppmd_chip-eco1,bench_idle_start_ns,109752
ppmd_chip-eco1,bench_virus_end_ns,115102
ppmd_chip-eco1,bench_virus_start_ns,15351.9
ppmd_chip-eco1,bench_workload_end_ns,197622
ppmd_chip-eco1,bench_workload_start_ns,13471.9
ppmd_chip-eco1,cell_area_um2,617604
ppmd_chip-eco1,core_area_um2,6.14881e+06
ppmd_chip-eco1,die_area_um2,1.06662e+07
ppmd_chip-eco1,excepted_endpoints,21107
ppmd_chip-eco1,exceptions,8
ppmd_chip-eco1,hold_slack_ns,0.13685
ppmd_chip-eco1,max_delays_ns,6.45
ppmd_chip-eco1,period_ns,6.45
ppmd_chip-eco1,power_mw,177.656
ppmd_chip-eco1,setup_slack_ns,0.088042
ppmd_chip-eco1,synth_cells,22849
ppmd_chip-eco1,timed_endpoints,65095
ppmd_chip-eco1,wire_length_um,2.14382e+06
ppmd_chip-eco2,bench_event_interval_cycles,8
ppmd_chip-eco2,bench_idle_end_ns,176802
ppmd_chip-eco2,bench_idle_start_ns,109752
ppmd_chip-eco2,bench_virus_end_ns,115102
ppmd_chip-eco2,bench_virus_start_ns,15351.9
ppmd_chip-eco2,bench_workload_end_ns,197622
ppmd_chip-eco2,bench_workload_start_ns,13471.9
ppmd_chip-eco2,cell_area_um2,600477
ppmd_chip-eco2,core_area_um2,6.14881e+06
ppmd_chip-eco2,die_area_um2,1.06662e+07
ppmd_chip-eco2,excepted_endpoints,21159
ppmd_chip-eco2,exceptions,8
ppmd_chip-eco2,hold_slack_ns,0.081168
ppmd_chip-eco2,max_delays_ns,6.45
ppmd_chip-eco2,period_ns,6.45
ppmd_chip-eco2,power_mw,172.314
ppmd_chip-eco2,setup_slack_ns,0.206962
ppmd_chip-eco2,synth_cells,23684
ppmd_chip-eco2,timed_endpoints,64311
ppmd_chip-eco2,wire_length_um,2.19586e+06
