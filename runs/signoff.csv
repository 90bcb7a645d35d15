name,figure,value
macrame_msch,bench_act_latency_cycles,9
macrame_msch,bench_hit_columns_per_kcycle,500
macrame_msch,bench_peak_from_ns,1323
macrame_msch,bench_peak_to_ns,20224
macrame_msch,cell_area_um2,8793.37
macrame_msch,core_area_um2,17962.1
macrame_msch,die_area_um2,18582.1
macrame_msch,excepted_endpoints,20
macrame_msch,exceptions,4
macrame_msch,hold_slack_ns,0.010813
macrame_msch,max_delays_ns,1.25
macrame_msch,period_ns,1.25
macrame_msch,power_mw,33.6747
macrame_msch,setup_slack_ns,0.076514
macrame_msch,synth_cells,51896
macrame_msch,timed_endpoints,50042
macrame_msch,wire_length_um,422103
macrame_msch-eco,bench_act_latency_cycles,9
macrame_msch-eco,bench_hit_columns_per_kcycle,500
macrame_msch-eco,bench_peak_from_ns,1323
macrame_msch-eco,bench_peak_to_ns,20224
macrame_msch-eco,cell_area_um2,8597.64
macrame_msch-eco,core_area_um2,17962.1
macrame_msch-eco,die_area_um2,18582.1
macrame_msch-eco,excepted_endpoints,20
macrame_msch-eco,exceptions,4
macrame_msch-eco,hold_slack_ns,0.010087
macrame_msch-eco,max_delays_ns,1.25
macrame_msch-eco,period_ns,1.25
macrame_msch-eco,power_mw,33.2339
macrame_msch-eco,setup_slack_ns,0.038189
macrame_msch-eco,synth_cells,50863
macrame_msch-eco,timed_endpoints,49382
macrame_msch-eco,wire_length_um,408517
macrame_msch_7500,bench_act_latency_cycles,9
macrame_msch_7500,bench_hit_columns_per_kcycle,500
macrame_msch_7500,bench_peak_from_ns,1128
macrame_msch_7500,bench_peak_to_ns,17247
macrame_msch_7500,cell_area_um2,8699.59
macrame_msch_7500,core_area_um2,17962.1
macrame_msch_7500,die_area_um2,18582.1
macrame_msch_7500,excepted_endpoints,20
macrame_msch_7500,exceptions,4
macrame_msch_7500,hold_slack_ns,0.011418
macrame_msch_7500,max_delays_ns,1.0666
macrame_msch_7500,period_ns,1.0666
macrame_msch_7500,power_mw,39.0484
macrame_msch_7500,setup_slack_ns,0.068672
macrame_msch_7500,synth_cells,51988
macrame_msch_7500,timed_endpoints,49382
macrame_msch_7500,wire_length_um,422607
macrame_msch_7500_lp,bench_act_latency_cycles,9
macrame_msch_7500_lp,bench_hit_columns_per_kcycle,500
macrame_msch_7500_lp,bench_peak_from_ns,1128
macrame_msch_7500_lp,bench_peak_to_ns,17247
macrame_msch_7500_lp,cell_area_um2,8848.76
macrame_msch_7500_lp,core_area_um2,17962.1
macrame_msch_7500_lp,die_area_um2,18582.1
macrame_msch_7500_lp,excepted_endpoints,20
macrame_msch_7500_lp,exceptions,4
macrame_msch_7500_lp,hold_slack_ns,0.0092
macrame_msch_7500_lp,logic_clock_power_mw,9.69946
macrame_msch_7500_lp,max_delays_ns,1.0666
macrame_msch_7500_lp,period_ns,1.0666
macrame_msch_7500_lp,power_mw,36.2667
macrame_msch_7500_lp,setup_slack_ns,0.079166
macrame_msch_7500_lp,synth_cells,50938
macrame_msch_7500_lp,timed_endpoints,51014
macrame_msch_7500_lp,wire_length_um,444741
macrame_msch_7500_metal,bench_act_latency_cycles,9
macrame_msch_7500_metal,bench_hit_columns_per_kcycle,500
macrame_msch_7500_metal,bench_peak_from_ns,1128
macrame_msch_7500_metal,bench_peak_to_ns,17247
macrame_msch_7500_metal,cell_area_um2,8728.32
macrame_msch_7500_metal,core_area_um2,17962.1
macrame_msch_7500_metal,die_area_um2,18582.1
macrame_msch_7500_metal,excepted_endpoints,20
macrame_msch_7500_metal,exceptions,4
macrame_msch_7500_metal,hold_slack_ns,0.008988
macrame_msch_7500_metal,max_delays_ns,1.0666
macrame_msch_7500_metal,nets_rerouted_recorded,112
macrame_msch_7500_metal,period_ns,1.0666
macrame_msch_7500_metal,power_mw,38.2833
macrame_msch_7500_metal,setup_slack_ns,0.065401
macrame_msch_7500_metal,synth_cells,51599
macrame_msch_7500_metal,timed_endpoints,49565
macrame_msch_7500_metal,wire_length_um,431845
macrame_msch_7500_spares,bench_act_latency_cycles,9
macrame_msch_7500_spares,bench_hit_columns_per_kcycle,500
macrame_msch_7500_spares,bench_peak_from_ns,1128
macrame_msch_7500_spares,bench_peak_to_ns,17247
macrame_msch_7500_spares,cell_area_um2,8728.32
macrame_msch_7500_spares,core_area_um2,17962.1
macrame_msch_7500_spares,die_area_um2,18582.1
macrame_msch_7500_spares,excepted_endpoints,20
macrame_msch_7500_spares,exceptions,4
macrame_msch_7500_spares,hold_slack_ns,0.008988
macrame_msch_7500_spares,max_delays_ns,1.0666
macrame_msch_7500_spares,period_ns,1.0666
macrame_msch_7500_spares,power_mw,39.1765
macrame_msch_7500_spares,setup_slack_ns,0.065401
macrame_msch_7500_spares,synth_cells,51988
macrame_msch_7500_spares,timed_endpoints,49565
macrame_msch_7500_spares,wire_length_um,431657
