name,figure,value
sb_bank,bench_cycles,8083
sb_bank,bench_drain_sectors_per_cycle,1
sb_bank,bench_fence_latency_max,5
sb_bank,bench_probe_latency_max,8
sb_bank,bench_probe_latency_spread,0
sb_bank,bench_sustained_gbps,64
sb_bank,cell_area_um2,4238.83
sb_bank,core_area_um2,10133.6
sb_bank,die_area_um2,10604.7
sb_bank,excepted_endpoints,428
sb_bank,exceptions,20
sb_bank,hold_slack_ns,0.012371
sb_bank,max_delays_ns,1
sb_bank,period_ns,1
sb_bank,power_mw,50.9538
sb_bank,setup_slack_ns,0.00052
sb_bank,synth_cells,24080
sb_bank,timed_endpoints,20849
sb_bank,wire_length_um,252270
sb_bank-eco,bench_cycles,8083
sb_bank-eco,bench_drain_sectors_per_cycle,1
sb_bank-eco,bench_fence_latency_max,5
sb_bank-eco,bench_probe_latency_max,8
sb_bank-eco,bench_probe_latency_spread,0
sb_bank-eco,bench_sustained_gbps,64
sb_bank-eco,cell_area_um2,4238.6
sb_bank-eco,core_area_um2,10133.6
sb_bank-eco,die_area_um2,10604.7
sb_bank-eco,excepted_endpoints,420
sb_bank-eco,exceptions,20
sb_bank-eco,hold_slack_ns,0.012497
sb_bank-eco,max_delays_ns,1
sb_bank-eco,period_ns,1
sb_bank-eco,power_mw,50.9523
sb_bank-eco,setup_slack_ns,0.00052
sb_bank-eco,synth_cells,23842
sb_bank-eco,timed_endpoints,20839
sb_bank-eco,wire_length_um,252273
sortie_sb,bench_cycles,8083
sortie_sb,bench_drain_sectors_per_cycle,1
sortie_sb,bench_fence_latency_max,5
sortie_sb,bench_probe_latency_max,8
sortie_sb,bench_probe_latency_spread,0
sortie_sb,bench_sustained_gbps,64
sortie_sb,cell_area_um2,6632.81
sortie_sb,core_area_um2,120156
sortie_sb,die_area_um2,120572
sortie_sb,excepted_endpoints,114
sortie_sb,exceptions,15
sortie_sb,hold_slack_ns,0.005009
sortie_sb,max_delays_ns,5
sortie_sb,period_ns,1
sortie_sb,power_mw,216.32
sortie_sb,setup_slack_ns,0.018874
sortie_sb,synth_cells,20232
sortie_sb,timed_endpoints,52008
sortie_sb,wire_length_um,1.2271e+06
sortie_sb-eco,bench_cycles,8083
sortie_sb-eco,bench_drain_sectors_per_cycle,1
sortie_sb-eco,bench_fence_latency_max,5
sortie_sb-eco,bench_probe_latency_max,8
sortie_sb-eco,bench_probe_latency_spread,0
sortie_sb-eco,bench_sustained_gbps,64
sortie_sb-eco,cell_area_um2,6632.81
sortie_sb-eco,core_area_um2,120156
sortie_sb-eco,die_area_um2,120572
sortie_sb-eco,excepted_endpoints,114
sortie_sb-eco,exceptions,15
sortie_sb-eco,hold_slack_ns,0.005009
sortie_sb-eco,max_delays_ns,5
sortie_sb-eco,period_ns,1
sortie_sb-eco,power_mw,216.32
sortie_sb-eco,setup_slack_ns,0.018874
sortie_sb-eco,synth_cells,20276
sortie_sb-eco,timed_endpoints,52008
sortie_sb-eco,wire_length_um,1.2271e+06
