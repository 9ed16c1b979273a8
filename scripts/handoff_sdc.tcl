# Hand-off constraints

# Read the job's settings
set handoff_dir $::env(HANDOFF_DIR)
set work_dir $::env(HANDOFF_WORK)
file mkdir $handoff_dir $work_dir

proc fail {message} {
    puts "FAIL constraints: $message"
    exit 1
}

# Inline every project file that the SDC sources, in place of its source line. The installed
# sign-off helper stays a source line, because the top level's tools have it too. With drop_drivers,
# leave out set_driving_cell, which write_timing_model would count into every arc of the model.
proc resolve {path drop_drivers} {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
    set file [open $path]
    set lines [split [read $file] \n]
    close $file
    set text {}
    set command {}
    foreach line $lines {
        append command $line
        if {[regexp {\\$} $line]} {
            append command \n
            continue
        }
        if {$command eq ""} {
            lappend text ""
        } elseif {[regexp {^\s*source\s+(constraints/\S+)\s*$} $command -> sourced]} {
            lappend text "# Inlined from $sourced" {*}[resolve $sourced $drop_drivers] "# End of $sourced"
        } elseif {[regexp {^\s*source\s} $command] && ![regexp {^\s*source\s+/opt/signoff/sdc\.tcl\s*$} $command]} {
            fail "$path sources a file that this job does not know: $command"
        } elseif {$drop_drivers && [regexp {^\s*set_driving_cell\s} $command]} {
            lappend text "# Left out for the block's timing model: $command"
        } else {
            lappend text {*}[split $command \n]
        }
        set command {}
    }
    return $text
}

# Count the commands of one name in a resolved text, comments aside
proc count_commands {text name} {
    return [llength [lsearch -all -regexp $text "^\\s*$name\\s"]]
}

# Hold the scan flops' SE pins at 1 in a resolved text of mode shift, in place of the scan_en port
proc hold_scan_pins {text} {
    set port_case {^(\s*)set_case_analysis 1 \[get_ports scan_en\]\s*$}
    set found [lsearch -all -regexp $text $port_case]
    if {[llength $found] != 1} {
        fail "shift: expected one line that holds scan_en at 1, and found [llength $found]"
    }
    set at [lindex $found 0]
    regexp $port_case [lindex $text $at] -> indent
    return [lreplace $text $at $at \
        "${indent}# Held on the scan flops' SE pins, not on scan_en, to keep the clock gates' clock arcs" \
        "${indent}set_case_analysis 1 \[get_pins -of_objects \[get_cells -filter \"ref_name =~ SDF*\"\] -filter \"name == SE\"\]"]
}

# Check the release. Release 1.1 hands off each mode's port delays as numbers, written from the
# resolved file on the layout, so that file stays in the work folder.
set release [expr {[info exists ::env(HANDOFF_RELEASE)] ? $::env(HANDOFF_RELEASE) : "1.0"}]
if {$release ni {1.0 1.1}} {
    fail "HANDOFF_RELEASE must be 1.0 or 1.1, not '$release'"
}
set resolved_dir [expr {$release eq "1.0" ? $handoff_dir : $work_dir}]

# Write each mode's constraints as one file, and its copy for the timing models
foreach mode {func shift} {
    set entry constraints/$mode.sdc
    set handoff [resolve $entry 0]
    set views [resolve $entry 1]

    # Hold scan on the flops in release 1.1's shift set. A kit clock gate (ICGx1) whose SE is held
    # at 1 loses its only rising clock arc in OpenSTA, so the registers behind it would go untimed,
    # while sign-off times them.
    if {$release eq "1.1" && $mode eq "shift"} {
        set handoff [hold_scan_pins $handoff]
        set views [hold_scan_pins $views]
        puts "Constraints: shift holds scan_en's value on the scan flops' SE pins, and the port is left free"
    }

    set sources [lsearch -all -inline -regexp $handoff {^\s*source\s}]
    if {$sources ne [list {source /opt/signoff/sdc.tcl}]} {
        fail "$mode: expected one source line, of the sign-off helper, and found: $sources"
    }
    set drivers [count_commands $handoff set_driving_cell]
    if {$drivers == 0} {
        fail "$mode: $entry sets no driving cell, so the port drivers of the specification are missing"
    }
    if {[count_commands $views set_driving_cell] != 0} {
        fail "$mode: the copy for the timing models still sets a driving cell"
    }

    set file [open $resolved_dir/tpe_$mode.sdc w]
    puts $file "# tpe constraints, mode $mode"
    puts $file "# The project's sourced files are inlined, so it reads from any folder. Time in ps, capacitance in fF."
    puts $file [join $handoff \n]
    close $file
    set file [open $work_dir/views_$mode.sdc w]
    puts $file "# tpe constraints for the timing models, mode $mode, without port driving cells"
    puts $file [join $views \n]
    close $file

    puts "PASS constraints: $mode to $resolved_dir/tpe_$mode.sdc, [llength $handoff] lines, $drivers driving cells, and a copy without them in $work_dir/views_$mode.sdc"
}
