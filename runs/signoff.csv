name,figure,value
rinca_ufd,bench_ft_cycles,2
rinca_ufd,bench_hop_cycles,5
rinca_ufd,bench_pheno_slide_cycles,5317
rinca_ufd,bench_slide_cycles,23813
rinca_ufd,bench_slide_cycles_engines1,10084
rinca_ufd,bench_slide_cycles_engines2,7564
rinca_ufd,bench_slide_cycles_engines4,6204
rinca_ufd,cell_area_um2,16326
rinca_ufd,core_area_um2,59673
rinca_ufd,die_area_um2,61930
rinca_ufd,excepted_endpoints,352
rinca_ufd,exceptions,14
rinca_ufd,hold_slack_ns,-0.032915
rinca_ufd,max_delays_ns,1.111
rinca_ufd,period_ns,1.111
rinca_ufd,power_mw,114.022
rinca_ufd,setup_slack_ns,-1.83012
rinca_ufd,synth_cells,104096
rinca_ufd,timed_endpoints,65236
rinca_ufd,wire_length_um,1.07531e+06
