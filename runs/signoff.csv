name,figure,value
tpe,bench_beat_to_request_cycles,10
tpe,bench_cycles,22350
tpe,bench_desc_per_kcycle,1000
tpe,bench_req_per_kcycle,1000
tpe,bench_split_desc_per_kcycle,1000
tpe,cell_area_um2,9186.89
tpe,core_area_um2,27125.3
tpe,die_area_um2,28531.2
tpe,excepted_endpoints,10362
tpe,exceptions,16
tpe,hold_slack_ns,-0.001519
tpe,max_delays_ns,16.25
tpe,period_ns,1.25
tpe,power_mw,40.9263
tpe,setup_slack_ns,-0.103635
tpe,synth_cells,56896
tpe,timed_endpoints,43861
tpe,wire_length_um,661886
