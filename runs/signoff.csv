name,figure,value
bankrow,bench_read_elements_per_cycle,32
bankrow,bench_read_latency_cycles,9
bankrow,bench_write_elements_per_cycle,16
bankrow,cell_area_um2,3178.31
bankrow,core_area_um2,10962.1
bankrow,die_area_um2,11446.3
bankrow,excepted_endpoints,0
bankrow,exceptions,1
bankrow,hold_slack_ns,0.010513
bankrow,period_ns,0.943
bankrow,power_mw,71.6471
bankrow,setup_slack_ns,0.026891
bankrow,synth_cells,18020
bankrow,timed_endpoints,27894
bankrow,wire_length_um,243630
bankrow_eco,bench_read_elements_per_cycle,32
bankrow_eco,bench_read_latency_cycles,9
bankrow_eco,bench_write_elements_per_cycle,16
bankrow_eco,cell_area_um2,3198.17
bankrow_eco,core_area_um2,10962.1
bankrow_eco,die_area_um2,11446.3
bankrow_eco,eco_changed_share,0.00904798
bankrow_eco,excepted_endpoints,0
bankrow_eco,exceptions,1
bankrow_eco,hold_slack_ns,0.008785
bankrow_eco,period_ns,0.943
bankrow_eco,power_mw,71.6357
bankrow_eco,setup_slack_ns,0.036688
bankrow_eco,synth_cells,18112
bankrow_eco,timed_endpoints,28054
bankrow_eco,wire_length_um,240734
vrf,bench_read_elements_per_cycle,32
vrf,bench_read_latency_cycles,9
vrf,bench_write_elements_per_cycle,16
vrf,cell_area_um2,2529.72
vrf,core_area_um2,66721.3
vrf,die_area_um2,66940
vrf,excepted_endpoints,0
vrf,exceptions,1
vrf,hold_slack_ns,0.011853
vrf,period_ns,0.943
vrf,power_mw,315.116
vrf,setup_slack_ns,0.016487
vrf,synth_cells,7288
vrf,timed_endpoints,25861
vrf,wire_length_um,542645
vrf_eco,bench_read_elements_per_cycle,32
vrf_eco,bench_read_latency_cycles,9
vrf_eco,bench_write_elements_per_cycle,16
vrf_eco,cell_area_um2,2530.48
vrf_eco,core_area_um2,66721.3
vrf_eco,die_area_um2,66940
vrf_eco,excepted_endpoints,0
vrf_eco,exceptions,1
vrf_eco,hold_slack_ns,0.011531
vrf_eco,period_ns,0.943
vrf_eco,power_mw,315.07
vrf_eco,setup_slack_ns,0.016487
vrf_eco,synth_cells,7288
vrf_eco,timed_endpoints,25861
vrf_eco,wire_length_um,542698
