# Scan shift check
# Reads SCAN_DB, builds in SCAN_WORK, and exits 1 on any miss or on any step that cannot run.

# Print and count each verdict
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

# Stop at once when a step cannot run
proc give_up {text} {
    puts "FAIL scan shift: $text"
    puts "SCAN SHIFT FAIL: the check could not run"
    exit 1
}

# Check the inputs
foreach name {SCAN_DB SCAN_WORK FLOW_HOME} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        give_up "$name is not set"
    }
}
if {![file readable $::env(SCAN_DB)]} {
    give_up "no readable database at $::env(SCAN_DB)"
}
foreach tool {yosys iverilog vvp timeout} {
    if {[auto_execok $tool] eq ""} {
        give_up "$tool is not installed"
    }
}
set work $::env(SCAN_WORK)
file mkdir $work

# Read the kit's typical libraries of the three thresholds, to tell flops, latches, buffers and
# inverters apart
set lib_files [lsort [glob -nocomplain \
    $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_{AO,OA,INVBUF,SIMPLE,SEQ}_{R,L,SL}VT_TT_nldm_*.lib*]]
if {[llength $lib_files] != 15} {
    give_up "found [llength $lib_files] of the 15 typical ASAP7 libraries under $::env(FLOW_HOME)"
}
suppress_message STA 1212
foreach lib_file $lib_files {
    read_liberty $lib_file
}
read_db $::env(SCAN_DB)
set block [ord::get_db_block]
puts "INFO scan shift: $::env(SCAN_DB), design [$block getName], [llength [$block getInsts]] instances"

# Sort each master into scan flop, other flop, latch, buffer, inverter or other, with its pins
set kinds {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[dict exists $kinds $name]} {
        continue
    }
    set kind other
    set in_pin ""
    set out_pin ""
    set cell [sta::find_liberty_cell $name]
    if {$cell ne "NULL" && $cell ne ""} {
        if {[$cell is_buffer] || [$cell is_inverter]} {
            set kind [expr {[$cell is_buffer] ? "buffer" : "inverter"}]
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {POWER GROUND}} {
                    if {[$mterm getIoType] eq "INPUT"} {
                        set in_pin [$mterm getName]
                    } else {
                        set out_pin [$mterm getName]
                    }
                }
            }
        } else {
            foreach arc_set [$cell timing_arc_sets] {
                set role [$arc_set role]
                if {$role eq "Reg Clk to Q"} {
                    set kind [expr {[$master findMTerm SI] ne "NULL" ? "scan" : "flop"}]
                    set in_pin SI
                    set out_pin [[$arc_set to] bus_name]
                } elseif {$role eq "Latch D to Q"} {
                    set kind latch
                    set in_pin [[$arc_set from] bus_name]
                    set out_pin [[$arc_set to] bus_name]
                }
            }
        }
    }
    dict set kinds $name [list $kind $in_pin $out_pin]
}

# Return the chain elements that a net reaches through buffers and inverters: scan flops at SI,
# latches at D and scan_out ports, each with the inversion of its path
proc reached {start_net} {
    global kinds
    set found {}
    set queue [list $start_net 0]
    set seen [dict create [$start_net getId] 1]
    while {[llength $queue]} {
        set queue [lassign $queue net inverted]
        foreach bterm [$net getBTerms] {
            if {[string match {scan_out\[*\]} [$bterm getName]]} {
                lappend found [list port [$bterm getName] $inverted]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            lassign [dict get $kinds [[$inst getMaster] getName]] kind in_pin out_pin
            if {[[$iterm getMTerm] getName] ne $in_pin} {
                continue
            }
            if {$kind in {scan latch}} {
                lappend found [list $kind $inst $inverted]
            } elseif {$kind in {buffer inverter}} {
                set next [[$inst findITerm $out_pin] getNet]
                if {$next ne "NULL" && ![dict exists $seen [$next getId]]} {
                    dict set seen [$next getId] 1
                    lappend queue $next [expr {$inverted ^ ($kind eq "inverter")}]
                }
            }
        }
    }
    return $found
}

# Count the scan flops
set scan_flops 0
set other_flops {}
foreach inst [$block getInsts] {
    set kind [lindex [dict get $kinds [[$inst getMaster] getName]] 0]
    if {$kind eq "scan"} {
        incr scan_flops
    } elseif {$kind eq "flop"} {
        lappend other_flops [$inst getName]
    }
}
puts "INFO scan shift: $scan_flops scan flops, [llength $other_flops] flops without scan: [join [lrange $other_flops 0 3] ", "][expr {[llength $other_flops] > 4 ? ", ..." : ""}]"

# Follow each chain from scan_in through SI pins, buffers, inverters and latches to its scan_out
set chain_count 8
set chain_of {}
set chained 0
set lengths {}
set table {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port "scan_in\[$chain\]"
    set bterm [$block findBTerm $port]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set length 0
    set latches 0
    set inverted 0
    set last $port
    set ending [expr {$bterm eq "NULL" ? "has no port" : ($net eq "NULL" ? "has no net" : "")}]
    while {$net ne "NULL"} {
        set found [reached $net]
        if {[llength $found] != 1} {
            set ending [expr {[llength $found] ? "forks after $last into [llength $found] elements" : "breaks after $last"}]
            break
        }
        lassign [lindex $found 0] kind element path_inverted
        set inverted [expr {$inverted ^ $path_inverted}]
        if {$kind eq "port"} {
            if {$element ne "scan_out\[$chain\]"} {
                set ending "ends at $element"
            }
            break
        }
        set name [$element getName]
        if {[dict exists $chain_of $name]} {
            set ending "meets $name again, from chain [dict get $chain_of $name]"
            break
        }
        dict set chain_of $name $chain
        lassign [dict get $kinds [[$element getMaster] getName]] kind in_pin out_pin
        if {$kind eq "scan"} {
            incr length
            incr chained
        } else {
            incr latches
        }
        set inverted [expr {$inverted ^ [string match *N $out_pin]}]
        set last $name
        set net [[$element findITerm $out_pin] getNet]
        if {$net eq "NULL"} {
            set ending "breaks at the open $out_pin of $name"
        }
    }
    set polarity [expr {$inverted ? "inverting" : "non-inverting"}]
    if {$ending eq ""} {
        verdict 1 "chain $chain: $port to scan_out\[$chain\], $length flops, $latches [expr {$latches == 1 ? "latch" : "latches"}], $polarity"
    } else {
        verdict 0 "chain $chain: $port $ending, after $length flops and $latches latches"
    }
    lappend lengths $length
    append table "$chain $length $inverted\n"
}

# Hold every scan flop to one chain, and the chains to the specification's 10% of each other
verdict [expr {$chained == $scan_flops}] "chains: $chained of $scan_flops scan flops on a chain"
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
verdict [expr {$shortest > 0 && $longest <= 1.1 * $shortest}] "chains: lengths $shortest to $longest (within 10%)"
if {$failures} {
    puts "SCAN SHIFT FAIL: $failures structure checks missed, no simulation"
    exit 1
}
set table_file [open $work/chains.txt w]
puts -nonewline $table_file $table
close $table_file

# Write the netlist without taps, fill and decaps, and list the masters that need a model
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals [lmap mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} continue
            set mterm
        }]
        if {![llength $signals]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $work/tpe.v
set masters [lsort -unique [lmap inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {$name in $physical} continue
    set name
}]]

# Take the macros and the clock gate from the project's own models, the other cells from the
# kit's Liberty functions through Yosys
set own_models [lsort [glob sim/*.sv]]
set own_modules {}
foreach model $own_models {
    set file [open $model]
    foreach {match module} [regexp -all -inline -line {^module\s+(\w+)} [read $file]] {
        lappend own_modules $module
    }
    close $file
}
set derived [lmap name $masters { if {$name in $own_modules} continue; set name }]
set yosys_script [open $work/cells.ys w]
foreach lib_file $lib_files {
    puts $yosys_script "read_liberty -ignore_miss_func $lib_file"
}
puts $yosys_script "select [join $derived]"
puts $yosys_script "opt -purge"
puts $yosys_script "write_verilog -noattr -selected $work/cells.v"
close $yosys_script
puts "INFO scan shift: [llength $derived] cell models derived, [expr {[llength $masters] - [llength $derived]}] taken from sim/"
if {[catch {exec timeout 300 yosys -q -l $work/cells.log -s $work/cells.ys >@ stdout 2>@ stdout} message]} {
    give_up "Yosys could not derive the cell models: $message"
}
set file [open $work/cells.v]
set written [regexp -all -inline -line {^module\s+(\w+)} [read $file]]
close $file
set missing [lmap name $derived { if {$name in $written} continue; set name }]
if {[llength $missing]} {
    give_up "no Liberty function for [llength $missing] masters: [lrange $missing 0 9]"
}

# Compile the bench with the netlist and the models
set compile_log $work/compile.log
if {[catch {exec timeout 600 iverilog -g2012 -o $work/shift.vvp -s tpe_scan_shift_tb \
                scripts/scan_shift_tb.sv $work/tpe.v $work/cells.v {*}$own_models >& $compile_log} message]} {
    set file [open $compile_log]
    puts [read $file]
    close $file
    give_up "Icarus could not compile the netlist: $message"
}
set file [open $compile_log]
set compile_output [string trim [read $file]]
close $file
if {$compile_output ne ""} {
    puts $compile_output
    give_up "Icarus printed [llength [split $compile_output \n]] lines while compiling"
}

# Simulate, and read every line that the bench prints
puts "INFO scan shift: simulating in shift mode (scan_en 1, test_mode 1, both resets held high, both clocks at 100 MHz in phase)"
set start [clock seconds]
set simulation [open "|timeout 1200 vvp -n $work/shift.vvp +chains=$work/chains.txt 2>@1"]
set results {}
set edges 0
set passed 0
set unparsed {}
while {[gets $simulation line] >= 0} {
    puts $line

    # Keep the results, pass over progress and the simulator's own lines, and note any other line
    switch -regexp -matchvar match -- $line {
        {^SHIFT start: (\d+) edges } {
            set edges [lindex $match 1]
        }
        {^SHIFT chain (\d+): length (\d+), (\S+), (\d+) cycles compared, (\d+) mismatches, (\d+) unknown$} {
            dict set results [lindex $match 1] [lrange $match 2 end]
        }
        {^SHIFT PASS: \d+ chains$} {
            set passed 1
        }
        {^SHIFT (progress|miss|FAIL)\M} -
        {^FATAL: } -
        {^\s+Time: } -
        {: \$finish called at } {
        }
        default {
            lappend unparsed $line
        }
    }
}
set status [catch {close $simulation} message]
puts "INFO scan shift: simulation took [expr {[clock seconds] - $start}] s"
if {$status} {
    verdict 0 "simulation: vvp ended with an error ([lindex [split $message \n] 0])"
}
verdict [expr {[llength $unparsed] == 0}] "simulation: lines not understood: [llength $unparsed][expr {[llength $unparsed] ? ", the first: [lindex $unparsed 0]" : ""}]"

# Hold each chain's simulated shift to its traced length and polarity, compared from the edge that
# fills it to the last
verdict [expr {$edges > $longest}] "shift: $edges edges, more than the longest chain's $longest"
foreach {chain length inverted} [split [string trim $table]] {
    set polarity [expr {$inverted ? "inverting" : "non-inverting"}]
    if {![dict exists $results $chain]} {
        verdict 0 "shift: chain $chain has no result"
        continue
    }
    lassign [dict get $results $chain] simulated_length simulated_polarity compared mismatches unknowns
    verdict [expr {$simulated_length == $length && $simulated_polarity eq $polarity
                   && $compared == $edges - $length + 1
                   && $mismatches == 0 && $unknowns == 0}] \
        "shift: chain $chain, $length flops, $polarity, $compared cycles compared, $mismatches mismatches, $unknowns unknown"
}
verdict $passed "shift: the bench [expr {$passed ? "reported" : "did not report"}] SHIFT PASS"

# Report
if {$failures} {
    puts "SCAN SHIFT FAIL: $failures checks missed"
    exit 1
}
puts "SCAN SHIFT PASS"
