# West edge, in core_clk

# Doorbells
set doorbell_in [get_ports -filter "direction == input" db_*]
set doorbell_out [get_ports -filter "direction == output" db_*]
set_input_delay {*}[at_mean_arrival core_clk] -max 560 $doorbell_in
set_input_delay {*}[at_mean_arrival core_clk] -min $input_min_delay $doorbell_in
set_output_delay {*}[at_mean_arrival core_clk] -max 560 $doorbell_out
set_output_delay {*}[at_mean_arrival core_clk] -min 0 $doorbell_out

# Descriptor fetch requests
set fetch_in [get_ports -filter "direction == input" dfq_*]
set fetch_out [get_ports -filter "direction == output" dfq_*]
set_input_delay {*}[at_mean_arrival core_clk] -max 625 $fetch_in
set_input_delay {*}[at_mean_arrival core_clk] -min $input_min_delay $fetch_in
set_output_delay {*}[at_mean_arrival core_clk] -max 625 $fetch_out
set_output_delay {*}[at_mean_arrival core_clk] -min 0 $fetch_out

# Descriptor beats
set beat_in [get_ports -filter "direction == input" dsc_*]
set beat_out [get_ports -filter "direction == output" dsc_*]
set_input_delay {*}[at_mean_arrival core_clk] -max 625 $beat_in
set_input_delay {*}[at_mean_arrival core_clk] -min $input_min_delay $beat_in
set_output_delay {*}[at_mean_arrival core_clk] -max 625 $beat_out
set_output_delay {*}[at_mean_arrival core_clk] -min 0 $beat_out
