name,figure,value
bankrow,bench_read_elements_per_cycle,32
bankrow,bench_read_latency_cycles,9
bankrow,bench_write_elements_per_cycle,16
bankrow,cell_area_um2,3566.3
bankrow,core_area_um2,10962.1
bankrow,die_area_um2,11446.3
bankrow,excepted_endpoints,0
bankrow,exceptions,2
bankrow,hold_slack_ns,0.002939
bankrow,period_ns,0.943
bankrow,power_mw,76.5813
bankrow,setup_slack_ns,0.039043
bankrow,synth_cells,18000
bankrow,timed_endpoints,23166
bankrow,wire_length_um,236919
