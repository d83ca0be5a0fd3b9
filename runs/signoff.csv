name,figure,value
rpl_sublink,bench_ack_loop_ns,249.4
rpl_sublink,bench_replay_read_cycles,4
rpl_sublink,bench_steady_end_ns,5926
rpl_sublink,bench_steady_start_ns,3426
rpl_sublink,bench_words_per_kcycle,829.2
rpl_sublink,cell_area_um2,9725.25
rpl_sublink,core_area_um2,14765.7
rpl_sublink,die_area_um2,15360.1
rpl_sublink,excepted_endpoints,1334
rpl_sublink,exceptions,22
rpl_sublink,hold_slack_ns,-0.07658
rpl_sublink,max_delays_ns,0.7
rpl_sublink,period_ns,1
rpl_sublink,power_mw,19.3507
rpl_sublink,setup_slack_ns,0.007979
rpl_sublink,synth_cells,42390
rpl_sublink,timed_endpoints,84148
rpl_sublink,wire_length_um,419607
