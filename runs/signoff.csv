name,figure,value
mhfe_host,bench_cycles,4952
mhfe_host,bench_rx_line_gbps,199.96
mhfe_host,bench_tx_line_gbps,199.96
mhfe_host,cell_area_um2,4862.17
mhfe_host,core_area_um2,15325
mhfe_host,die_area_um2,15864.5
mhfe_host,excepted_endpoints,639
mhfe_host,exceptions,18
mhfe_host,hold_slack_ns,0.007994
mhfe_host,max_delays_ns,0.95
mhfe_host,period_ns,0.8889
mhfe_host,power_mw,75.1593
mhfe_host,setup_slack_ns,0.040587
mhfe_host,synth_cells,24251
mhfe_host,timed_endpoints,33734
mhfe_host,wire_length_um,222679
mhfe_host_eco,bench_cycles,4952
mhfe_host_eco,bench_rx_line_gbps,199.96
mhfe_host_eco,bench_tx_line_gbps,199.96
mhfe_host_eco,cell_area_um2,4862.34
mhfe_host_eco,core_area_um2,15325
mhfe_host_eco,die_area_um2,15864.5
mhfe_host_eco,excepted_endpoints,639
mhfe_host_eco,exceptions,18
mhfe_host_eco,hold_slack_ns,0.007994
mhfe_host_eco,max_delays_ns,0.95
mhfe_host_eco,period_ns,0.8889
mhfe_host_eco,power_mw,75.1594
mhfe_host_eco,setup_slack_ns,0.040587
mhfe_host_eco,synth_cells,24402
mhfe_host_eco,timed_endpoints,33734
mhfe_host_eco,wire_length_um,222771
mhfe_host_eco_reset,bench_cycles,4952
mhfe_host_eco_reset,bench_rx_line_gbps,199.96
mhfe_host_eco_reset,bench_tx_line_gbps,199.96
mhfe_host_eco_reset,cell_area_um2,4863.04
mhfe_host_eco_reset,core_area_um2,15325
mhfe_host_eco_reset,die_area_um2,15864.5
mhfe_host_eco_reset,excepted_endpoints,639
mhfe_host_eco_reset,exceptions,18
mhfe_host_eco_reset,hold_slack_ns,0.007994
mhfe_host_eco_reset,max_delays_ns,0.95
mhfe_host_eco_reset,period_ns,0.8889
mhfe_host_eco_reset,power_mw,75.1608
mhfe_host_eco_reset,setup_slack_ns,0.040587
mhfe_host_eco_reset,synth_cells,24231
mhfe_host_eco_reset,timed_endpoints,33736
mhfe_host_eco_reset,wire_length_um,222804
mhfe_top,bench_cycles,4952
mhfe_top,bench_rx_line_gbps,199.96
mhfe_top,bench_tx_line_gbps,199.96
mhfe_top,cell_area_um2,10433.2
mhfe_top,core_area_um2,168458
mhfe_top,die_area_um2,170427
mhfe_top,excepted_endpoints,483
mhfe_top,exceptions,18
mhfe_top,hold_slack_ns,-0.140028
mhfe_top,max_delays_ns,0.95
mhfe_top,period_ns,0.8889
mhfe_top,power_mw,395.163
mhfe_top,setup_slack_ns,0.032178
mhfe_top,synth_cells,42294
mhfe_top,timed_endpoints,73326
mhfe_top,wire_length_um,1.41874e+06
mhfe_top_eco,bench_cycles,4952
mhfe_top_eco,bench_rx_line_gbps,199.96
mhfe_top_eco,bench_tx_line_gbps,199.96
mhfe_top_eco,cell_area_um2,10433.2
mhfe_top_eco,core_area_um2,168458
mhfe_top_eco,die_area_um2,170427
mhfe_top_eco,excepted_endpoints,483
mhfe_top_eco,exceptions,18
mhfe_top_eco,hold_slack_ns,-0.140033
mhfe_top_eco,max_delays_ns,0.95
mhfe_top_eco,period_ns,0.8889
mhfe_top_eco,power_mw,395.169
mhfe_top_eco,setup_slack_ns,0.032178
mhfe_top_eco,synth_cells,42294
mhfe_top_eco,timed_endpoints,73326
mhfe_top_eco,wire_length_um,1.41874e+06
