name,figure,value
lamu_isp,bench_tile_cycles,543
lamu_isp,cell_area_um2,7035.84
lamu_isp,core_area_um2,25110.4
lamu_isp,die_area_um2,27084
lamu_isp,excepted_endpoints,1388
lamu_isp,exceptions,18
lamu_isp,hold_slack_ns,0.004756
lamu_isp,max_delays_ns,0.943
lamu_isp,period_ns,0.943
lamu_isp,power_mw,109.644
lamu_isp,setup_slack_ns,0.006534
lamu_isp,synth_cells,47475
lamu_isp,timed_endpoints,27218
lamu_isp,wire_length_um,308970
lamu_isp_eco1,bench_tile_cycles,543
lamu_isp_eco1,cell_area_um2,7039.82
lamu_isp_eco1,core_area_um2,25110.4
lamu_isp_eco1,die_area_um2,27084
lamu_isp_eco1,excepted_endpoints,1392
lamu_isp_eco1,exceptions,18
lamu_isp_eco1,hold_slack_ns,0.00476
lamu_isp_eco1,max_delays_ns,0.943
lamu_isp_eco1,period_ns,0.943
lamu_isp_eco1,power_mw,109.651
lamu_isp_eco1,setup_slack_ns,0.006526
lamu_isp_eco1,synth_cells,47851
lamu_isp_eco1,timed_endpoints,27242
lamu_isp_eco1,wire_length_um,309787
lamu_isp_eco2,bench_tile_cycles,543
lamu_isp_eco2,cell_area_um2,7118.41
lamu_isp_eco2,core_area_um2,25110.4
lamu_isp_eco2,die_area_um2,27084
lamu_isp_eco2,excepted_endpoints,1404
lamu_isp_eco2,exceptions,19
lamu_isp_eco2,hold_slack_ns,0.004761
lamu_isp_eco2,max_delays_ns,1.343
lamu_isp_eco2,period_ns,0.943
lamu_isp_eco2,power_mw,109.658
lamu_isp_eco2,setup_slack_ns,0.006495
lamu_isp_eco2,synth_cells,47851
lamu_isp_eco2,timed_endpoints,27242
lamu_isp_eco2,wire_length_um,310123
lamu_isp_eco3,bench_tile_cycles,543
lamu_isp_eco3,cell_area_um2,7118.41
lamu_isp_eco3,core_area_um2,25110.4
lamu_isp_eco3,die_area_um2,27084
lamu_isp_eco3,excepted_endpoints,1404
lamu_isp_eco3,exceptions,19
lamu_isp_eco3,hold_slack_ns,0.004761
lamu_isp_eco3,max_delays_ns,1.343
lamu_isp_eco3,period_ns,0.943
lamu_isp_eco3,power_mw,109.658
lamu_isp_eco3,setup_slack_ns,0.006493
lamu_isp_eco3,synth_cells,47651
lamu_isp_eco3,timed_endpoints,27246
lamu_isp_eco3,wire_length_um,310526
