name,figure,value
merge_engine,bench_keys_per_kcycle,1000
merge_engine,cell_area_um2,15119.2
merge_engine,core_area_um2,25983.7
merge_engine,die_area_um2,26911.2
merge_engine,excepted_endpoints,0
merge_engine,exceptions,2
merge_engine,hold_slack_ns,0.009248
merge_engine,period_ns,0.714
merge_engine,power_mw,131.849
merge_engine,setup_slack_ns,0.033
merge_engine,synth_cells,87043
merge_engine,timed_endpoints,90052
merge_engine,wire_length_um,611854
merge_top,bench_min_engine_keys_per_kcycle,997
merge_top,cell_area_um2,11654.1
merge_top,core_area_um2,47113.2
merge_top,die_area_um2,222896
merge_top,excepted_endpoints,0
merge_top,exceptions,2
merge_top,hold_slack_ns,0.010125
merge_top,period_ns,0.714
merge_top,power_mw,845.589
merge_top,setup_slack_ns,0
merge_top,synth_cells,56640
merge_top,timed_endpoints,75421
merge_top,wire_length_um,1.17025e+06
