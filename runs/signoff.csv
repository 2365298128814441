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
