name,figure,value
carrier_sync,bench_cycles,25463
carrier_sync,bench_power_from_ns,12472.7
carrier_sync,bench_power_to_ns,162473
carrier_sync,bench_rx_msps,92.16
carrier_sync,bench_rx_stall_cycles,0
carrier_sync,bench_tx_msps,92.16
carrier_sync,cell_area_um2,1.15322e+06
carrier_sync,core_area_um2,4.84803e+06
carrier_sync,die_area_um2,4.8928e+06
carrier_sync,excepted_endpoints,9642
carrier_sync,exceptions,10
carrier_sync,hold_slack_ns,0.100708
carrier_sync,max_delays_ns,7.2
carrier_sync,period_ns,7.2727
carrier_sync,power_mw,37.0491
carrier_sync,setup_slack_ns,0.372138
carrier_sync,synth_cells,48408
carrier_sync,timed_endpoints,74212
carrier_sync,wire_length_um,3.94229e+06
carrier_sync_strobe_width,bench_cycles,25471
carrier_sync_strobe_width,bench_power_from_ns,12471.5
carrier_sync_strobe_width,bench_power_to_ns,162456
carrier_sync_strobe_width,bench_rx_msps,92.1692
carrier_sync_strobe_width,bench_rx_stall_cycles,0
carrier_sync_strobe_width,bench_tx_msps,92.1692
carrier_sync_strobe_width,cell_area_um2,1.14462e+06
carrier_sync_strobe_width,core_area_um2,4.84803e+06
carrier_sync_strobe_width,die_area_um2,4.8928e+06
carrier_sync_strobe_width,excepted_endpoints,9524
carrier_sync_strobe_width,exceptions,10
carrier_sync_strobe_width,hold_slack_ns,0.099929
carrier_sync_strobe_width,max_delays_ns,7.2
carrier_sync_strobe_width,period_ns,7.2727
carrier_sync_strobe_width,power_mw,38.3305
carrier_sync_strobe_width,setup_slack_ns,0.316358
carrier_sync_strobe_width,synth_cells,48008
carrier_sync_strobe_width,timed_endpoints,74414
carrier_sync_strobe_width,wire_length_um,4.07787e+06
carrier_sync_unlock_misses,bench_cycles,25471
carrier_sync_unlock_misses,bench_power_from_ns,12471.5
carrier_sync_unlock_misses,bench_power_to_ns,162456
carrier_sync_unlock_misses,bench_rx_msps,92.1692
carrier_sync_unlock_misses,bench_rx_stall_cycles,0
carrier_sync_unlock_misses,bench_tx_msps,92.1692
carrier_sync_unlock_misses,cell_area_um2,1.15233e+06
carrier_sync_unlock_misses,core_area_um2,4.84803e+06
carrier_sync_unlock_misses,die_area_um2,4.8928e+06
carrier_sync_unlock_misses,excepted_endpoints,9548
carrier_sync_unlock_misses,exceptions,10
carrier_sync_unlock_misses,hold_slack_ns,0.103126
carrier_sync_unlock_misses,max_delays_ns,7.2
carrier_sync_unlock_misses,period_ns,7.2727
carrier_sync_unlock_misses,power_mw,36.956
carrier_sync_unlock_misses,setup_slack_ns,0.171732
carrier_sync_unlock_misses,synth_cells,47957
carrier_sync_unlock_misses,timed_endpoints,74462
carrier_sync_unlock_misses,wire_length_um,3.95917e+06
