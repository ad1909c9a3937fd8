name,figure,value
hanley_ref,bench_butterflies,2
hanley_ref,bench_power_from_ns,120148
hanley_ref,bench_power_to_ns,155819
hanley_ref,bench_transform_cycles,12493
hanley_ref,bench_trigger_latency_cycles,9
hanley_ref,cell_area_um2,11791
hanley_ref,core_area_um2,57996.2
hanley_ref,die_area_um2,60138.7
hanley_ref,excepted_endpoints,16
hanley_ref,exceptions,6
hanley_ref,hold_slack_ns,0.00677
hanley_ref,max_delays_ns,0.941
hanley_ref,period_ns,0.941
hanley_ref,power_mw,67.4927
hanley_ref,setup_slack_ns,0.097748
hanley_ref,synth_cells,55533
hanley_ref,timed_endpoints,64878
hanley_ref,transform_cycles_at_two_butterflies,12493
hanley_ref,trigger_latency_spread_cycles,0
hanley_ref,wire_length_um,983901
hanley_ref_eco1,bench_butterflies,2
hanley_ref_eco1,bench_power_from_ns,120148
hanley_ref_eco1,bench_power_to_ns,155819
hanley_ref_eco1,bench_transform_cycles,12493
hanley_ref_eco1,bench_trigger_latency_cycles,9
hanley_ref_eco1,cell_area_um2,11825.3
hanley_ref_eco1,core_area_um2,57996.2
hanley_ref_eco1,die_area_um2,60138.7
hanley_ref_eco1,excepted_endpoints,16
hanley_ref_eco1,exceptions,6
hanley_ref_eco1,hold_slack_ns,0.006719
hanley_ref_eco1,max_delays_ns,0.941
hanley_ref_eco1,period_ns,0.941
hanley_ref_eco1,power_mw,67.5455
hanley_ref_eco1,setup_slack_ns,0.090604
hanley_ref_eco1,synth_cells,55445
hanley_ref_eco1,timed_endpoints,64948
hanley_ref_eco1,transform_cycles_at_two_butterflies,12493
hanley_ref_eco1,trigger_latency_spread_cycles,0
hanley_ref_eco1,wire_length_um,999434
hanley_ref_eco2,bench_butterflies,2
hanley_ref_eco2,bench_power_from_ns,120148
hanley_ref_eco2,bench_power_to_ns,155819
hanley_ref_eco2,bench_transform_cycles,12493
hanley_ref_eco2,bench_trigger_latency_cycles,9
hanley_ref_eco2,cell_area_um2,11525.8
hanley_ref_eco2,core_area_um2,57996.2
hanley_ref_eco2,die_area_um2,60138.7
hanley_ref_eco2,excepted_endpoints,16
hanley_ref_eco2,exceptions,6
hanley_ref_eco2,hold_slack_ns,0.008976
hanley_ref_eco2,max_delays_ns,0.941
hanley_ref_eco2,period_ns,0.941
hanley_ref_eco2,power_mw,65.8011
hanley_ref_eco2,setup_slack_ns,0.008106
hanley_ref_eco2,synth_cells,55591
hanley_ref_eco2,timed_endpoints,64952
hanley_ref_eco2,transform_cycles_at_two_butterflies,12493
hanley_ref_eco2,trigger_latency_spread_cycles,0
hanley_ref_eco2,wire_length_um,983759
hanley_ref_lp,bench_butterflies,2
hanley_ref_lp,bench_power_from_ns,120148
hanley_ref_lp,bench_power_to_ns,155819
hanley_ref_lp,bench_transform_cycles,12493
hanley_ref_lp,bench_trigger_latency_cycles,9
hanley_ref_lp,cell_area_um2,11525.8
hanley_ref_lp,cell_power_mw,14.8449
hanley_ref_lp,core_area_um2,57996.2
hanley_ref_lp,die_area_um2,60138.7
hanley_ref_lp,excepted_endpoints,16
hanley_ref_lp,exceptions,6
hanley_ref_lp,hold_slack_ns,0.008976
hanley_ref_lp,max_delays_ns,0.941
hanley_ref_lp,period_ns,0.941
hanley_ref_lp,power_mw,65.8009
hanley_ref_lp,setup_slack_ns,0.008106
hanley_ref_lp,synth_cells,55445
hanley_ref_lp,timed_endpoints,64948
hanley_ref_lp,transform_cycles_at_two_butterflies,12493
hanley_ref_lp,trigger_latency_spread_cycles,0
hanley_ref_lp,wire_length_um,983488
hanley_ref_repair,bench_butterflies,2
hanley_ref_repair,bench_power_from_ns,120148
hanley_ref_repair,bench_power_to_ns,155819
hanley_ref_repair,bench_transform_cycles,12493
hanley_ref_repair,bench_trigger_latency_cycles,9
hanley_ref_repair,cell_area_um2,11625
hanley_ref_repair,core_area_um2,57996.2
hanley_ref_repair,die_area_um2,60138.7
hanley_ref_repair,excepted_endpoints,16
hanley_ref_repair,exceptions,6
hanley_ref_repair,hold_slack_ns,0.009072
hanley_ref_repair,max_delays_ns,0.941
hanley_ref_repair,period_ns,0.941
hanley_ref_repair,power_mw,66.2733
hanley_ref_repair,setup_slack_ns,0.003958
hanley_ref_repair,synth_cells,55656
hanley_ref_repair,timed_endpoints,64920
hanley_ref_repair,transform_cycles_at_two_butterflies,12493
hanley_ref_repair,trigger_latency_spread_cycles,0
hanley_ref_repair,wire_length_um,1.02999e+06
