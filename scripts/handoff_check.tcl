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

# List the views of the release. Release 1.0 has one SDC a mode and functional models by corner,
# and release 1.1 has models and SDC files by mode and corner.
set release [expr {[info exists ::env(HANDOFF_RELEASE)] ? $::env(HANDOFF_RELEASE) : "1.0"}]
if {$release ni {1.0 1.1}} {
    puts "FAIL views: HANDOFF_RELEASE must be 1.0 or 1.1, not '$release'"
    exit 1
}
set views [list tpe.gds tpe.lef tpe.v]
set models {}
set constraints {}
if {$release eq "1.0"} {
    lappend views tpe_func.sdc tpe_shift.sdc
    foreach corner $corners {
        dict set models func $corner tpe_$corner
    }
} else {
    foreach mode {func shift} {
        foreach corner $corners {
            dict set models $mode $corner tpe_${mode}_$corner
            dict set constraints $mode $corner tpe_${mode}_$corner.sdc
            lappend views tpe_${mode}_$corner.sdc
        }
    }
}
lappend views tpe_interface.rst
foreach corner $corners {
    dict for {mode names} $models {
        lappend views [dict get $names $corner].lib
    }
    lappend views tpe_$corner.spef
}

# Fail at once on a missing or empty view
foreach view $views {
    if {![file exists $handoff_dir/$view] || [file size $handoff_dir/$view] == 0} {
        puts "FAIL views: $handoff_dir/$view is missing or empty"
        exit 1
    }
    puts [format "INFO views: %-20s %12d bytes" $view [file size $handoff_dir/$view]]
}

# Release 1.1: nothing else in the set, such as an SDC of release 1.0
if {$release eq "1.1"} {
    set others [lmap path [glob -nocomplain -directory $handoff_dir *] {
        if {[file tail $path] ni $views} { file tail $path } else continue
    }]
    verdict [expr {[llength $others] == 0}] "views: the set holds the [llength $views] views of release 1.1 and [llength $others] other files [lrange $others 0 3]"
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

# Liberty models: the signal pins of each, and the supplies. Silence OpenSTA's comparison of the
# models' arcs, which reports every arc of a functional model that the shift model lacks.
suppress_message STA 1111
foreach library [concat {*}[dict values [dict map {mode names} $models { dict values $names }]]] {
    read_liberty $handoff_dir/$library.lib
    set liberty [sta::find_liberty $library]
    set cell NULL
    if {$liberty ne "NULL"} {
        set cell [$liberty find_liberty_cell tpe]
    }
    if {$cell eq "NULL"} {
        verdict 0 "pins: $library.lib has no cell tpe in a library $library"
        continue
    }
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
    compare_pins $library.lib $lib_pins
    verdict [expr {[lsort $supplies] eq {VDD VSS}}] "pins: $library.lib has supply pins [lsort $supplies] (VDD VSS)"
}

# Read a model's timing groups, each as its pin, related pin, timing type and text
proc timing_groups {path} {
    set file [open $path]
    set text [read $file]
    close $file
    set groups {}
    foreach chunk [lrange [split [string map [list "pin(\"" \x01] $text] \x01] 1 end] {
        regexp {^([^"]+)"} $chunk -> pin
        foreach arc [lrange [split [string map [list "timing()" \x02] $chunk] \x02] 1 end] {
            set related ""
            set type ""
            regexp {related_pin\s*:\s*"([^"]+)"} $arc -> related
            regexp {timing_type\s*:\s*(\w+)} $arc -> type
            lappend groups [list $pin $related $type $arc]
        }
    }
    return $groups
}

# Read each clocked output's delay from a model: the first table entry of each cell_rise and
# cell_fall under a rising_edge arc of core_clk or ring_clk, the largest of them
proc clock_to_output {path} {
    set delays {}
    foreach group [timing_groups $path] {
        lassign $group pin related type arc
        if {$related ni {core_clk ring_clk} || $type ne "rising_edge"} {
            continue
        }
        foreach {match value} [regexp -all -inline {cell_(?:rise|fall)\([^)]*\)\s*\{[^\}]*?values\("\s*([-0-9.eE]+)} $arc] {
            if {![dict exists $delays $pin] || $value > [dict get $delays $pin]} {
                dict set delays $pin $value
            }
        }
    }
    return $delays
}

# Fast and slow models of each mode: every clocked output faster at the fast corner. With several
# corners in one session, the fast model took the slow corner's clock-to-output.
dict for {mode names} $models {
    if {![dict exists $names slow] || ![dict exists $names fast]} {
        verdict 0 "corners: the slow and fast models are both needed, and HANDOFF_CORNERS is $corners"
        continue
    }
    set slow [clock_to_output $handoff_dir/[dict get $names slow].lib]
    set fast [clock_to_output $handoff_dir/[dict get $names fast].lib]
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
    set label [expr {$release eq "1.0" ? "" : " of mode $mode"}]
    verdict [expr {[dict size $slow] > 0 && [llength $not_faster] == 0}] \
        "corners: [dict size $slow] clocked outputs$label, fast over slow clock-to-output $range, not faster at the fast corner: [llength $not_faster] [lrange $not_faster 0 3]"
}

# Shift models: setup and hold arcs at every scan input and a clock-to-output arc at every scan
# output, as the netlist declares them
set scan_ports [lsort -dictionary [lmap name [dict keys $reference] { if {[regexp {^scan_(in|out)\[} $name]} { set name } else continue }]]
foreach corner [expr {$release eq "1.0" ? "" : $corners}] {
    set library [dict get $models shift $corner]
    set found {}
    foreach group [timing_groups $handoff_dir/$library.lib] {
        lassign $group pin related type
        if {$related in {core_clk ring_clk}} {
            dict lappend found $pin $type
        }
    }
    set missing {}
    foreach port $scan_ports {
        foreach type [expr {[string match scan_in* $port] ? "setup_rising hold_rising" : "rising_edge"}] {
            if {![dict exists $found $port] || $type ni [dict get $found $port]} {
                lappend missing "$port $type"
            }
        }
    }
    verdict [expr {[llength $scan_ports] > 0 && [llength $missing] == 0}] \
        "scan arcs: $library.lib times the [llength $scan_ports] scan ports, arcs missing [llength $missing] $missing"
}

# Read the scan flops' instance names from the netlist
set file [open $handoff_dir/tpe.v]
set scan_flops [lsort [lmap {match name} [regexp -all -inline -line {^\s*SDF\w+\s+\\?(\S+)\s+\(} [read $file]] { set name }]]
close $file

# Constraints of release 1.1: plain SDC commands with numbers, the mode's clocks and scan controls.
# Mode shift holds scan on the scan flops' SE pins and leaves the scan_en port free.
set sdc_commands {current_design create_clock set_clock_uncertainty set_propagated_clock set_input_delay set_output_delay
    set_max_delay set_false_path set_case_analysis set_timing_derate set_driving_cell set_load}
set core_periods {func 1250.0000 shift 10000.0000}
dict for {mode names} $constraints {
    set core_period [dict get $core_periods $mode]
    dict for {corner name} $names {
        set file [open $handoff_dir/$name rb]
        set text [read $file]
        close $file
        set commands {}
        set command ""
        foreach line [split $text \n] {
            append command $line \n
            if {[info complete $command] && ![regexp {\\\n$} $command]} {
                if {[string trim $command] ne "" && ![string match #* [string trim $command]]} {
                    lappend commands [string trim $command]
                }
                set command ""
            }
        }
        set foreign [lmap command $commands {
            set bare [regsub -all {\{[^{}]*\}} $command {}]
            regexp {^(\S+)} $command -> first
            if {($first in $sdc_commands || $command eq "set sta_preset_clear_arcs_enabled 1")
                && ![string match *-reference_pin* $command] && ![string match {*$*} $bare]} { continue }
            string range $command 0 80
        }]
        set delays [llength [lsearch -all -regexp $commands {^set_(input|output)_delay }]]
        set clock_ok [regexp "create_clock -name core_clk -period $core_period " $text]
        set port_values [regexp -all -inline -line {^set_case_analysis (\d) \[get_ports \{scan_en\}\]$} $text]
        set held_pins [lsort [lmap {match flop} [regexp -all -inline -line {^set_case_analysis 1 \[get_pins \{([^{}]+)/SE\}\]$} $text] { set flop }]]
        if {$mode eq "func"} {
            set case_ok [expr {[lindex $port_values 1] eq "0"}]
            set case_text "scan_en held at 0 [expr {$case_ok ? "set" : "missing"}]"
        } else {
            set case_ok [expr {[llength $port_values] == 0 && [llength $scan_flops] > 0 && $held_pins eq $scan_flops}]
            set case_text "SE held at 1 on [llength $held_pins] pins, [expr {$held_pins eq $scan_flops ? "those" : "not those"}] of the [llength $scan_flops] scan flops in tpe.v, scan_en [expr {[llength $port_values] ? "held at the port" : "free"}]"
        }
        verdict [expr {[llength $foreign] == 0 && $delays > 0 && $clock_ok && $case_ok}] \
            "constraints: $name has [llength $commands] commands, [llength $foreign] not plain SDC with numbers [lrange $foreign 0 1], $delays port delays, core_clk period $core_period ps [expr {$clock_ok ? "set" : "missing"}], $case_text"

        # Require the pass in OpenSTA alone on exactly this file
        set result $::env(HANDOFF_WORK)/sta_${mode}_$corner.txt
        set checksum [zlib crc32 $text]
        set recorded {}
        if {[file exists $result]} {
            set file [open $result]
            set recorded [read -nonewline $file]
            close $file
        }
        verdict [expr {[lindex $recorded 0] eq "PASS" && [lindex $recorded 1] == $checksum}] \
            "constraints: $name [expr {[lindex $recorded 1] == $checksum ? "is the file that" : "is not the file that"}] OpenSTA read with the netlist, the Liberty of its corner and tpe_$corner.spef, result '$recorded' in $result"
    }
}

if {$failures} {
    puts "Hand-off check: $failures failed"
    exit 1
}
puts "Hand-off check: all passed"
