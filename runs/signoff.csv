name,figure,value
qle_bank,cell_area_um2,1295.04
qle_bank,core_area_um2,7556.01
qle_bank,die_area_um2,7951.11
qle_bank,excepted_endpoints,0
qle_bank,exceptions,2
qle_bank,hold_slack_ns,0.005117
qle_bank,period_ns,1.25
qle_bank,power_mw,16.374
qle_bank,setup_slack_ns,0.023419
qle_bank,synth_cells,7041
qle_bank,timed_endpoints,7634
qle_bank,wire_length_um,64584.5
qle_stats,bench_cycles,5417
qle_stats,cell_area_um2,970.634
qle_stats,core_area_um2,5213.63
qle_stats,die_area_um2,5535.12
qle_stats,excepted_endpoints,0
qle_stats,exceptions,2
qle_stats,hold_slack_ns,0.005439
qle_stats,period_ns,1.25
qle_stats,power_mw,37.9122
qle_stats,setup_slack_ns,0.067686
qle_stats,synth_cells,6003
qle_stats,timed_endpoints,6240
qle_stats,wire_length_um,48539.4
qle_top,bench_events_per_cycle,1.001
qle_top,bench_passthrough_cycles,5
qle_top,bench_record_latency_cycles,13
qle_top,cell_area_um2,16648.5
qle_top,core_area_um2,89741.4
qle_top,die_area_um2,91289.9
qle_top,excepted_endpoints,332
qle_top,exceptions,14
qle_top,hold_slack_ns,0.001818
qle_top,max_delays_ns,1.25
qle_top,period_ns,1.25
qle_top,power_mw,133.171
qle_top,setup_slack_ns,-0.116669
qle_top,synth_cells,81528
qle_top,timed_endpoints,77852
qle_top,wire_length_um,1.46698e+06
