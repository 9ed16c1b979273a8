# Functional ECO check

source [file join [file dirname [info script]] compare_db.tcl]

# Read both databases
set start_time [clock seconds]
puts "Check fix: reading $::env(FIX_START_DB) and $::env(FIX_DB)"
set start_block [read_block $::env(FIX_START_DB)]
set fix_block [read_block $::env(FIX_DB)]
set banned [read_banned $::env(FIX_BANNED)]

# Compare the cells of each kind
set start [cell_records $start_block]
set fix [cell_records $fix_block]
foreach kind {logic tap fill} {
    set changes($kind) [compare_cells [dict get $start $kind] [dict get $fix $kind]]
    set count($kind) [dict size [dict get $start $kind]]
}
puts "Check fix: start design holds $count(logic) cells and macros, $count(tap) tap cells, $count(fill) fill and decap cells"

# Compare the wires of the signal nets
set decoder [odb::dbWireDecoder]
set both 0
set rerouted 0
set added_nets 0
puts "Check fix: comparing the wires of [llength [$fix_block getNets]] nets"
foreach net [$fix_block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set start_net [$start_block findNet [$net getName]]
    if {$start_net eq "NULL"} {
        incr added_nets
        continue
    }
    incr both
    if {[wire_text $decoder $net] ne [wire_text $decoder $start_net]} {
        incr rerouted
    }
}
set removed_nets 0
foreach net [$start_block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$fix_block findNet [$net getName]] eq "NULL"} {
        incr removed_nets
    }
}

# Judge the banned instances
set status [judge_banned [dict get $fix logic] $banned]

# Judge the unchanged cells, which must keep their places
set moved [dict get $changes(logic) moved]
if {[llength $moved] > 0} {
    set listed {}
    foreach name [lrange $moved 0 9] {
        lassign [dict get $start logic $name] master location orient
        lassign [dict get $fix logic $name] - fix_location fix_orient
        lappend listed "$name ($master) $location $orient to $fix_location $fix_orient"
    }
    puts "FAIL moved: [llength $moved] unchanged cell[expr {[llength $moved] == 1 ? {} : {s}}] moved: $listed"
    set status 1
} else {
    puts "PASS moved: no cell that kept its master moved"
}

# Judge the tap cells, which must neither change nor move
set taps {}
foreach change {removed resized moved resized_moved} {
    lappend taps {*}[dict get $changes(tap) $change]
}
if {[llength $taps] > 0} {
    puts "FAIL taps: [llength $taps] of $count(tap) tap cells moved, changed or removed: [lrange $taps 0 9]"
    set status 1
} else {
    puts "PASS taps: all $count(tap) tap cells in place"
}

# Print the changes
foreach change {added removed resized moved resized_moved} {
    foreach kind {logic tap fill} {
        set number($kind,$change) [llength [dict get $changes($kind) $change]]
    }
}
puts "Check fix: cells added $number(logic,added)"
puts "Check fix: cells removed $number(logic,removed)"
puts "Check fix: cells resized [expr {$number(logic,resized) + $number(logic,resized_moved)}]"
puts "Check fix: cells moved [expr {$number(logic,moved) + $number(logic,resized_moved)}], $number(logic,resized_moved) of them resized"
puts "Check fix: nets rerouted $rerouted of the $both signal nets in both, $added_nets nets added, $removed_nets removed"
puts [format "Check fix: fill and decap cells, not logic changes, %d added, %d removed, %d moved or changed" \
    $number(fill,added) $number(fill,removed) \
    [expr {$number(fill,moved) + $number(fill,resized) + $number(fill,resized_moved)}]]
puts "Check fix: tap cells added $number(tap,added)"
puts "Check fix: done in [expr {[clock seconds] - $start_time}] s"
exit $status
