# Hand-off constraints in OpenSTA

# Read the job's settings
set handoff_dir $::env(HANDOFF_DIR)
set work_dir $::env(HANDOFF_WORK)
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set result $work_dir/sta_${mode}_$corner.txt
file delete $result

proc fail {message} {
    global corner mode
    puts "FAIL sta ($corner, $mode): $message"
    exit 1
}

# Read the corner's libraries and the hand-off netlist and parasitics
source [file join [file dirname [info script]] handoff_corner.tcl]
read_verilog $handoff_dir/tpe.v
link_design tpe
read_spef $handoff_dir/tpe_$corner.spef
puts "STA ($corner, $mode): $tag libraries, tpe.v and tpe_$corner.spef read"

# Read the hand-off constraints from their folder, counting every warning
set sdc $handoff_dir/tpe_${mode}_$corner.sdc
set sdc_warnings [read_sdc_warnings $sdc]
if {[llength $sdc_warnings]} {
    fail "$sdc read with [llength $sdc_warnings] warnings: [lrange $sdc_warnings 0 4]"
}
puts "STA ($corner, $mode): $sdc read"

# Require a rising clock edge at every register clock pin
set registers [llength [all_registers -clock_pins]]
set unclocked [unclocked_registers]
if {[llength $unclocked]} {
    fail "[llength $unclocked] of $registers register clock pins reached by no rising clock edge ([lrange $unclocked 0 2])"
}
puts "STA ($corner, $mode): a rising clock edge reaches each of the $registers register clock pins"

# Read the slack through each port here and under the block's own constraints in OpenROAD
proc read_slacks {path} {
    set file [open $path]
    set slacks {}
    foreach line [split [read -nonewline $file] \n] {
        dict set slacks [lindex $line 1] [lrange $line 2 3]
    }
    close $file
    return $slacks
}
set checked $work_dir/sta_slacks_${mode}_$corner.txt
write_port_slacks $checked
set here [read_slacks $checked]
set reference [read_slacks $work_dir/slacks_${mode}_$corner.txt]

# Compare them: the netlist's ports are those of the database less its supply ports, and their
# slacks are equal within 0.01 ps
set missing [lmap name [dict keys $here] { if {![dict exists $reference $name]} { set name } else continue }]
set extra [lmap name [dict keys $reference] { if {![dict exists $here $name]} { set name } else continue }]
if {[llength $missing] || [lsort $extra] ne {VDD VSS}} {
    fail "the netlist's ports differ from the database's: [llength $missing] missing there ([lrange $missing 0 3]), and [llength $extra] there besides ([lrange $extra 0 3])"
}
set tolerance 0.01
set largest 0.0
set differing {}
dict for {name slacks} $here {
    foreach value $slacks expected [dict get $reference $name] {
        if {$value eq $expected} {
            continue
        }
        if {[string is double -strict $value] && [string is double -strict $expected]} {
            set difference [expr {abs($value - $expected)}]
            set largest [expr {max($largest, $difference)}]
            if {$difference <= $tolerance} {
                continue
            }
        }
        lappend differing "$name $value (expected $expected)"
    }
}
if {[llength $differing]} {
    fail "[llength $differing] slacks differ by more than $tolerance ps, first [lrange $differing 0 3]"
}

# Record the pass with the checksum of the constraints that earned it
set file [open $sdc rb]
set checksum [zlib crc32 [read $file]]
close $file
set file [open $result w]
puts $file [list PASS $checksum [expr {[dict size $here] - 1}] $largest]
close $file
puts [format "PASS sta (%s, %s): tpe_%s_%s.sdc loads in OpenSTA without warnings, clocks all %d registers, and the worst setup and hold slack through each of %d ports and of the block equal those under the block's own constraints within %.4f ps" \
    $corner $mode $mode $corner $registers [expr {[dict size $here] - 1}] $largest]
