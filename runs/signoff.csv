name,figure,value
wtb_chan,bench_ack_to_skipped_flit_cycles_worst,6
wtb_chan,bench_aw_stall_cycles,3
wtb_chan,bench_buffer_writes_held,514
wtb_chan,bench_copied_requests,15
wtb_chan,bench_cycles,4577
wtb_chan,bench_duplicates_dropped,0
wtb_chan,bench_full_rate_delivered_per_kcycle,1000
wtb_chan,bench_full_rate_writes_per_kcycle,1000
wtb_chan,bench_half_rate_delivered_per_kcycle,628
wtb_chan,bench_half_rate_writes_per_kcycle,630
wtb_chan,bench_hit_rate_15_pages_delivered_per_kcycle,1000
wtb_chan,bench_hit_rate_15_pages_writes_per_kcycle,1000
wtb_chan,bench_hit_rate_16_pages_delivered_per_kcycle,1000
wtb_chan,bench_hit_rate_16_pages_writes_per_kcycle,1000
wtb_chan,bench_link_reset_held_ns,2757
wtb_chan,bench_link_reset_hits_answered,16
wtb_chan,bench_link_reset_writes_waiting,28
wtb_chan,bench_nak_to_replay_cycles_worst,6
wtb_chan,bench_naks,211
wtb_chan,bench_rate_switches,20
wtb_chan,bench_replays_measured,208
wtb_chan,bench_ring_flits_after_fab_reset,64
wtb_chan,bench_ring_flits_unacknowledged_worst,63
wtb_chan,bench_rx_drops,25
wtb_chan,bench_rx_ready_low_cycles,5233
wtb_chan,bench_rx_resend_timeouts,3
wtb_chan,bench_saturated_channel_delivered_per_kcycle,315
wtb_chan,bench_saturated_channel_writes_per_kcycle,315
wtb_chan,bench_writes_delivered,3501
wtb_chan,bench_writes_dropped_by_fab_reset,706
wtb_chan,cell_area_um2,4063.75
wtb_chan,core_area_um2,7249.9
wtb_chan,die_area_um2,7645.9
wtb_chan,excepted_endpoints,552
wtb_chan,exceptions,28
wtb_chan,hold_slack_ns,0.004605
wtb_chan,max_delays_ns,0.943
wtb_chan,period_ns,0.943
wtb_chan,power_mw,38.9154
wtb_chan,setup_slack_ns,0.001274
wtb_chan,synth_cells,15278
wtb_chan,timed_endpoints,39348
wtb_chan,wire_length_um,132854
wtb_top,bench_aw_stall_cycles,3
wtb_top,bench_buffer_writes_held,514
wtb_top,bench_cycles,4577
wtb_top,bench_duplicates_dropped,0
wtb_top,bench_full_rate_delivered_per_kcycle,999
wtb_top,bench_full_rate_writes_per_kcycle,1000
wtb_top,bench_half_rate_delivered_per_kcycle,629
wtb_top,bench_half_rate_writes_per_kcycle,629
wtb_top,bench_nak_to_replay_cycles_worst,6
wtb_top,bench_naks,229
wtb_top,bench_rate_switches,20
wtb_top,bench_replays_measured,229
wtb_top,bench_ring_flits_after_fab_reset,64
wtb_top,bench_ring_flits_unacknowledged_worst,64
wtb_top,bench_rx_drops,17
wtb_top,bench_rx_ready_low_cycles,5229
wtb_top,bench_rx_resend_timeouts,3
wtb_top,bench_saturated_channel_delivered_per_kcycle,315
wtb_top,bench_saturated_channel_writes_per_kcycle,315
wtb_top,bench_writes_delivered,3501
wtb_top,bench_writes_dropped_by_fab_reset,599
wtb_top,cell_area_um2,17738.6
wtb_top,core_area_um2,122808
wtb_top,die_area_um2,124460
wtb_top,excepted_endpoints,592
wtb_top,exceptions,36
wtb_top,hold_slack_ns,-0.138538
wtb_top,max_delays_ns,0.943
wtb_top,period_ns,0.943
wtb_top,power_mw,262.935
wtb_top,setup_slack_ns,-0.502254
wtb_top,synth_cells,66354
wtb_top,timed_endpoints,156779
wtb_top,wire_length_um,1.54324e+06
