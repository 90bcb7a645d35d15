name,figure,value
macrame_msch,bench_act_latency_cycles,9
macrame_msch,bench_hit_columns_per_kcycle,500
macrame_msch,cell_area_um2,8490.78
macrame_msch,core_area_um2,17859.9
macrame_msch,die_area_um2,18478.1
macrame_msch,excepted_endpoints,20
macrame_msch,exceptions,4
macrame_msch,hold_slack_ns,0.007703
macrame_msch,max_delays_ns,1.25
macrame_msch,period_ns,1.25
macrame_msch,power_mw,31.4954
macrame_msch,setup_slack_ns,0.072268
macrame_msch,synth_cells,50556
macrame_msch,timed_endpoints,39782
macrame_msch,wire_length_um,398671
