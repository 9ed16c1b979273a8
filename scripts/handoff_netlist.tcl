# Hand-off netlist

# Read the job's settings and the database
set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir
puts "Netlist: reading $::env(HANDOFF_DB)"
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]

proc fail {message} {
    puts "FAIL netlist: $message"
    exit 1
}

# Leave out the masters without signal pins (taps, fill and decaps). They carry no logic, and the
# top level takes the block's layout from its GDS.
set used {}
foreach inst [$block getInsts] {
    dict incr used [[$inst getMaster] getName]
}
set physical {}
set left_out 0
dict for {name count} $used {
    set master [[ord::get_db] findMaster $name]
    set signals 0
    foreach term [$master getMTerms] {
        if {[$term getSigType] ni {POWER GROUND}} {
            incr signals
        }
    }
    if {$signals == 0} {
        lappend physical $name
        incr left_out $count
    }
}
set kept [expr {[llength [$block getInsts]] - $left_out}]
puts "Netlist: $left_out instances of [llength $physical] masters without signal pins left out: [lsort $physical]"

# Write the netlist without supply pins
set netlist $handoff_dir/tpe.v
write_verilog -remove_cells $physical $netlist

# Count the module's ports and instances in the file
set file [open $netlist]
set text [read $file]
close $file
set ports 0
foreach {match direction range names} [regexp -all -inline -line {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([^;]+);} $text] {
    set width 1
    if {[regexp {\[(\d+):(\d+)\]} $range -> high low]} {
        set width [expr {abs($high - $low) + 1}]
    }
    incr ports [expr {$width * [llength [split $names ,]]}]
}
set instances [regexp -all -line {^\s+[A-Za-z]\w*\s+(\\\S+|\w+)\s*\((\.|\);)} $text]
set signal_terms 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr signal_terms
    }
}
if {$ports != $signal_terms} {
    fail "tpe.v has $ports port bits and the block $signal_terms signal pins"
}
if {$instances != $kept} {
    fail "tpe.v has $instances instances, and $kept were to be kept"
}
foreach name $physical {
    if {[regexp -line "^\\s*[string map {* \\*} $name]\\s" $text]} {
        fail "tpe.v still has an instance of $name"
    }
}
puts "PASS netlist: $netlist, $ports port bits, $instances instances"
