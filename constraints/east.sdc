# East edge, in core_clk

# Translation requests
set request_in [get_ports -filter "direction == input" atq_*]
set request_out [get_ports -filter "direction == output" atq_*]
set_input_delay {*}[at_mean_arrival core_clk] -max 685 $request_in
set_input_delay {*}[at_mean_arrival core_clk] -min $input_min_delay $request_in
set_output_delay {*}[at_mean_arrival core_clk] -max 685 $request_out
set_output_delay {*}[at_mean_arrival core_clk] -min 0 $request_out

# Translation completions
set completion_in [get_ports -filter "direction == input" atc_*]
set completion_out [get_ports -filter "direction == output" atc_*]
set_input_delay {*}[at_mean_arrival core_clk] -max 500 $completion_in
set_input_delay {*}[at_mean_arrival core_clk] -min $input_min_delay $completion_in
set_output_delay {*}[at_mean_arrival core_clk] -max 500 $completion_out
set_output_delay {*}[at_mean_arrival core_clk] -min 0 $completion_out
