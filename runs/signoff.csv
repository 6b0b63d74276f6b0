name,figure,value
sfb_partition,bench_latency_cycles,10
sfb_partition,bench_quads_per_cycle,1
sfb_partition,bench_stall_latency_cycles,3017
sfb_partition,cell_area_um2,9273.08
sfb_partition,core_area_um2,19106.1
sfb_partition,die_area_um2,19424.2
sfb_partition,die_aspect_ratio,2
sfb_partition,excepted_endpoints,2
sfb_partition,exceptions,4
sfb_partition,hold_slack_ns,0.004676
sfb_partition,max_delays_ns,0.943
sfb_partition,period_ns,0.943
sfb_partition,power_mw,100.063
sfb_partition,setup_slack_ns,0.002736
sfb_partition,synth_cells,52946
sfb_partition,timed_endpoints,53323
sfb_partition,wire_length_um,485046
sfb_partition_revb,bench_latency_cycles,10
sfb_partition_revb,bench_quads_per_cycle,1
sfb_partition_revb,bench_stall_latency_cycles,3266
sfb_partition_revb,cell_area_um2,7914.16
sfb_partition_revb,core_area_um2,17153.1
sfb_partition_revb,die_area_um2,17454.6
sfb_partition_revb,die_aspect_ratio,2
sfb_partition_revb,excepted_endpoints,2
sfb_partition_revb,exceptions,4
sfb_partition_revb,hold_slack_ns,0.002823
sfb_partition_revb,max_delays_ns,0.943
sfb_partition_revb,period_ns,0.943
sfb_partition_revb,power_mw,99.7123
sfb_partition_revb,setup_slack_ns,0.005593
sfb_partition_revb,synth_cells,48024
sfb_partition_revb,timed_endpoints,44520
sfb_partition_revb,wire_length_um,352958
sfb_top,bench_latency_cycles,9
sfb_top,bench_quads_per_cycle,1
sfb_top,bench_stall_latency_cycles,9
sfb_top,cell_area_um2,6482.18
sfb_top,core_area_um2,174852
sfb_top,die_area_um2,176048
sfb_top,excepted_endpoints,3318
sfb_top,exceptions,18
sfb_top,hold_slack_ns,0.004709
sfb_top,max_delays_ns,0.943
sfb_top,multicycles,3
sfb_top,period_ns,0.943
sfb_top,power_mw,807.638
sfb_top,setup_slack_ns,0.006213
sfb_top,synth_cells,25655
sfb_top,timed_endpoints,35080
sfb_top,wire_length_um,778684
sfb_top_revb,bench_latency_cycles,9
sfb_top_revb,bench_quads_per_cycle,1
sfb_top_revb,bench_stall_latency_cycles,9
sfb_top_revb,cell_area_um2,6482.18
sfb_top_revb,core_area_um2,174852
sfb_top_revb,die_area_um2,176048
sfb_top_revb,excepted_endpoints,3318
sfb_top_revb,exceptions,18
sfb_top_revb,hold_slack_ns,0.00471
sfb_top_revb,max_delays_ns,0.943
sfb_top_revb,multicycles,3
sfb_top_revb,period_ns,0.943
sfb_top_revb,power_mw,807.903
sfb_top_revb,setup_slack_ns,0.006213
sfb_top_revb,synth_cells,25655
sfb_top_revb,timed_endpoints,35080
sfb_top_revb,wire_length_um,778684
