name,figure,value
wigeon_demod,bench_cycles,137350
wigeon_demod,bench_decode_margin_cycles,5724
wigeon_demod,bench_decode_mbps,14
wigeon_demod,bench_flywheel_checks,38
wigeon_demod,bench_power_from_ns,0
wigeon_demod,bench_power_to_ns,1.16405e+06
wigeon_demod,bench_sample_loss_seen_cycles,62.1
wigeon_demod,bench_unconfirmed_packets,0
wigeon_demod,bench_uw_frames_lost,0
wigeon_demod,bench_weak_bit_errors,0
wigeon_demod,cell_area_um2,727636
wigeon_demod,core_area_um2,2.2626e+06
wigeon_demod,die_area_um2,2.44853e+06
wigeon_demod,excepted_endpoints,2040
wigeon_demod,exceptions,22
wigeon_demod,hold_slack_ns,0.06687
wigeon_demod,max_delays_ns,222.01
wigeon_demod,period_ns,8.4918
wigeon_demod,power_mw,19.418
wigeon_demod,setup_slack_ns,0.254563
wigeon_demod,synth_cells,35730
wigeon_demod,timed_endpoints,27939
wigeon_demod,wire_length_um,1.92688e+06
wigeon_demod_compact,bench_cycles,137350
wigeon_demod_compact,bench_decode_margin_cycles,5724
wigeon_demod_compact,bench_decode_mbps,14
wigeon_demod_compact,bench_flywheel_checks,38
wigeon_demod_compact,bench_power_from_ns,0
wigeon_demod_compact,bench_power_to_ns,1.16405e+06
wigeon_demod_compact,bench_sample_loss_seen_cycles,62.1
wigeon_demod_compact,bench_unconfirmed_packets,0
wigeon_demod_compact,bench_uw_frames_lost,0
wigeon_demod_compact,bench_weak_bit_errors,0
wigeon_demod_compact,cell_area_um2,703379
wigeon_demod_compact,core_area_um2,2.05299e+06
wigeon_demod_compact,die_area_um2,2.23022e+06
wigeon_demod_compact,excepted_endpoints,2040
wigeon_demod_compact,exceptions,22
wigeon_demod_compact,hold_slack_ns,0.03664
wigeon_demod_compact,max_delays_ns,222.01
wigeon_demod_compact,period_ns,8.4918
wigeon_demod_compact,power_mw,19.0956
wigeon_demod_compact,setup_slack_ns,0.215334
wigeon_demod_compact,synth_cells,34580
wigeon_demod_compact,timed_endpoints,26696
wigeon_demod_compact,wire_length_um,1.69317e+06
wigeon_demod_portrait,bench_cycles,137350
wigeon_demod_portrait,bench_decode_margin_cycles,5724
wigeon_demod_portrait,bench_decode_mbps,14
wigeon_demod_portrait,bench_flywheel_checks,38
wigeon_demod_portrait,bench_power_from_ns,0
wigeon_demod_portrait,bench_power_to_ns,1.16405e+06
wigeon_demod_portrait,bench_sample_loss_seen_cycles,62.1
wigeon_demod_portrait,bench_unconfirmed_packets,0
wigeon_demod_portrait,bench_uw_frames_lost,0
wigeon_demod_portrait,bench_weak_bit_errors,0
wigeon_demod_portrait,cell_area_um2,729309
wigeon_demod_portrait,core_area_um2,2.26205e+06
wigeon_demod_portrait,die_area_um2,2.44846e+06
wigeon_demod_portrait,excepted_endpoints,2040
wigeon_demod_portrait,exceptions,22
wigeon_demod_portrait,hold_slack_ns,0.03033
wigeon_demod_portrait,max_delays_ns,222.01
wigeon_demod_portrait,period_ns,8.4918
wigeon_demod_portrait,power_mw,19.7271
wigeon_demod_portrait,setup_slack_ns,0.241799
wigeon_demod_portrait,synth_cells,35730
wigeon_demod_portrait,timed_endpoints,27939
wigeon_demod_portrait,wire_length_um,2.06656e+06
