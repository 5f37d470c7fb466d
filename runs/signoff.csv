name,figure,value
condition,bench_accept_to_verdict_cycles,9
condition,bench_bytes_per_cycle,15.717
condition,bench_header_to_lookup_cycles,9
condition,bench_lanes,16
condition,cell_area_um2,4103.99
condition,core_area_um2,18341.4
condition,die_area_um2,18937.7
condition,excepted_endpoints,0
condition,exceptions,2
condition,hold_slack_ns,0.003798
condition,period_ns,1
condition,power_mw,32.9962
condition,setup_slack_ns,0.006563
condition,synth_cells,21532
condition,timed_endpoints,21452
condition,wire_length_um,243679
tile,bench_accept_to_verdict_cycles,9
tile,bench_bytes_per_cycle,15.717
tile,bench_header_to_lookup_cycles,9
tile,bench_lanes,16
tile,cell_area_um2,4352.12
tile,core_area_um2,27378.7
tile,die_area_um2,28116.8
tile,excepted_endpoints,0
tile,exceptions,2
tile,hold_slack_ns,0.00193
tile,period_ns,1
tile,power_mw,47.5996
tile,setup_slack_ns,0.008304
tile,synth_cells,27513
tile,timed_endpoints,22344
tile,wire_length_um,281466
top,bench_accept_to_verdict_cycles,9
top,bench_bytes_per_cycle,15.717
top,bench_header_to_lookup_cycles,9
top,bench_lanes,16
top,cell_area_um2,4419.2
top,core_area_um2,121537
top,die_area_um2,149881
top,excepted_endpoints,376
top,exceptions,14
top,hold_slack_ns,5.3e-05
top,lane_efficiency,0.982313
top,max_delays_ns,1
top,period_ns,1
top,power_mw,234.001
top,setup_slack_ns,0.01091
top,synth_cells,19592
top,timed_endpoints,23198
top,wire_length_um,412060
