# Timing repair after the clock tree

# Read the constraints again with the tree built: clocks propagate, and the port budgets count from
# the registers' mean clock arrival, which leaves the macros out
set ::clock_tree_built 1
source $::env(TPE_SDC)
estimate_parasitics -placement

# Give each macro a clock buffer of its own beside its clock pins. Hung directly on a register
# leaf, a macro loads that leaf and sits at the end of a long wire (up to 100 ps after the
# registers), and every data input then needs hold buffers.
set block [ord::get_db_block]
set macro_pins {}
foreach {iterm root} $::macro_clock_pins {
    dict lappend macro_pins [[$iterm getInst] getName] $iterm
}
set root_net [lindex $::macro_clock_pins 1]

# Clock the macros ahead of the registers that feed them, so that the macros' 50 ps of hold comes
# from the tree and not from buffers on every input. Their inputs and outputs keep over 500 ps of setup slack.
set macro_lead 40

proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc tree_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc tree_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return ""
}

proc mean_arrival {pins} {
    set total 0.0
    set count 0
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne ""} {
            set total [expr {$total + $arrival}]
            incr count
        }
    }
    return [expr {$count ? $total / $count : 0.0}]
}

set index 0
dict for {name iterms} $macro_pins {
    # Find the register leaf nearest the clock pin: a tree buffer output that drives register clock
    # pins, reached from the root through buffers only, so through no clock gate
    set box [[lindex $iterms 0] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set leaf ""
    set nets [list $root_net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        set registers 0
        foreach load [$net getITerms] {
            set inst [$load getInst]
            set master [[$inst getMaster] getName]
            if {[$load isInputSignal] && [regexp {^(BUF|INV)} $master]} {
                set output [output_pin $inst]
                if {$output ne "" && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            } elseif {[[$load getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} $master]} {
                set registers 1
            }
        }
        set driver [tree_driver $net]
        if {!$registers || $driver eq ""} {
            continue
        }
        lassign [$driver getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$leaf eq "" || $distance < $leaf_distance} {
            set leaf $net
            set leaf_distance $distance
        }
    }

    # Place a copy of that leaf's buffer at the clock pins, fed from the leaf's parent net
    set leaf_buffer [tree_driver $leaf]
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_macro_$index]
    set net [odb::dbNet_create $block clknet_macro_$index]
    incr index
    $net setSigType CLOCK
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    set tap [tree_input $leaf_buffer]
    foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $tap
            set buffer_input $iterm
        } elseif {[$iterm isOutputSignal]} {
            $iterm connect $net
        }
    }
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }

    # Registers that launch into the macro's inputs, and the latency that the macro should have
    set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
    set sources [get_fanin -to $inputs -startpoints_only -only_cells -flat]
    set launch_pins [get_pins -quiet -of_objects $sources -filter "lib_pin_name == CLK"]
    set target [expr {[mean_arrival $launch_pins] - $macro_lead}]

    # Move the buffer up the tree while the macro stays later than that by over half a stage
    set clock_pin [get_pins $name/[[[lindex $iterms 0] getMTerm] getName]]
    while 1 {
        estimate_parasitics -placement
        set latency [get_property $clock_pin arrival_max_rise]
        set driver [tree_driver $tap]
        if {$latency < $target + 20 || $driver eq "" || [tree_input $driver] eq ""} {
            break
        }
        set tap [tree_input $driver]
        $buffer_input disconnect
        $buffer_input connect $tap
    }
    puts [format "Clock tree: %s on %s from %s, %.0f ps at the slow corner for a target of %.0f ps" \
        $name [$buffer getName] [$tap getName] $latency $target]
}

# Give clock sinks far from their leaf buffer buffers of their own. The tree builder hung the ring
# reset synchronizer's flops at the south edge on leaves 130 um to the north, and the long wire gave
# their clock pins 106 ps of slew at TT (run close16), while the tree's other sinks lie within 60 um
# of their leaf. The new buffers hang on the leaf's parent net and step from its driver to the sinks
# at most 60 um apart.
set far_limit [ord::microns_to_dbu 80]
set step_limit [ord::microns_to_dbu 60]
set far_groups {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set leaf_buffer [tree_driver $net]
    if {$leaf_buffer eq "" || ![regexp {^BUF} [[$leaf_buffer getMaster] getName]]} {
        continue
    }
    lassign [$leaf_buffer getLocation] leaf_x leaf_y
    foreach load [$net getITerms] {
        set inst [$load getInst]
        if {![$load isInputSignal] || [[$inst getMaster] isBlock] || [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        if {abs($x - $leaf_x) + abs($y - $leaf_y) > $far_limit} {
            dict lappend far_groups [tree_input $leaf_buffer] [list $load $leaf_buffer]
        }
    }
}

set far_index 0
dict for {parent loads} $far_groups {
    # Find the sinks' centre and the parent's driver
    set sum_x 0
    set sum_y 0
    foreach entry $loads {
        lassign [[[lindex $entry 0] getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set centre_x [expr {$sum_x / [llength $loads]}]
    set centre_y [expr {$sum_y / [llength $loads]}]
    lassign [[tree_driver $parent] getLocation] start_x start_y
    set distance [expr {abs($centre_x - $start_x) + abs($centre_y - $start_y)}]
    set steps [expr {max(1, int(ceil(double($distance) / $step_limit)))}]

    # Place the buffers along the straight line from the driver, the last one at the sinks
    set master [[lindex $loads 0 1] getMaster]
    set tap $parent
    for {set step 1} {$step <= $steps} {incr step} {
        set buffer [odb::dbInst_create $block $master clkbuf_far_$far_index]
        set net [odb::dbNet_create $block clknet_far_$far_index]
        incr far_index
        $net setSigType CLOCK
        $buffer setLocation [expr {$start_x + ($centre_x - $start_x) * $step / $steps}] \
            [expr {$start_y + ($centre_y - $start_y) * $step / $steps}]
        $buffer setPlacementStatus PLACED
        foreach iterm [$buffer getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $tap
            } elseif {[$iterm isOutputSignal]} {
                $iterm connect $net
            }
        }
        set tap $net
    }

    # Move the sinks onto the last buffer
    foreach entry $loads {
        set load [lindex $entry 0]
        $load disconnect
        $load connect $tap
        puts [format "Clock tree: %s/%s moved from %s to %s, %d buffers over %.1f um" \
            [[$load getInst] getName] [[$load getMTerm] getName] [[lindex $entry 1] getName] [$tap getName] \
            $steps [ord::dbu_to_microns $distance]]
    }
}
estimate_parasitics -placement

# Repair setup and hold at both corners, then legalize
repair_timing_helper
detailed_placement
global_connect
check_placement -verbose

# Report the slack after repair, which the stage's own report, taken before this hook, does not show
report_worst_slack -max
report_worst_slack -min
report_tns
