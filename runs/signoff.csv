name,figure,value
rinca_ufd,bench_ft_cycles,2
rinca_ufd,bench_hop_cycles,5
rinca_ufd,bench_pheno_slide_cycles,5310
rinca_ufd,bench_slide_cycles,23718
rinca_ufd,bench_slide_cycles_engines1,10048
rinca_ufd,bench_slide_cycles_engines2,7451
rinca_ufd,bench_slide_cycles_engines4,6200
rinca_ufd,cell_area_um2,16290.2
rinca_ufd,core_area_um2,59999.6
rinca_ufd,die_area_um2,62264.8
rinca_ufd,excepted_endpoints,350
rinca_ufd,exceptions,15
rinca_ufd,hold_slack_ns,0.005186
rinca_ufd,max_delays_ns,1.111
rinca_ufd,period_ns,1.111
rinca_ufd,power_mw,114.599
rinca_ufd,setup_slack_ns,-0.207925
rinca_ufd,synth_cells,104669
rinca_ufd,timed_endpoints,66049
rinca_ufd,wire_length_um,1.06961e+06
