name,figure,value
sca_chip,bench_power_from_ns,250312
sca_chip,bench_power_to_ns,280502
sca_chip,bench_sweep_cycles,264
sca_chip,cell_area_um2,335069
sca_chip,core_area_um2,6.77456e+06
sca_chip,die_area_um2,1.09296e+07
sca_chip,excepted_endpoints,3510
sca_chip,exceptions,20
sca_chip,hold_slack_ns,0.136498
sca_chip,max_delays_ns,27.142
sca_chip,period_ns,7.142
sca_chip,power_mw,207.691
sca_chip,setup_slack_ns,0.335522
sca_chip,synth_cells,8836
sca_chip,timed_endpoints,27411
sca_chip,wire_length_um,2.85738e+06
sca_chip_160,bench_power_from_ns,249832
sca_chip_160,bench_power_to_ns,276242
sca_chip_160,bench_sweep_cycles,264
sca_chip_160,cell_area_um2,340784
sca_chip_160,core_area_um2,6.77456e+06
sca_chip_160,die_area_um2,1.09296e+07
sca_chip_160,excepted_endpoints,3514
sca_chip_160,exceptions,20
sca_chip_160,hold_slack_ns,0.146273
sca_chip_160,max_delays_ns,26.25
sca_chip_160,period_ns,6.25
sca_chip_160,power_mw,234.951
sca_chip_160,setup_slack_ns,0.191653
sca_chip_160,synth_cells,8851
sca_chip_160,timed_endpoints,27413
sca_chip_160,wire_length_um,2.85783e+06
sca_chip_metal,bench_power_from_ns,250262
sca_chip_metal,bench_power_to_ns,280452
sca_chip_metal,bench_sweep_cycles,264
sca_chip_metal,cell_area_um2,338554
sca_chip_metal,core_area_um2,6.77456e+06
sca_chip_metal,die_area_um2,1.09296e+07
sca_chip_metal,excepted_endpoints,3592
sca_chip_metal,exceptions,20
sca_chip_metal,hold_slack_ns,0.137816
sca_chip_metal,max_delays_ns,27.142
sca_chip_metal,period_ns,7.142
sca_chip_metal,power_mw,207.328
sca_chip_metal,setup_slack_ns,0.373194
sca_chip_metal,synth_cells,8800
sca_chip_metal,timed_endpoints,27435
sca_chip_metal,wire_length_um,2.90491e+06
sca_chip_metal_160,bench_power_from_ns,249792
sca_chip_metal_160,bench_power_to_ns,276212
sca_chip_metal_160,bench_sweep_cycles,264
sca_chip_metal_160,cell_area_um2,334574
sca_chip_metal_160,core_area_um2,6.77456e+06
sca_chip_metal_160,die_area_um2,1.09296e+07
sca_chip_metal_160,excepted_endpoints,3586
sca_chip_metal_160,exceptions,20
sca_chip_metal_160,hold_slack_ns,0.092354
sca_chip_metal_160,max_delays_ns,26.25
sca_chip_metal_160,period_ns,6.25
sca_chip_metal_160,power_mw,234.313
sca_chip_metal_160,setup_slack_ns,0.166366
sca_chip_metal_160,synth_cells,8877
sca_chip_metal_160,timed_endpoints,27432
sca_chip_metal_160,wire_length_um,3.83975e+06
sca_tile,bench_power_from_ns,250312
sca_tile,bench_power_to_ns,280502
sca_tile,bench_sweep_cycles,264
sca_tile,cell_area_um2,268455
sca_tile,core_area_um2,474647
sca_tile,die_area_um2,486985
sca_tile,excepted_endpoints,0
sca_tile,exceptions,2
sca_tile,hold_slack_ns,0.11487
sca_tile,period_ns,7.142
sca_tile,power_mw,13.5622
sca_tile,setup_slack_ns,0.656751
sca_tile,synth_cells,14786
sca_tile,timed_endpoints,9410
sca_tile,wire_length_um,1.23102e+06
sca_tile_160,bench_power_from_ns,249832
sca_tile_160,bench_power_to_ns,276242
sca_tile_160,bench_sweep_cycles,264
sca_tile_160,cell_area_um2,274878
sca_tile_160,core_area_um2,474647
sca_tile_160,die_area_um2,486985
sca_tile_160,excepted_endpoints,0
sca_tile_160,exceptions,2
sca_tile_160,hold_slack_ns,0.135877
sca_tile_160,period_ns,6.25
sca_tile_160,power_mw,15.9129
sca_tile_160,setup_slack_ns,0.484978
sca_tile_160,synth_cells,14619
sca_tile_160,timed_endpoints,9410
sca_tile_160,wire_length_um,1.26416e+06
sca_tile_metal,bench_power_from_ns,250262
sca_tile_metal,bench_power_to_ns,280452
sca_tile_metal,bench_sweep_cycles,264
sca_tile_metal,cell_area_um2,268455
sca_tile_metal,core_area_um2,474647
sca_tile_metal,die_area_um2,486985
sca_tile_metal,excepted_endpoints,0
sca_tile_metal,exceptions,2
sca_tile_metal,hold_slack_ns,0.11487
sca_tile_metal,period_ns,7.142
sca_tile_metal,power_mw,13.5885
sca_tile_metal,setup_slack_ns,0.656689
sca_tile_metal,synth_cells,14607
sca_tile_metal,timed_endpoints,9410
sca_tile_metal,wire_length_um,1.23286e+06
sca_tile_metal_160,bench_power_from_ns,249792
sca_tile_metal_160,bench_power_to_ns,276212
sca_tile_metal_160,bench_sweep_cycles,264
sca_tile_metal_160,cell_area_um2,272557
sca_tile_metal_160,core_area_um2,474647
sca_tile_metal_160,die_area_um2,486985
sca_tile_metal_160,excepted_endpoints,0
sca_tile_metal_160,exceptions,2
sca_tile_metal_160,hold_slack_ns,0.135429
sca_tile_metal_160,period_ns,6.25
sca_tile_metal_160,power_mw,15.7495
sca_tile_metal_160,setup_slack_ns,0.512261
sca_tile_metal_160,synth_cells,14708
sca_tile_metal_160,timed_endpoints,9410
sca_tile_metal_160,wire_length_um,1.2572e+06
