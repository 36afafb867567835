name,figure,value
hse,bench_hits_per_kcycle,3136
hse,bench_peak_hits_per_kcycle,4000
hse,bench_sweep_cycles,1024
hse,cell_area_um2,984581
hse,core_area_um2,4.23277e+06
hse,die_area_um2,4.4176e+06
hse,excepted_endpoints,5404
hse,exceptions,12
hse,hold_slack_ns,0.040576
hse,max_delays_ns,8.7
hse,period_ns,8.7
hse,power_mw,47.3628
hse,setup_slack_ns,0.816946
hse,synth_cells,40989
hse,timed_endpoints,43866
hse,wire_length_um,2.98091e+06
hse_125,bench_hits_per_kcycle,3138
hse_125,bench_peak_hits_per_kcycle,4000
hse_125,bench_sweep_cycles,1024
hse_125,cell_area_um2,987525
hse_125,core_area_um2,4.23277e+06
hse_125,die_area_um2,4.4176e+06
hse_125,excepted_endpoints,5410
hse_125,exceptions,12
hse_125,hold_slack_ns,0.037307
hse_125,max_delays_ns,8
hse_125,period_ns,8
hse_125,power_mw,51.1
hse_125,setup_slack_ns,0.554471
hse_125,synth_cells,41214
hse_125,timed_endpoints,43894
hse_125,wire_length_um,3.06254e+06
hse_eco1,bench_hits_per_kcycle,3136
hse_eco1,bench_peak_hits_per_kcycle,4000
hse_eco1,bench_sweep_cycles,1024
hse_eco1,cell_area_um2,985355
hse_eco1,core_area_um2,4.23277e+06
hse_eco1,die_area_um2,4.4176e+06
hse_eco1,excepted_endpoints,5410
hse_eco1,exceptions,12
hse_eco1,hold_slack_ns,0.039013
hse_eco1,max_delays_ns,8.7
hse_eco1,period_ns,8.7
hse_eco1,power_mw,47.399
hse_eco1,setup_slack_ns,0.816644
hse_eco1,synth_cells,41848
hse_eco1,timed_endpoints,43894
hse_eco1,wire_length_um,2.9858e+06
hse_eco2,bench_hits_per_kcycle,3136
hse_eco2,bench_peak_hits_per_kcycle,4000
hse_eco2,bench_sweep_cycles,1024
hse_eco2,cell_area_um2,982793
hse_eco2,core_area_um2,4.23277e+06
hse_eco2,die_area_um2,4.4176e+06
hse_eco2,excepted_endpoints,5562
hse_eco2,exceptions,12
hse_eco2,hold_slack_ns,0.041972
hse_eco2,max_delays_ns,8.7
hse_eco2,period_ns,8.7
hse_eco2,power_mw,32.3332
hse_eco2,setup_slack_ns,1.02631
hse_eco2,synth_cells,35790
hse_eco2,timed_endpoints,44127
hse_eco2,wire_length_um,2.87095e+06
hse_eco3,bench_hits_per_kcycle,3136
hse_eco3,bench_peak_hits_per_kcycle,4000
hse_eco3,bench_sweep_cycles,1024
hse_eco3,cell_area_um2,982793
hse_eco3,core_area_um2,4.23277e+06
hse_eco3,die_area_um2,4.4176e+06
hse_eco3,excepted_endpoints,5506
hse_eco3,exceptions,16
hse_eco3,hold_slack_ns,0.041972
hse_eco3,max_delays_ns,26.4
hse_eco3,period_ns,8.7
hse_eco3,power_mw,32.3335
hse_eco3,setup_slack_ns,1.02631
hse_eco3,synth_cells,36015
hse_eco3,timed_endpoints,44065
hse_eco3,wire_length_um,2.87148e+06
hse_lp,bench_hits_per_kcycle,3136
hse_lp,bench_peak_hits_per_kcycle,4000
hse_lp,bench_sweep_cycles,1024
hse_lp,cell_area_um2,949245
hse_lp,core_area_um2,4.23277e+06
hse_lp,die_area_um2,4.4176e+06
hse_lp,excepted_endpoints,5522
hse_lp,exceptions,12
hse_lp,hold_slack_ns,0.026125
hse_lp,max_delays_ns,8.7
hse_lp,period_ns,8.7
hse_lp,power_mw,32.2103
hse_lp,setup_slack_ns,0.879596
hse_lp,synth_cells,35877
hse_lp,timed_endpoints,44007
hse_lp,wire_length_um,2.83923e+06
hse_rev2,bench_hits_per_kcycle,3130
hse_rev2,bench_peak_hits_per_kcycle,4000
hse_rev2,bench_sweep_cycles,1024
hse_rev2,cell_area_um2,995654
hse_rev2,core_area_um2,4.23277e+06
hse_rev2,die_area_um2,4.4176e+06
hse_rev2,excepted_endpoints,5358
hse_rev2,exceptions,18
hse_rev2,hold_slack_ns,0.039208
hse_rev2,max_delays_ns,26.4
hse_rev2,period_ns,8.7
hse_rev2,power_mw,32.6407
hse_rev2,setup_slack_ns,0.804809
hse_rev2,synth_cells,36712
hse_rev2,timed_endpoints,44087
hse_rev2,wire_length_um,2.89788e+06
hse_spare,bench_hits_per_kcycle,3136
hse_spare,bench_peak_hits_per_kcycle,4000
hse_spare,bench_sweep_cycles,1024
hse_spare,cell_area_um2,982793
hse_spare,core_area_um2,4.23277e+06
hse_spare,die_area_um2,4.4176e+06
hse_spare,excepted_endpoints,5562
hse_spare,exceptions,12
hse_spare,hold_slack_ns,0.041972
hse_spare,max_delays_ns,8.7
hse_spare,period_ns,8.7
hse_spare,power_mw,32.3318
hse_spare,setup_slack_ns,1.02631
hse_spare,synth_cells,35877
hse_spare,timed_endpoints,44119
hse_spare,wire_length_um,2.86812e+06
