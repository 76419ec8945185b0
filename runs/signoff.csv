name,figure,value
quadrant,bench_loop_latency_cycles,10
quadrant,bench_loop_rate_msps,68.03
quadrant,cell_area_um2,335014
quadrant,core_area_um2,647059
quadrant,die_area_um2,658627
quadrant,excepted_endpoints,0
quadrant,exceptions,4
quadrant,hold_slack_ns,0.054192
quadrant,period_ns,7.35
quadrant,power_mw,23.8436
quadrant,setup_slack_ns,0.897319
quadrant,synth_cells,16519
quadrant,timed_endpoints,17666
quadrant,wire_length_um,904920
