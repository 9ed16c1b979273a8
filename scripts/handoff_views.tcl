# Hand-off timing views

# Read the job's settings. Each corner and mode has a session of its own: with several corners
# loaded, write_timing_model gave the fast view the slow corner's clock-to-output.
set handoff_dir $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
set mode [expr {[info exists ::env(HANDOFF_MODE)] ? $::env(HANDOFF_MODE) : "func"}]
set release [expr {[info exists ::env(HANDOFF_RELEASE)] ? $::env(HANDOFF_RELEASE) : "1.0"}]
set estimate [expr {[info exists ::env(HANDOFF_ESTIMATE)] && $::env(HANDOFF_ESTIMATE) eq "1"}]
file mkdir $handoff_dir
set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]

proc fail {message} {
    global corner mode
    puts "FAIL views ($corner, $mode): $message"
    exit 1
}

# Check the release and the mode. Release 1.0 has models of mode func only.
if {$release ni {1.0 1.1}} {
    fail "HANDOFF_RELEASE must be 1.0 or 1.1, not '$release'"
}
if {$mode ni [expr {$release eq "1.0" ? "func" : "func shift"}]} {
    fail "release $release has no models of mode '$mode'"
}

# Read the corner's libraries
source [file join [file dirname [info script]] handoff_corner.tcl]
puts "Views ($corner, $mode): $tag libraries read, macros at their typical view"

# Read the database
puts "Views ($corner, $mode): reading $::env(HANDOFF_DB)"
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]

# Give the supply layers the extraction rules' resistance, which the platform leaves at zero
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Find signal nets with two pins or more and no wire: none once the block is routed
set unrouted 0
set signal_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getITermCount] + [$net getBTermCount] < 2} {
        continue
    }
    incr signal_nets
    if {[$net getWire] eq "NULL"} {
        incr unrouted
    }
}

# Extract the routed block with OpenRCX in mode func, or estimate the placed one only when told to.
# The ECO names its own extraction rules in HANDOFF_RCX_RULES. Mode shift reads the corner's
# parasitics that mode func wrote.
set spef $handoff_dir/tpe_$corner.spef
set rules [expr {[info exists ::env(HANDOFF_RCX_RULES)] && $::env(HANDOFF_RCX_RULES) ne "" ? $::env(HANDOFF_RCX_RULES) : "$platform/rcx_patterns.rules"}]
if {$unrouted == 0} {
    if {$mode eq "func"} {
        puts "Views ($corner, $mode): $signal_nets signal nets routed, extracting with $rules"
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $rules
        write_spef $spef
    } elseif {[file exists $spef]} {
        puts "Views ($corner, $mode): $signal_nets signal nets routed, reading $spef of mode func"
    } else {
        fail "$spef is missing: mode func writes it first"
    }
    read_spef $spef
    set parasitics "extracted, $spef"

    # Require every driver with a load to be annotated. Unloaded outputs and the supplies have no wire.
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.} $annotation -> unannotated names partial]} {
        fail "cannot read the parasitic annotation report: $annotation"
    }
    set loaded {}
    foreach name $names {
        set pin [get_pins -quiet $name]
        set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
        if {[llength $net] && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
            lappend loaded $name
        }
    }
    if {[llength $loaded] || $partial} {
        fail "[llength $loaded] loaded drivers without parasitics ([lrange $loaded 0 4]) and $partial partly without"
    }
    puts "Views ($corner, $mode): every loaded driver annotated from $spef, [expr {$unannotated - [llength $loaded]}] unloaded or supply drivers without a wire"
} elseif {$estimate} {
    puts "Views ($corner, $mode): $unrouted of $signal_nets signal nets have no wire; estimating parasitics from placement, so the view is an estimate"
    estimate_parasitics -placement
    set parasitics "estimated from placement"
} else {
    fail "$unrouted of $signal_nets signal nets have no wire: the database is not routed, and no parasitics are written"
}

# Read the mode's constraints without port driving cells, from their own folder, counting every
# warning. write_timing_model would count the clock port's driver into every arc.
set sdc $::env(HANDOFF_SDC)
set ::clock_tree_built 1
set sdc_warnings [read_sdc_warnings $sdc]
if {[llength $sdc_warnings]} {
    fail "$sdc read with [llength $sdc_warnings] warnings: [lrange $sdc_warnings 0 4]"
}
puts "Views ($corner, $mode): constraints $sdc read"

# Check that no input has a driving cell and that both clocks propagate
set written [file tempfile written_sdc]
close $written
write_sdc -no_timestamp $written_sdc
set file [open $written_sdc]
set drivers [regexp -all -line {^set_driving_cell\s} [read $file]]
close $file
file delete $written_sdc
if {$drivers} {
    fail "$drivers inputs still have a driving cell"
}
foreach clock {core_clk ring_clk} {
    if {![[sta::find_clock $clock] is_propagated]} {
        fail "$clock is not propagated"
    }
}

# Report the corner's worst slack, derates and uncertainty included
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts [format "Views (%s, %s): worst setup slack %.1f ps, worst hold slack %.1f ps, parasitics %s" $corner $mode \
    [sta::time_sta_ui $setup] [sta::time_sta_ui $hold] $parasitics]

# Require a rising clock edge at every register clock pin
set registers [llength [all_registers -clock_pins]]
set unclocked [unclocked_registers]
if {[llength $unclocked]} {
    fail "[llength $unclocked] of $registers register clock pins reached by no rising clock edge, which the model would leave out ([lrange $unclocked 0 2])"
}
puts "Views ($corner, $mode): a rising clock edge reaches each of the $registers register clock pins"

# Write the block's timing model, named by corner in release 1.0 and by mode and corner after it
set library [expr {$release eq "1.0" ? "tpe_$corner" : "tpe_${mode}_$corner"}]
set model $handoff_dir/$library.lib
write_timing_model -library_name $library -cell_name tpe $model

# Turn the supply ports, which the model lists as inputs, into supply pins at the corner's voltage,
# as the abstract and the kit's cells have them
set file [open $model]
set text [read $file]
close $file
if {![regexp {\n\s*nom_voltage\s*:\s*([0-9.]+);\n} $text nominal voltage]} {
    fail "$model gives no nominal voltage"
}
set maps "\n  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0);"
set text [string map [list $nominal "$nominal$maps\n"] $text]
foreach {supply type} {VDD primary_power VSS primary_ground} {
    set pattern [string map [list SUPPLY $supply] {\n(\s*)pin\("SUPPLY"\) \{\s*direction : input;\s*capacitance : [0.]+;\s*\}}]
    set supply_pin [string map [list SUPPLY $supply TYPE $type NL \n] {NL\1pg_pin("SUPPLY") {NL\1  voltage_name : SUPPLY;NL\1  pg_type : TYPE;NL\1}}]
    set count [regsub $pattern $text $supply_pin text]
    if {$count != 1} {
        fail "$model lists $supply $count times as a plain input"
    }
}
set file [open $model w]
puts -nonewline $file $text
close $file

# Require timing arcs in the model
set arcs [regexp -all {timing\(\)} $text]
if {$arcs == 0} {
    fail "$model has no timing arcs"
}
puts "PASS views ($corner, $mode): $model with $arcs timing arcs and supplies VDD at $voltage V and VSS, parasitics $parasitics"
