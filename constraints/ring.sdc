# South edge: register ring, in ring_clk

# Frames in
set frame_in [get_ports rri_*]
set_input_delay {*}[at_mean_arrival ring_clk] -max 2000 $frame_in
set_input_delay {*}[at_mean_arrival ring_clk] -min $input_min_delay $frame_in

# Frames out
set frame_out [get_ports rro_*]
set_output_delay {*}[at_mean_arrival ring_clk] -max 2000 $frame_out
set_output_delay {*}[at_mean_arrival ring_clk] -min 0 $frame_out
