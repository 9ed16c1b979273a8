name,figure,value
tpe,bench_beat_to_request_cycles,11
tpe,bench_cycles,22342
tpe,bench_desc_per_kcycle,1000
tpe,bench_req_per_kcycle,1000
tpe,bench_split_desc_per_kcycle,1000
tpe,cell_area_um2,9638.15
tpe,core_area_um2,27757.4
tpe,die_area_um2,29228.1
tpe,excepted_endpoints,10886
tpe,exceptions,16
tpe,hold_slack_ns,0.005825
tpe,max_delays_ns,16.25
tpe,period_ns,1.25
tpe,power_mw,41.3526
tpe,setup_slack_ns,0.02421
tpe,synth_cells,59223
tpe,timed_endpoints,44971
tpe,wire_length_um,652394
tpe_eco,bench_beat_to_request_cycles,11
tpe_eco,bench_cycles,22342
tpe_eco,bench_desc_per_kcycle,1000
tpe_eco,bench_req_per_kcycle,1000
tpe_eco,bench_split_desc_per_kcycle,1000
tpe_eco,cell_area_um2,9667.47
tpe_eco,core_area_um2,27757.4
tpe_eco,die_area_um2,29228.1
tpe_eco,eco_changed_cells,8516
tpe_eco,excepted_endpoints,10886
tpe_eco,exceptions,16
tpe_eco,hold_slack_ns,0.008856
tpe_eco,max_delays_ns,16.25
tpe_eco,period_ns,1.25
tpe_eco,power_mw,41.3524
tpe_eco,setup_slack_ns,0.010222
tpe_eco,synth_cells,59223
tpe_eco,timed_endpoints,44971
tpe_eco,wire_length_um,652683
