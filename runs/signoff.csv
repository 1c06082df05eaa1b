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
