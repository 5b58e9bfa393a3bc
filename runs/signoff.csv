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
