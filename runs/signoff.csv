name,figure,value
wigeon_demod,bench_cycles,137350
wigeon_demod,bench_decode_margin_cycles,5724
wigeon_demod,bench_decode_mbps,14
wigeon_demod,bench_sample_loss_seen_cycles,62.1
wigeon_demod,cell_area_um2,730762
wigeon_demod,core_area_um2,2.2626e+06
wigeon_demod,die_area_um2,2.44853e+06
wigeon_demod,excepted_endpoints,1946
wigeon_demod,exceptions,20
wigeon_demod,hold_slack_ns,0.052906
wigeon_demod,max_delays_ns,174.973
wigeon_demod,period_ns,8.4918
wigeon_demod,power_mw,27.7404
wigeon_demod,setup_slack_ns,1.68836
wigeon_demod,synth_cells,37745
wigeon_demod,timed_endpoints,26938
wigeon_demod,wire_length_um,1.88759e+06
