# Hand-off port budgets in numbers

# Read the job's settings
set handoff_dir $::env(HANDOFF_DIR)
set work_dir $::env(HANDOFF_WORK)
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]

proc fail {message} {
    global corner mode
    puts "FAIL budgets ($corner, $mode): $message"
    exit 1
}

if {$mode ni {func shift}} {
    fail "HANDOFF_MODE must be func or shift, not '$mode'"
}

# Read the corner's libraries, the database and the corner's parasitics
source [file join [file dirname [info script]] handoff_corner.tcl]
puts "Budgets ($corner, $mode): reading $::env(HANDOFF_DB)"
read_db $::env(HANDOFF_DB)
set spef $handoff_dir/tpe_$corner.spef
if {![file exists $spef]} {
    fail "$spef is missing: the views of mode func write it first"
}
read_spef $spef

# Read the mode's constraints with their port driving cells. Their port delays count from a
# register near the mean clock arrival, which the sign-off helper finds on the propagated clocks.
set sdc $work_dir/tpe_$mode.sdc
set ::clock_tree_built 1
set sdc_warnings [read_sdc_warnings $sdc]
if {[llength $sdc_warnings]} {
    fail "$sdc read with [llength $sdc_warnings] warnings: [lrange $sdc_warnings 0 4]"
}
foreach clock {core_clk ring_clk} {
    if {![[sta::find_clock $clock] is_propagated]} {
        fail "$clock is not propagated"
    }
}
puts "Budgets ($corner, $mode): constraints $sdc read"

# Keep the slack through every port under these constraints, for the check in OpenSTA
set reference_slacks $work_dir/slacks_${mode}_$corner.txt
write_port_slacks $reference_slacks

# Write the constraints as the tool holds them, one port delay a line, and join continued lines
set written $work_dir/written_${mode}_$corner.sdc
write_sdc -no_timestamp $written
set file [open $written]
set commands {}
set command ""
foreach line [split [read -nonewline $file] \n] {
    append command $line
    if {[string index $line end] eq "\\"} {
        append command \n
        continue
    }
    lappend commands $command
    set command ""
}
close $file

# Return a reference register's early and late arrival of its clock's rising edge, in ps
proc reference_arrival {pin_name clock_name} {
    global arrivals corner mode
    if {[dict exists $arrivals $pin_name]} {
        return [dict get $arrivals $pin_name]
    }
    set pin [get_pins $pin_name]
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    if {$clocks ne [list $clock_name]} {
        fail "reference register $pin_name has clocks '$clocks', not $clock_name alone"
    }
    set edge [sta::time_sta_ui [[sta::find_clock $clock_name] time rise]]
    set times [list [expr {[get_property $pin arrival_min_rise] - $edge}] [expr {[get_property $pin arrival_max_rise] - $edge}]]
    dict set arrivals $pin_name $times
    puts [format "Budgets (%s, %s): %s arrives at reference register %s at %.4f ps early and %.4f ps late" \
        $corner $mode $clock_name $pin_name {*}$times]
    return $times
}

# Replace each reference register by its arrival, late for a -max delay and early for a -min one,
# at inputs and outputs alike, as OpenSTA takes a reference pin's arrival
set arrivals {}
set output_arrivals {}
set numbers {}
set replaced 0
set pattern {^(set_input_delay|set_output_delay) (-?[0-9.]+) -clock \[get_clocks \{([^{}]+)\}\] ((?:-rise |-fall )?-m(?:in|ax)) -add_delay -reference_pin \[get_pins \{([^{}]+)\}\] (\[get_ports \{([^{}]+)\}\])$}
foreach command $commands {
    if {![regexp {^set_(input|output)_delay\s} $command]} {
        lappend numbers $command
        continue
    }
    if {![regexp $pattern $command -> name delay clock side pin ports port]} {
        fail "port delay without a reference register, or in a form that this script does not read: $command"
    }
    lassign [reference_arrival $pin $clock] early late
    set arrival [expr {[string match *-max $side] ? $late : $early}]
    set sign [expr {$name eq "set_input_delay" ? 1 : -1}]
    lappend numbers "$name [format %.4f [expr {$delay + $sign * $arrival}]] -clock \[get_clocks {$clock}\] $side -add_delay $ports"
    incr replaced
    if {$name eq "set_output_delay" && [string match *-max $side]} {
        dict set output_arrivals $port $late
    }
}
if {$replaced == 0} {
    fail "$written has no port delays"
}

# Take the same late arrival off each path delay that ends at those outputs. OpenSTA leaves the
# reference arrival out of an output delay on a path with -ignore_clock_latency.
set shortened 0
set path_delays $numbers
set numbers {}
foreach command $path_delays {
    set targets {}
    if {[regexp {^set_(max|min)_delay\s.*-to (.*) (-?[0-9.]+)$} $command -> kind target_text value]} {
        set targets [lmap port [regexp -all -inline {get_ports \{[^{}]+\}} $target_text] { string range $port 11 end-1 }]
    }
    set delayed [lmap port $targets { if {[dict exists $output_arrivals $port]} { set port } else continue }]
    if {[llength $delayed] == 0} {
        lappend numbers $command
        continue
    }
    set late [lsort -unique [lmap port $delayed { dict get $output_arrivals $port }]]
    if {$kind ne "max" || ![string match *-ignore_clock_latency* $command] || [llength $delayed] != [llength $targets] || [llength $late] != 1} {
        fail "path delay to outputs with port delays in a form that this script does not read: $command"
    }
    lappend numbers "[string range $command 0 end-[string length $value]][format %.4f [expr {$value - $late}]]"
    incr shortened
}

# Write the hand-off constraints
set handoff_sdc $handoff_dir/tpe_${mode}_$corner.sdc
set file [open $handoff_sdc w]
puts $file "# tpe constraints, mode $mode, corner $corner ($tag)"
puts $file "# Written by scripts/handoff_budgets.tcl from the block's constraints on [file tail $::env(HANDOFF_DB)] and tpe_$corner.spef."
puts $file "# Every port delay counts from the clock edge at the clock port and holds the clock arrival at one of"
puts $file "# the block's registers at this corner, late for -max and early for -min. The path delays that end at"
puts $file "# outputs with port delays are shorter by the same late arrival. Use the file with this corner's Liberty"
puts $file "# and parasitics."
if {$mode eq "shift"} {
    puts $file "# Scan is held on the scan flops' SE pins and scan_en is left free, because OpenSTA turns off the only"
    puts $file "# rising clock arc of the block's clock gates while their SE input is held at 1."
}
puts $file "# Time in ps, capacitance in fF."
puts $file [join $numbers \n]
close $file
puts "PASS budgets ($corner, $mode): $handoff_sdc with $replaced port delays in numbers from [dict size $arrivals] reference registers and $shortened path delays shortened, slacks through the ports in $reference_slacks"
