name,figure,value
mhfe_host,bench_cycles,4952
mhfe_host,bench_rx_line_gbps,199.96
mhfe_host,bench_tx_line_gbps,199.96
mhfe_host,cell_area_um2,4806.84
mhfe_host,core_area_um2,15325
mhfe_host,die_area_um2,15864.5
mhfe_host,excepted_endpoints,639
mhfe_host,exceptions,18
mhfe_host,hold_slack_ns,0.009084
mhfe_host,max_delays_ns,0.95
mhfe_host,period_ns,0.8889
mhfe_host,power_mw,75.2365
mhfe_host,setup_slack_ns,0.032408
mhfe_host,synth_cells,24251
mhfe_host,timed_endpoints,33734
mhfe_host,wire_length_um,229352
