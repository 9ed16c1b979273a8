# Instance count and SLVT check
# Reads CELLS_DB and exits 1 when the SLVT share or the instance count misses its target.

# Fail when the database cannot be read
if {![info exists ::env(CELLS_DB)] || ![file readable $::env(CELLS_DB)]} {
    puts "FAIL cells: no readable database in CELLS_DB"
    exit 1
}
read_db $::env(CELLS_DB)
set block [ord::get_db_block]
puts "INFO cells: $::env(CELLS_DB), design [$block getName]"

# Count placed instances by kind, leaving out taps, fill and decaps
set macros 0
set cells 0
set slvt 0
set physical 0
set unplaced 0
array set kinds {scan 0 sequential 0 gates 0 logic 0 tree 0 hold 0 repair 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![$inst isPlaced]} {
        incr unplaced
    } elseif {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
              || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        incr physical
    } elseif {[$master isBlock]} {
        incr macros
    } else {
        incr cells
        if {[string match *_SL $name]} {
            incr slvt
        }

        # Sort by master, then by the name that the flow's repair and tree steps give their buffers
        set inst_name [$inst getName]
        if {[string match SDFH* $name]} {
            incr kinds(scan)
        } elseif {[regexp {^(DFF|DHL|DLL)} $name]} {
            incr kinds(sequential)
        } elseif {[string match ICG* $name]} {
            incr kinds(gates)
        } elseif {[regexp {^(clkbuf|clkload|delaybuf)} $inst_name]} {
            incr kinds(tree)
        } elseif {[regexp {^hold[0-9]+$} $inst_name]} {
            incr kinds(hold)
        } elseif {[regexp {^(place|wire|load_slew|rebuffer|split|input|output)[0-9]+$} $inst_name]} {
            incr kinds(repair)
        } else {
            incr kinds(logic)
        }
    }
}
set instances [expr {$cells + $macros}]
puts "INFO cells: $cells standard cells, $macros macros, $physical taps, fill and decaps left out, $unplaced not placed"
puts "INFO cells: $kinds(scan) scan flops, $kinds(sequential) other flops and latches, $kinds(gates) clock gates,\
    $kinds(logic) logic, $kinds(tree) clock tree, $kinds(hold) hold buffers, $kinds(repair) repair and port buffers"

# Hold SLVT to the specification's share of the standard cells
set slvt_limit 35.0
set slvt_share [expr {$cells > 0 ? 100.0 * $slvt / $cells : 100.0}]
set failures 0
if {$slvt_share <= $slvt_limit} {
    puts [format "PASS SLVT: %d of %d standard cells, %.3f%% (at most %.0f%%)" $slvt $cells $slvt_share $slvt_limit]
} else {
    puts [format "FAIL SLVT: %d of %d standard cells, %.3f%% (at most %.0f%%)" $slvt $cells $slvt_share $slvt_limit]
    incr failures
}

# Compare the instances, macros included, with the planned size
# The specification's figure of about 50,000 is an estimate. The planned size is the routed count
# of run gap16 (RTL 9905b2f) at INFLIGHT_ENTRIES 16, the smallest legal setting, as derived in the
# implementation specification, section Planned size. It is a routed count, so a database from
# before the clock tree falls under the window. CELLS_PLANNED gives another release's planned size.
set estimate 50000
set planned_instances [expr {[info exists ::env(CELLS_PLANNED)] ? $::env(CELLS_PLANNED) : 65655}]
set tolerance 10.0
set deviation [expr {100.0 * ($instances - $planned_instances) / $planned_instances}]
set over_estimate [expr {100.0 * ($instances - $estimate) / $estimate}]
puts [format "INFO instances: specification's estimate %d, planned %d, measured %d (%+.1f%% from the estimate)" \
    $estimate $planned_instances $instances $over_estimate]
if {$deviation > $tolerance} {
    set verdict "FAIL"
    set side "above"
} elseif {$deviation < -$tolerance} {
    set verdict "FAIL"
    set side "below"
} else {
    set verdict "PASS"
    set side "within"
}
puts [format "%s instances: %d, macros included, %+.1f%% from the planned %d, %s %.0f%%" \
    $verdict $instances $deviation $planned_instances $side $tolerance]
if {$verdict eq "FAIL"} {
    incr failures
}

# Report
if {$failures > 0} {
    puts "CELLS FAIL: $failures of 2 checks missed"
    exit 1
}
puts "CELLS PASS"
