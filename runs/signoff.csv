name,figure,value
litija_plm,bench_cycles,9601
litija_plm,bench_random_write_lines_per_cycle,0.24
litija_plm,bench_write_lines_per_cycle,0.478
litija_plm,cell_area_um2,18225.8
litija_plm,core_area_um2,376587
litija_plm,die_area_um2,376587
litija_plm,hold_slack_ns,-0.141191
litija_plm,period_ns,0.7407
litija_plm,power_mw,214.245
litija_plm,setup_slack_ns,-0.208652
litija_plm,synth_cells,84558
litija_plm,wire_length_um,2.37285e+06
plm_channel,bench_cycles,9601
plm_channel,bench_random_write_lines_per_cycle,0.24
plm_channel,bench_write_lines_per_cycle,0.478
plm_channel,cell_area_um2,11416.5
plm_channel,core_area_um2,16421.7
plm_channel,die_area_um2,16706.6
plm_channel,excepted_endpoints,2068
plm_channel,exceptions,18
plm_channel,hold_slack_ns,0.001238
plm_channel,max_delays_ns,1.9907
plm_channel,period_ns,0.7407
plm_channel,power_mw,8.3518
plm_channel,setup_slack_ns,0.006305
plm_channel,synth_cells,45313
plm_channel,timed_endpoints,72212
plm_channel,wire_length_um,500239
