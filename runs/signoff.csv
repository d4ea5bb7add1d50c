name,figure,value
emmet_fcc,bench_hit_latency_cycles,6
emmet_fcc,bench_lookup_mps,550.055
emmet_fcc,bench_miss_mps,57.6
emmet_fcc,bench_mixed_mps,298
emmet_fcc,bench_reads_outstanding_max,48
emmet_fcc,bench_reset_to_ready_cycles,6
emmet_fcc,bench_walk_drain_cycles,10
emmet_fcc,cell_area_um2,7414.57
emmet_fcc,core_area_um2,38635.8
emmet_fcc,die_area_um2,39489.6
emmet_fcc,excepted_endpoints,420
emmet_fcc,exceptions,14
emmet_fcc,hold_slack_ns,0.008634
emmet_fcc,max_delays_ns,0.909
emmet_fcc,period_ns,0.909
emmet_fcc,power_mw,119.648
emmet_fcc,setup_slack_ns,0.012852
emmet_fcc,synth_cells,41822
emmet_fcc,timed_endpoints,36422
emmet_fcc,wire_length_um,649158
