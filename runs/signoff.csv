name,figure,value
nampula_dru,bench_cycles_per_kpixel,2999.4
nampula_dru,cell_area_um2,597339
nampula_dru,core_area_um2,1.85376e+06
nampula_dru,die_area_um2,1.91667e+06
nampula_dru,die_aspect_ratio,1.50045
nampula_dru,excepted_endpoints,10564
nampula_dru,exceptions,7
nampula_dru,hold_slack_ns,0.038305
nampula_dru,max_delays_ns,7.52
nampula_dru,period_ns,7.52
nampula_dru,power_mw,36.3044
nampula_dru,setup_slack_ns,0.208981
nampula_dru,synth_cells,22478
nampula_dru,timed_endpoints,37451
nampula_dru,wire_length_um,1.72283e+06
nampula_dru_depth_eco,bench_cycles_per_kpixel,2999.4
nampula_dru_depth_eco,cell_area_um2,597339
nampula_dru_depth_eco,core_area_um2,1.85376e+06
nampula_dru_depth_eco,die_area_um2,1.91667e+06
nampula_dru_depth_eco,die_aspect_ratio,1.50045
nampula_dru_depth_eco,excepted_endpoints,10564
nampula_dru_depth_eco,exceptions,7
nampula_dru_depth_eco,hold_slack_ns,0.04068
nampula_dru_depth_eco,max_delays_ns,7.52
nampula_dru_depth_eco,period_ns,7.52
nampula_dru_depth_eco,power_mw,36.3147
nampula_dru_depth_eco,setup_slack_ns,0.207908
nampula_dru_depth_eco,synth_cells,22447
nampula_dru_depth_eco,timed_endpoints,37451
nampula_dru_depth_eco,wire_length_um,1.7298e+06
nampula_dru_150,bench_cycles_per_kpixel,2999.4
nampula_dru_150,cell_area_um2,596992
nampula_dru_150,core_area_um2,1.85376e+06
nampula_dru_150,die_area_um2,1.91667e+06
nampula_dru_150,die_aspect_ratio,1.50045
nampula_dru_150,excepted_endpoints,10566
nampula_dru_150,exceptions,7
nampula_dru_150,hold_slack_ns,0.050339
nampula_dru_150,max_delays_ns,6.667
nampula_dru_150,period_ns,6.667
nampula_dru_150,power_mw,40.0105
nampula_dru_150,setup_slack_ns,0.056254
nampula_dru_150,synth_cells,22712
nampula_dru_150,timed_endpoints,37452
nampula_dru_150,wire_length_um,1.66095e+06
