name,figure,value
merge_engine,bench_keys_per_kcycle,1000
merge_engine,cell_area_um2,15065.3
merge_engine,core_area_um2,25983.7
merge_engine,die_area_um2,26911.2
merge_engine,excepted_endpoints,0
merge_engine,exceptions,2
merge_engine,hold_slack_ns,0.004654
merge_engine,period_ns,0.714
merge_engine,power_mw,130.767
merge_engine,setup_slack_ns,0.001501
merge_engine,synth_cells,86987
merge_engine,timed_endpoints,89980
merge_engine,wire_length_um,608057
