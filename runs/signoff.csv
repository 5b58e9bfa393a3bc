name,figure,value
alkalurops_cal,bench_idle_from_ns,1183
alkalurops_cal,bench_idle_to_ns,2283
alkalurops_cal,bench_loop_cycles,10
alkalurops_cal,bench_msps,4000
alkalurops_cal,bench_workload_from_ns,2663
alkalurops_cal,bench_workload_to_ns,18663
alkalurops_cal,cell_area_um2,9038.03
alkalurops_cal,core_area_um2,22552
alkalurops_cal,die_area_um2,22884.3
alkalurops_cal,excepted_endpoints,1820
alkalurops_cal,exceptions,13
alkalurops_cal,hold_slack_ns,0.008891
alkalurops_cal,max_delays_ns,15
alkalurops_cal,period_ns,1
alkalurops_cal,power_mw,39.9621
alkalurops_cal,setup_slack_ns,0.045077
alkalurops_cal,synth_cells,56184
alkalurops_cal,timed_endpoints,40976
alkalurops_cal,wire_length_um,316226
alkalurops_cal_eco1,bench_idle_from_ns,1183
alkalurops_cal_eco1,bench_idle_to_ns,2283
alkalurops_cal_eco1,bench_loop_cycles,10
alkalurops_cal_eco1,bench_msps,4000
alkalurops_cal_eco1,bench_workload_from_ns,2663
alkalurops_cal_eco1,bench_workload_to_ns,18663
alkalurops_cal_eco1,cell_area_um2,9071.38
alkalurops_cal_eco1,core_area_um2,22552
alkalurops_cal_eco1,die_area_um2,22884.3
alkalurops_cal_eco1,excepted_endpoints,1838
alkalurops_cal_eco1,exceptions,13
alkalurops_cal_eco1,hold_slack_ns,0.009072
alkalurops_cal_eco1,max_delays_ns,15
alkalurops_cal_eco1,period_ns,1
alkalurops_cal_eco1,power_mw,40.0276
alkalurops_cal_eco1,setup_slack_ns,0.045136
alkalurops_cal_eco1,synth_cells,55387
alkalurops_cal_eco1,timed_endpoints,41164
alkalurops_cal_eco1,wire_length_um,341749
alkalurops_cal_eco2,bench_idle_from_ns,1183
alkalurops_cal_eco2,bench_idle_to_ns,2283
alkalurops_cal_eco2,bench_loop_cycles,10
alkalurops_cal_eco2,bench_msps,4000
alkalurops_cal_eco2,bench_workload_from_ns,2663
alkalurops_cal_eco2,bench_workload_to_ns,18663
alkalurops_cal_eco2,cell_area_um2,9114.15
alkalurops_cal_eco2,core_area_um2,22552
alkalurops_cal_eco2,die_area_um2,22884.3
alkalurops_cal_eco2,excepted_endpoints,1838
alkalurops_cal_eco2,exceptions,13
alkalurops_cal_eco2,hold_slack_ns,0.008877
alkalurops_cal_eco2,max_delays_ns,15
alkalurops_cal_eco2,period_ns,1
alkalurops_cal_eco2,power_mw,40.0675
alkalurops_cal_eco2,setup_slack_ns,0.045137
alkalurops_cal_eco2,synth_cells,54509
alkalurops_cal_eco2,timed_endpoints,41444
alkalurops_cal_eco2,wire_length_um,373177
alkalurops_cal_f1250,bench_idle_from_ns,983
alkalurops_cal_f1250,bench_idle_to_ns,1883
alkalurops_cal_f1250,bench_loop_cycles,10
alkalurops_cal_f1250,bench_msps,5000
alkalurops_cal_f1250,bench_workload_from_ns,2243
alkalurops_cal_f1250,bench_workload_to_ns,15043
alkalurops_cal_f1250,cell_area_um2,9333.36
alkalurops_cal_f1250,core_area_um2,22552
alkalurops_cal_f1250,die_area_um2,22884.3
alkalurops_cal_f1250,excepted_endpoints,1840
alkalurops_cal_f1250,exceptions,13
alkalurops_cal_f1250,hold_slack_ns,0.008333
alkalurops_cal_f1250,max_delays_ns,14
alkalurops_cal_f1250,period_ns,0.8
alkalurops_cal_f1250,power_mw,49.582
alkalurops_cal_f1250,setup_slack_ns,0.016928
alkalurops_cal_f1250,synth_cells,58540
alkalurops_cal_f1250,timed_endpoints,41164
alkalurops_cal_f1250,wire_length_um,322755
alkalurops_cal_f1250_eco2,bench_idle_from_ns,983
alkalurops_cal_f1250_eco2,bench_idle_to_ns,1883
alkalurops_cal_f1250_eco2,bench_loop_cycles,10
alkalurops_cal_f1250_eco2,bench_msps,5000
alkalurops_cal_f1250_eco2,bench_workload_from_ns,2243
alkalurops_cal_f1250_eco2,bench_workload_to_ns,15043
alkalurops_cal_f1250_eco2,cell_area_um2,9375.22
alkalurops_cal_f1250_eco2,core_area_um2,22552
alkalurops_cal_f1250_eco2,die_area_um2,22884.3
alkalurops_cal_f1250_eco2,excepted_endpoints,1840
alkalurops_cal_f1250_eco2,exceptions,13
alkalurops_cal_f1250_eco2,hold_slack_ns,0.004112
alkalurops_cal_f1250_eco2,max_delays_ns,14
alkalurops_cal_f1250_eco2,period_ns,0.8
alkalurops_cal_f1250_eco2,power_mw,49.6467
alkalurops_cal_f1250_eco2,setup_slack_ns,0.016889
alkalurops_cal_f1250_eco2,synth_cells,58905
alkalurops_cal_f1250_eco2,timed_endpoints,41444
alkalurops_cal_f1250_eco2,wire_length_um,356474
