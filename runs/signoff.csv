name,figure,value
sca_tile,bench_power_from_ns,250262
sca_tile,bench_power_to_ns,280452
sca_tile,bench_sweep_cycles,264
sca_tile,cell_area_um2,255161
sca_tile,core_area_um2,474647
sca_tile,die_area_um2,486985
sca_tile,excepted_endpoints,0
sca_tile,exceptions,2
sca_tile,hold_slack_ns,0.099108
sca_tile,period_ns,7.142
sca_tile,power_mw,2.82454
sca_tile,setup_slack_ns,0.579659
sca_tile,synth_cells,14786
sca_tile,timed_endpoints,9410
sca_tile,wire_length_um,1.11478e+06
