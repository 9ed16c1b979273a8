# South edge: scan and test

# Hold the scan controls in each mode
if {$tpe_mode eq "func"} {
    # Hold scan off: every flop takes its D input
    set_case_analysis 0 [get_ports scan_en]
    # Hold test off: the reset synchronizers are in use
    set_case_analysis 0 [get_ports test_mode]
}
if {$tpe_mode eq "shift"} {
    # Hold every flop on its SI input, as the tester does
    set_case_analysis 1 [get_ports scan_en]
    # Bypass the reset synchronizers, as the tester does
    set_case_analysis 1 [get_ports test_mode]
}

# Time the scan controls from the core_clk edge
set scan_control [get_ports {scan_en test_mode}]
set_input_delay {*}[at_mean_arrival core_clk] -max 0 $scan_control
if {$tpe_mode eq "flow"} {
    # Check no hold from the scan controls, which the tester changes only while the clocks stand or
    # run slow. Otherwise the flow would put hold buffers on every SE pin.
    set_false_path -hold -from $scan_control
    # Bound the scan controls' paths into ring_clk by its own period, not by the core_clk crossing
    # bound, which leaves nothing for the register ring's 2.0 ns output budget
    set_max_delay $ring_period -ignore_clock_latency -from $scan_control -to [get_clocks ring_clk]
}

# Scan data: 2.0 ns each way from the tester in shift. The chains carry nothing in function, where
# half a core_clk period each way keeps the paths to their pins short.
set scan_budget [expr {$tpe_mode eq "shift" ? 2000 : 625}]
set scan_data_in [get_ports scan_in*]
set scan_data_out [get_ports scan_out*]

# Chain heads: the mixed chain starts in ring_clk, the others in core_clk
set_input_delay {*}[at_mean_arrival core_clk] -max $scan_budget $scan_data_in
set_input_delay {*}[at_mean_arrival ring_clk] -max $scan_budget -add_delay $scan_data_in
set_input_delay {*}[at_mean_arrival core_clk] -min $input_min_delay $scan_data_in
set_input_delay {*}[at_mean_arrival ring_clk] -min $input_min_delay -add_delay $scan_data_in

# Chain tails, all in core_clk
set_output_delay {*}[at_mean_arrival core_clk] -max $scan_budget $scan_data_out
set_output_delay {*}[at_mean_arrival core_clk] -min 0 $scan_data_out
