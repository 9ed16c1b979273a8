# Hold repair at the endpoints after global routing

# Delay the data pins that repair_timing leaves under the hold margin. The resizer judges a hold
# buffer by the setup slack of the whole driving net, so an input port whose net also feeds
# setup-critical logic keeps its hold misses (RSZ-0064 on atc_data into the completion registers,
# run close17). A buffer in front of the endpoint's pin alone delays only that register's input.
set delay_cell BUFx2_ASAP7_75t_R
set max_passes 10
set block [ord::get_db_block]
set inserted 0
global_route -start_incremental
for {set pass 1} {$pass <= $max_passes} {incr pass} {
    estimate_parasitics -global_routing
    set endpoints {}
    foreach path [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
                      -slack_max $::env(HOLD_SLACK_MARGIN)] {
        set pin [get_property $path endpoint]
        if {[get_property $pin direction] eq "input"} {
            dict set endpoints $pin [get_property $path slack]
        }
    }
    if {[dict size $endpoints] == 0} {
        break
    }
    puts "Hold: pass $pass, [dict size $endpoints] endpoints under the margin, worst [tcl::mathfunc::min {*}[dict values $endpoints]] ps"

    # Give each endpoint one more delay cell
    dict for {pin slack} $endpoints {
        insert_buffer -buffer_cell $delay_cell -load_pins $pin \
            -buffer_name hold_endpoint_$inserted -net_name hold_endpoint_net_$inserted
        incr inserted
    }
}
puts "Hold: $inserted delay cells inserted at endpoints"

# Legalize the new cells and route their nets
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold_endpoints.rpt
write_guides $::env(RESULTS_DIR)/route.guide
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
