name,figure,value
rfi_canceller,bench_idle_end_ns,57508.7
rfi_canceller,bench_idle_start_ns,36634.7
rfi_canceller,bench_latency_cycles,30
rfi_canceller,bench_load_end_ns,36523.2
rfi_canceller,bench_load_start_ns,19074.2
rfi_canceller,bench_symbol_cycles,24576
rfi_canceller,cell_area_um2,14764.5
rfi_canceller,cell_power_mw,41.3738
rfi_canceller,core_area_um2,76098.5
rfi_canceller,die_area_um2,120099
rfi_canceller,excepted_endpoints,1670
rfi_canceller,exceptions,15
rfi_canceller,hold_slack_ns,0.00993
rfi_canceller,max_delays_ns,0.709
rfi_canceller,period_ns,0.709
rfi_canceller,power_mw,165.422
rfi_canceller,setup_slack_ns,0.018673
rfi_canceller,synth_cells,82708
rfi_canceller,timed_endpoints,73089
rfi_canceller,wire_length_um,993935
rfi_canceller-eco1,bench_idle_end_ns,57508.7
rfi_canceller-eco1,bench_idle_start_ns,36634.7
rfi_canceller-eco1,bench_latency_cycles,30
rfi_canceller-eco1,bench_load_end_ns,36523.2
rfi_canceller-eco1,bench_load_start_ns,19074.2
rfi_canceller-eco1,bench_symbol_cycles,24576
rfi_canceller-eco1,cell_area_um2,15975.8
rfi_canceller-eco1,cell_power_mw,57.1554
rfi_canceller-eco1,core_area_um2,76098.5
rfi_canceller-eco1,die_area_um2,120099
rfi_canceller-eco1,excepted_endpoints,1542
rfi_canceller-eco1,exceptions,15
rfi_canceller-eco1,hold_slack_ns,0.009512
rfi_canceller-eco1,max_delays_ns,0.709
rfi_canceller-eco1,period_ns,0.709
rfi_canceller-eco1,power_mw,181.199
rfi_canceller-eco1,setup_slack_ns,0.017208
rfi_canceller-eco1,synth_cells,98281
rfi_canceller-eco1,timed_endpoints,72921
rfi_canceller-eco1,wire_length_um,1.02399e+06
rfi_canceller-eco2,bench_idle_end_ns,57508.7
rfi_canceller-eco2,bench_idle_start_ns,36634.7
rfi_canceller-eco2,bench_latency_cycles,30
rfi_canceller-eco2,bench_load_end_ns,36523.2
rfi_canceller-eco2,bench_load_start_ns,19074.2
rfi_canceller-eco2,bench_symbol_cycles,24576
rfi_canceller-eco2,cell_area_um2,15902.3
rfi_canceller-eco2,cell_power_mw,57.0866
rfi_canceller-eco2,core_area_um2,76098.5
rfi_canceller-eco2,die_area_um2,120099
rfi_canceller-eco2,excepted_endpoints,1670
rfi_canceller-eco2,exceptions,15
rfi_canceller-eco2,hold_slack_ns,0.009515
rfi_canceller-eco2,max_delays_ns,0.709
rfi_canceller-eco2,period_ns,0.709
rfi_canceller-eco2,power_mw,181.154
rfi_canceller-eco2,setup_slack_ns,0.01518
rfi_canceller-eco2,synth_cells,98188
rfi_canceller-eco2,timed_endpoints,72925
rfi_canceller-eco2,wire_length_um,1.03003e+06
