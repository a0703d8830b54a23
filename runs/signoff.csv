name,figure,value
rfi_canceller,bench_idle_end_ns,57508.7
rfi_canceller,bench_idle_start_ns,36634.7
rfi_canceller,bench_latency_cycles,30
rfi_canceller,bench_load_end_ns,36523.2
rfi_canceller,bench_load_start_ns,19074.2
rfi_canceller,bench_symbol_cycles,24576
rfi_canceller,cell_area_um2,15949.2
rfi_canceller,core_area_um2,76098.5
rfi_canceller,die_area_um2,120099
rfi_canceller,excepted_endpoints,1542
rfi_canceller,exceptions,15
rfi_canceller,hold_slack_ns,0.009301
rfi_canceller,max_delays_ns,0.709
rfi_canceller,period_ns,0.709
rfi_canceller,power_mw,180.745
rfi_canceller,setup_slack_ns,0.026559
rfi_canceller,synth_cells,98179
rfi_canceller,timed_endpoints,72919
rfi_canceller,wire_length_um,1.02243e+06
