name,figure,value
sca_chip,bench_power_from_ns,250262
sca_chip,bench_power_to_ns,280452
sca_chip,bench_sweep_cycles,264
sca_chip,cell_area_um2,309299
sca_chip,core_area_um2,6.77456e+06
sca_chip,die_area_um2,1.09296e+07
sca_chip,excepted_endpoints,3592
sca_chip,exceptions,20
sca_chip,hold_slack_ns,0.094177
sca_chip,max_delays_ns,27.142
sca_chip,period_ns,7.142
sca_chip,power_mw,206.063
sca_chip,setup_slack_ns,0.610434
sca_chip,synth_cells,8815
sca_chip,timed_endpoints,27435
sca_chip,wire_length_um,2.68978e+06
sca_chip_160,bench_power_from_ns,249792
sca_chip_160,bench_power_to_ns,276212
sca_chip_160,bench_sweep_cycles,264
sca_chip_160,cell_area_um2,293837
sca_chip_160,core_area_um2,6.77456e+06
sca_chip_160,die_area_um2,1.09296e+07
sca_chip_160,excepted_endpoints,3580
sca_chip_160,exceptions,20
sca_chip_160,hold_slack_ns,0.099587
sca_chip_160,max_delays_ns,26.25
sca_chip_160,period_ns,6.25
sca_chip_160,power_mw,230.8
sca_chip_160,setup_slack_ns,0.084007
sca_chip_160,synth_cells,8855
sca_chip_160,timed_endpoints,27429
sca_chip_160,wire_length_um,2.5443e+06
sca_tile,bench_power_from_ns,250262
sca_tile,bench_power_to_ns,280452
sca_tile,bench_sweep_cycles,264
sca_tile,cell_area_um2,258374
sca_tile,core_area_um2,474647
sca_tile,die_area_um2,486985
sca_tile,excepted_endpoints,0
sca_tile,exceptions,2
sca_tile,hold_slack_ns,0.110867
sca_tile,period_ns,7.142
sca_tile,power_mw,13.255
sca_tile,setup_slack_ns,0.842056
sca_tile,synth_cells,14786
sca_tile,timed_endpoints,9410
sca_tile,wire_length_um,1.19123e+06
sca_tile_160,bench_power_from_ns,249792
sca_tile_160,bench_power_to_ns,276212
sca_tile_160,bench_sweep_cycles,264
sca_tile_160,cell_area_um2,259283
sca_tile_160,core_area_um2,474647
sca_tile_160,die_area_um2,486985
sca_tile_160,excepted_endpoints,0
sca_tile_160,exceptions,2
sca_tile_160,hold_slack_ns,0.113894
sca_tile_160,period_ns,6.25
sca_tile_160,power_mw,15.1425
sca_tile_160,setup_slack_ns,0.643587
sca_tile_160,synth_cells,14619
sca_tile_160,timed_endpoints,9410
sca_tile_160,wire_length_um,1.21694e+06
