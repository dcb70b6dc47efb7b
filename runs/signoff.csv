name,figure,value
icache_bank,bench_cycles,6304
icache_bank,bench_full_rate_fetches_per_cycle,4.226
icache_bank,bench_full_rate_lines_per_cycle,3.196
icache_bank,bench_full_rate_lost_max,10
icache_bank,bench_half_rate_fetches_per_cycle,3.154
icache_bank,bench_half_rate_lines_per_cycle,2.655
icache_bank,bench_half_rate_lost_max,6
icache_bank,bench_hit_latency_bank0,9
icache_bank,bench_hit_latency_bank1,9
icache_bank,bench_hit_latency_bank2,9
icache_bank,bench_hit_latency_bank3,9
icache_bank,bench_line_reads_per_cycle,4
icache_bank,bench_lost_two_cores,8
icache_bank,bench_resend_delay_core2,5
icache_bank,bench_resend_delay_max,65
icache_bank,bench_resend_delay_single,35
icache_bank,bench_resend_rounds_slot_starvation,2
icache_bank,bench_steady_from_ns,852.9
icache_bank,bench_steady_to_ns,2263.2
icache_bank,cell_area_um2,4043.76
icache_bank,core_area_um2,20055.5
icache_bank,die_area_um2,20679
icache_bank,excepted_endpoints,152
icache_bank,exceptions,22
icache_bank,hold_slack_ns,0.001443
icache_bank,max_delays_ns,0.9434
icache_bank,period_ns,0.9434
icache_bank,power_mw,38.3968
icache_bank,setup_slack_ns,0.018076
icache_bank,synth_cells,24416
icache_bank,timed_endpoints,18866
icache_bank,wire_length_um,285505
icache_top,bench_cycles,6304
icache_top,bench_full_rate_fetches_per_cycle,4.226
icache_top,bench_full_rate_lines_per_cycle,3.196
icache_top,bench_full_rate_lost_max,10
icache_top,bench_half_rate_fetches_per_cycle,3.154
icache_top,bench_half_rate_lines_per_cycle,2.655
icache_top,bench_half_rate_lost_max,6
icache_top,bench_hit_latency_bank0,9
icache_top,bench_hit_latency_bank1,9
icache_top,bench_hit_latency_bank2,9
icache_top,bench_hit_latency_bank3,9
icache_top,bench_line_reads_per_cycle,4
icache_top,bench_lost_two_cores,8
icache_top,bench_resend_delay_core2,5
icache_top,bench_resend_delay_max,65
icache_top,bench_resend_delay_single,35
icache_top,bench_resend_rounds_slot_starvation,2
icache_top,bench_steady_from_ns,852.9
icache_top,bench_steady_to_ns,2263.2
icache_top,cell_area_um2,5804.2
icache_top,core_area_um2,105866
icache_top,die_area_um2,107289
icache_top,die_aspect,1.3
icache_top,excepted_endpoints,64
icache_top,exceptions,30
icache_top,hit_latency_bank1_offset,0
icache_top,hit_latency_bank2_offset,0
icache_top,hit_latency_bank3_offset,0
icache_top,hold_slack_ns,0.005398
icache_top,max_delays_ns,0.9434
icache_top,period_ns,0.9434
icache_top,power_mw,248.496
icache_top,setup_slack_ns,0.012947
icache_top,synth_cells,23829
icache_top,timed_endpoints,49670
icache_top,wire_length_um,815109
