name,figure,value
lme_slice,bench_full_load_end_ns,19369.4
lme_slice,bench_full_load_start_ns,4369.4
lme_slice,bench_idle_end_ns,28494.4
lme_slice,bench_idle_start_ns,25994.4
lme_slice,bench_lookup_interval_cycles,2
lme_slice,bench_lookup_latency_cycles,4
lme_slice,bench_mbist_cycles,2820
lme_slice,bench_migrations_in_flight,6.387
lme_slice,bench_move_interval_cycles,9.983
lme_slice,cell_area_um2,14486.8
lme_slice,core_area_um2,79195.8
lme_slice,die_area_um2,81129.7
lme_slice,excepted_endpoints,340
lme_slice,exceptions,12
lme_slice,hold_slack_ns,-0.035374
lme_slice,max_delays_ns,1.25
lme_slice,move_interval_at_16_migrations,3.98509
lme_slice,period_ns,1.25
lme_slice,power_mw,99.0544
lme_slice,setup_slack_ns,-0.097375
lme_slice,synth_cells,87332
lme_slice,timed_endpoints,94047
lme_slice,wire_length_um,1.5979e+06
