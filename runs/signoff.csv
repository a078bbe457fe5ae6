name,figure,value
smem,bench_accesses_per_cycle,4
smem,bench_cycles,3046
smem,bench_march_cycles,20488
smem,bench_read_latency_cycles,8
smem,bench_read_latency_spread_cycles,0
smem,cell_area_um2,296937
smem,core_area_um2,8.39936e+06
smem,die_area_um2,8.50451e+06
smem,excepted_endpoints,1608
smem,exceptions,12
smem,hold_slack_ns,0.07603
smem,max_delays_ns,103.333
smem,period_ns,13.333
smem,power_mw,169.77
smem,setup_slack_ns,0.184613
smem,synth_cells,18628
smem,timed_endpoints,26736
smem,wire_length_um,3.4729e+06
smem_bank,bench_accesses_per_cycle,4
smem_bank,bench_cycles,3046
smem_bank,bench_march_cycles,20488
smem_bank,bench_read_latency_cycles,8
smem_bank,bench_read_latency_spread_cycles,0
smem_bank,cell_area_um2,270760
smem_bank,core_area_um2,1.38441e+06
smem_bank,die_area_um2,1.41053e+06
smem_bank,excepted_endpoints,0
smem_bank,exceptions,2
smem_bank,hold_slack_ns,0.069524
smem_bank,period_ns,13.333
smem_bank,power_mw,31.2872
smem_bank,setup_slack_ns,1.19815
smem_bank,synth_cells,13588
smem_bank,timed_endpoints,29340
smem_bank,wire_length_um,1.37533e+06
