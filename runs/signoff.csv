name,figure,value
phasemeter,bench_lock_latency_cycles,10
phasemeter,bench_lock_rate_msps,68.03
phasemeter,cell_area_um2,583174
phasemeter,core_area_um2,4.22009e+06
phasemeter,die_area_um2,4.25188e+06
phasemeter,excepted_endpoints,9544
phasemeter,exceptions,20
phasemeter,hold_slack_ns,0.066842
phasemeter,max_delays_ns,72.35
phasemeter,period_ns,7.35
phasemeter,power_mw,111.776
phasemeter,setup_slack_ns,0.427044
phasemeter,synth_cells,26491
phasemeter,timed_endpoints,30330
phasemeter,wire_length_um,2.37154e+06
phasemeter_eco,bench_lock_latency_cycles,10
phasemeter_eco,bench_lock_rate_msps,68.03
phasemeter_eco,cell_area_um2,586020
phasemeter_eco,core_area_um2,4.22009e+06
phasemeter_eco,die_area_um2,4.25188e+06
phasemeter_eco,excepted_endpoints,9610
phasemeter_eco,exceptions,20
phasemeter_eco,hold_slack_ns,0.061474
phasemeter_eco,max_delays_ns,72.35
phasemeter_eco,period_ns,7.35
phasemeter_eco,power_mw,111.984
phasemeter_eco,setup_slack_ns,0.432565
phasemeter_eco,synth_cells,26569
phasemeter_eco,timed_endpoints,30530
phasemeter_eco,wire_length_um,2.39779e+06
phasemeter_lp,bench_lock_latency_cycles,10
phasemeter_lp,bench_lock_rate_msps,68.03
phasemeter_lp,cell_area_um2,606957
phasemeter_lp,core_area_um2,4.22009e+06
phasemeter_lp,die_area_um2,4.25188e+06
phasemeter_lp,excepted_endpoints,9586
phasemeter_lp,exceptions,20
phasemeter_lp,hold_slack_ns,0.088472
phasemeter_lp,max_delays_ns,72.35
phasemeter_lp,period_ns,7.35
phasemeter_lp,power_mw,84.7545
phasemeter_lp,setup_slack_ns,0.357853
phasemeter_lp,synth_cells,26674
phasemeter_lp,timed_endpoints,30526
phasemeter_lp,wire_length_um,2.52995e+06
phasemeter_metal,bench_lock_latency_cycles,10
phasemeter_metal,bench_lock_rate_msps,68.03
phasemeter_metal,cell_area_um2,602677
phasemeter_metal,core_area_um2,4.22009e+06
phasemeter_metal,die_area_um2,4.25188e+06
phasemeter_metal,excepted_endpoints,9610
phasemeter_metal,exceptions,20
phasemeter_metal,hold_slack_ns,0.061504
phasemeter_metal,max_delays_ns,72.35
phasemeter_metal,period_ns,7.35
phasemeter_metal,power_mw,112.002
phasemeter_metal,setup_slack_ns,0.427079
phasemeter_metal,synth_cells,26410
phasemeter_metal,timed_endpoints,30530
phasemeter_metal,wire_length_um,2.41003e+06
phasemeter_spares,bench_lock_latency_cycles,10
phasemeter_spares,bench_lock_rate_msps,68.03
phasemeter_spares,cell_area_um2,602677
phasemeter_spares,core_area_um2,4.22009e+06
phasemeter_spares,die_area_um2,4.25188e+06
phasemeter_spares,excepted_endpoints,9610
phasemeter_spares,exceptions,20
phasemeter_spares,hold_slack_ns,0.061356
phasemeter_spares,max_delays_ns,72.35
phasemeter_spares,period_ns,7.35
phasemeter_spares,power_mw,112
phasemeter_spares,setup_slack_ns,0.426962
phasemeter_spares,synth_cells,26569
phasemeter_spares,timed_endpoints,30530
phasemeter_spares,wire_length_um,2.40694e+06
quadrant,bench_loop_latency_cycles,10
quadrant,bench_loop_rate_msps,68.03
quadrant,cell_area_um2,338643
quadrant,core_area_um2,647059
quadrant,die_area_um2,658627
quadrant,excepted_endpoints,0
quadrant,exceptions,4
quadrant,hold_slack_ns,0.046984
quadrant,period_ns,7.35
quadrant,power_mw,23.7601
quadrant,setup_slack_ns,0.281762
quadrant,synth_cells,16519
quadrant,timed_endpoints,17666
quadrant,wire_length_um,887466
quadrant_eco,bench_loop_latency_cycles,10
quadrant_eco,bench_loop_rate_msps,68.03
quadrant_eco,cell_area_um2,343232
quadrant_eco,core_area_um2,647059
quadrant_eco,die_area_um2,658627
quadrant_eco,excepted_endpoints,0
quadrant_eco,exceptions,4
quadrant_eco,hold_slack_ns,0.064245
quadrant_eco,period_ns,7.35
quadrant_eco,power_mw,23.7944
quadrant_eco,setup_slack_ns,0.249684
quadrant_eco,synth_cells,16656
quadrant_eco,timed_endpoints,18054
quadrant_eco,wire_length_um,910858
quadrant_lp,bench_loop_latency_cycles,10
quadrant_lp,bench_loop_rate_msps,68.03
quadrant_lp,cell_area_um2,367371
quadrant_lp,core_area_um2,647059
quadrant_lp,die_area_um2,658627
quadrant_lp,excepted_endpoints,0
quadrant_lp,exceptions,4
quadrant_lp,hold_slack_ns,0.063879
quadrant_lp,period_ns,7.35
quadrant_lp,power_mw,18.8485
quadrant_lp,setup_slack_ns,0.160465
quadrant_lp,synth_cells,18255
quadrant_lp,timed_endpoints,18124
quadrant_lp,wire_length_um,957153
quadrant_spares,bench_loop_latency_cycles,10
quadrant_spares,bench_loop_rate_msps,68.03
quadrant_spares,cell_area_um2,352703
quadrant_spares,core_area_um2,647059
quadrant_spares,die_area_um2,658627
quadrant_spares,excepted_endpoints,0
quadrant_spares,exceptions,4
quadrant_spares,hold_slack_ns,0.064306
quadrant_spares,period_ns,7.35
quadrant_spares,power_mw,23.7978
quadrant_spares,setup_slack_ns,0.247371
quadrant_spares,synth_cells,16656
quadrant_spares,timed_endpoints,18054
quadrant_spares,wire_length_um,915399
