# Hand-off views check

# Read the job's settings
set handoff_dir $::env(HANDOFF_DIR)
set corners $::env(HANDOFF_CORNERS)
set failures 0
proc verdict {passed text} {
    global failures
    if {$passed} {
        puts "PASS $text"
    } else {
        puts "FAIL $text"
        incr failures
    }
}

# Fail at once on a missing or empty view
set views [list tpe.gds tpe.lef tpe.v tpe_func.sdc tpe_shift.sdc tpe_interface.rst]
foreach corner $corners {
    lappend views tpe_$corner.lib tpe_$corner.spef
}
foreach view $views {
    if {![file exists $handoff_dir/$view] || [file size $handoff_dir/$view] == 0} {
        puts "FAIL views: $handoff_dir/$view is missing or empty"
        exit 1
    }
    puts [format "INFO views: %-20s %12d bytes" $view [file size $handoff_dir/$view]]
}

# Read the netlist's ports from their declarations, one entry a bit
proc netlist_ports {path} {
    set file [open $path]
    set text [read $file]
    close $file
    set ports {}
    foreach {match direction range names} [regexp -all -inline -line {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([^;]+);} $text] {
        foreach name [split $names ,] {
            set name [string trim $name]
            if {[regexp {\[(\d+):(\d+)\]} $range -> high low]} {
                for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
                    dict set ports "$name\[$bit\]" $direction
                }
            } else {
                dict set ports $name $direction
            }
        }
    }
    return $ports
}
set reference [netlist_ports $handoff_dir/tpe.v]
puts "INFO views: tpe.v declares [dict size $reference] port bits"

# Compare a view's pins with the netlist's ports, names and directions
proc compare_pins {label pins} {
    global reference
    set missing [lmap name [dict keys $reference] { if {![dict exists $pins $name]} { set name } else continue }]
    set extra [lmap name [dict keys $pins] { if {![dict exists $reference $name]} { set name } else continue }]
    set wrong [lmap name [dict keys $reference] {
        if {[dict exists $pins $name] && [dict get $pins $name] ne [dict get $reference $name]} { set name } else continue
    }]
    verdict [expr {[llength $missing] == 0 && [llength $extra] == 0 && [llength $wrong] == 0}] \
        "pins: $label has [dict size $pins] signal pins; missing [llength $missing] [lrange $missing 0 3], extra [llength $extra] [lrange $extra 0 3], in the wrong direction [llength $wrong] [lrange $wrong 0 3]"
}

# Abstract: the signal pins, and the supplies on M9
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $handoff_dir/tpe.lef
set master [[ord::get_db] findMaster tpe]
set lef_pins {}
set supplies {}
foreach term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
        lappend supplies [$term getName]
    } else {
        dict set lef_pins [$term getName] [string tolower [$term getIoType]]
    }
}
compare_pins tpe.lef $lef_pins
verdict [expr {[lsort $supplies] eq {VDD VSS}}] "pins: tpe.lef has supply pins [lsort $supplies] (VDD VSS)"

# Liberty models: the signal pins of each, and the supplies
foreach corner $corners {
    read_liberty $handoff_dir/tpe_$corner.lib
    set cell [[sta::find_liberty tpe_$corner] find_liberty_cell tpe]
    set lib_pins {}
    set supplies {}
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
        set port [$ports next]
        if {[$port is_pwr_gnd]} {
            lappend supplies [get_name $port]
            continue
        }
        set members [expr {[$port is_bus] ? [$port member_iterator] : ""}]
        if {$members eq ""} {
            dict set lib_pins [get_name $port] [get_property $port direction]
            continue
        }
        while {[$members has_next]} {
            set member [$members next]
            dict set lib_pins [get_name $member] [get_property $member direction]
        }
        $members finish
    }
    $ports finish
    compare_pins tpe_$corner.lib $lib_pins
    verdict [expr {[lsort $supplies] eq {VDD VSS}}] "pins: tpe_$corner.lib has supply pins [lsort $supplies] (VDD VSS)"
}

# Read each clocked output's delay from a model: the first table entry of each cell_rise and
# cell_fall under a rising_edge arc of core_clk or ring_clk, the largest of them
proc clock_to_output {path} {
    set file [open $path]
    set text [read $file]
    close $file
    set delays {}
    foreach chunk [lrange [split [string map [list "pin(\"" \x01] $text] \x01] 1 end] {
        regexp {^([^"]+)"} $chunk -> pin
        foreach arc [lrange [split [string map [list "timing()" \x02] $chunk] \x02] 1 end] {
            if {![regexp {related_pin\s*:\s*"(core_clk|ring_clk)"} $arc] || ![regexp {timing_type\s*:\s*rising_edge} $arc]} {
                continue
            }
            foreach {match value} [regexp -all -inline {cell_(?:rise|fall)\([^)]*\)\s*\{[^\}]*?values\("\s*([-0-9.eE]+)} $arc] {
                if {![dict exists $delays $pin] || $value > [dict get $delays $pin]} {
                    dict set delays $pin $value
                }
            }
        }
    }
    return $delays
}

# Fast and slow models: every clocked output faster at the fast corner. With several corners in
# one session, the fast model took the slow corner's clock-to-output.
if {"slow" in $corners && "fast" in $corners} {
    set slow [clock_to_output $handoff_dir/tpe_slow.lib]
    set fast [clock_to_output $handoff_dir/tpe_fast.lib]
    set not_faster {}
    set ratios {}
    dict for {pin delay} $slow {
        if {![dict exists $fast $pin] || [dict get $fast $pin] >= $delay} {
            lappend not_faster $pin
        } else {
            lappend ratios [expr {[dict get $fast $pin] / $delay}]
        }
    }
    set range [expr {[llength $ratios] ? [format "%.2f to %.2f" [tcl::mathfunc::min {*}$ratios] [tcl::mathfunc::max {*}$ratios]] : "none"}]
    verdict [expr {[dict size $slow] > 0 && [llength $not_faster] == 0}] \
        "corners: [dict size $slow] clocked outputs, fast over slow clock-to-output $range, not faster at the fast corner: [llength $not_faster] [lrange $not_faster 0 3]"
} else {
    verdict 0 "corners: the slow and fast models are both needed, and HANDOFF_CORNERS is $corners"
}

if {$failures} {
    puts "Hand-off check: $failures failed"
    exit 1
}
puts "Hand-off check: all passed"
