# Floorplan and scan check
# Holds the placed database (FLOW_DB) and the flow's settings to the specification's floorplan and
# scan targets, and exits 1 on any miss. The starting utilization is taken from the synthesized
# database (FLOW_SYNTH_DB), before scan flops, buffers and taps were added.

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

# Read the flow's settings
set settings {}
set config [open flow/config.mk]
foreach line [split [read $config] \n] {
    if {[regexp {^(?:override\s+)?(?:export\s+)?(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $config
verdict [expr {[dict get $settings TPE_ASPECT_RATIO] == 1.5}] "settings: aspect ratio [dict get $settings TPE_ASPECT_RATIO] (1.5)"
verdict [expr {[dict get $settings TPE_UTILIZATION] == 0.50}] "settings: starting utilization [dict get $settings TPE_UTILIZATION] (0.50)"
verdict [expr {[dict get $settings TPE_SCAN_CHAINS] == 8}] "settings: [dict get $settings TPE_SCAN_CHAINS] scan chains (8)"
verdict [expr {[dict get $settings MIN_ROUTING_LAYER] eq "M2" && [dict get $settings MAX_ROUTING_LAYER] eq "M7"}] \
    "settings: signal layers [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER] (M2 to M7)"
verdict [expr {[dict get $settings IO_PLACER_H] eq "M4 M6" && [dict get $settings IO_PLACER_V] eq "M5"}] \
    "settings: pin layers [dict get $settings IO_PLACER_H] on west and east, [dict get $settings IO_PLACER_V] on south"

# Read the placed design
read_db $::env(FLOW_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# Die 1.5 times as tall as wide
set ratio [expr {double([$die dy]) / [$die dx]}]
verdict [expr {abs($ratio - 1.5) < 0.001}] [format "outline: die %.3f x %.3f um, height / width %.4f (1.5)" [um [$die dx]] [um [$die dy]] $ratio]

# Starting utilization: synthesized cells and macros over the core
set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $::env(FLOW_SYNTH_DB)
set start_area 0.0
foreach inst [[[$synth_db getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    set start_area [expr {$start_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set start [expr {$start_area / $core_area}]
verdict [expr {abs($start - 0.50) <= 0.01}] [format "utilization: starting %.1f%% of a %.3f x %.3f um core (50%% within 1 point), synthesized cells and macros, no taps" \
    [expr {100.0 * $start}] [um [$core dx]] [um [$core dy]]]

# Report the placed utilization, with and without taps
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set placed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr placed
    }
}
puts [format "INFO utilization now %.1f%% without taps, %.1f%% with them; %d cells, %.1f um2 of macros" \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}] [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}] \
    $placed $macro_area]

# Find the macros by master, and the banks' numbers from their names
set banks {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram_256x128 {
            regexp {u_bank\D*(\d+)} [$inst getName] -> number
            dict set banks $number $inst
        }
        fakeregfile_64x64 {
            set ring_memory $inst
        }
        fakeregfile_32x46 {
            set waiter_memory $inst
        }
    }
}
verdict [expr {[lsort [dict keys $banks]] eq {0 1 2 3} && [info exists ring_memory] && [info exists waiter_memory]}] \
    "macros: banks [lsort [dict keys $banks]], a ring memory and a waiter memory"
set macros [concat [dict values $banks] [expr {[info exists ring_memory] ? $ring_memory : {}}] \
    [expr {[info exists waiter_memory] ? $waiter_memory : {}}]]

# Macro orientation: column W mirrored, column E as drawn, the small memories' pins facing the logic
set expected [dict create 0 MY 2 MY 1 R0 3 R0]
dict for {number inst} $banks {
    verdict [expr {[$inst getOrient] eq [dict get $expected $number]}] "orientation: bank $number [$inst getOrient] ([dict get $expected $number])"
}
if {[info exists ring_memory]} {
    verdict [expr {[$ring_memory getOrient] eq "R0"}] "orientation: ring memory [$ring_memory getOrient] (R0, pins west)"
}
if {[info exists waiter_memory]} {
    verdict [expr {[$waiter_memory getOrient] eq "MY"}] "orientation: waiter memory [$waiter_memory getOrient] (MY, pins east)"
}

# Columns: banks 0 and 2 west, 1 and 3 east, a channel of 14 to 20 um between them
if {[dict size $banks] == 4} {
    set west [[[dict get $banks 0] getBBox] xMin]
    set east [[[dict get $banks 1] getBBox] xMin]
    set channel [um [expr {$east - [[[dict get $banks 0] getBBox] xMax]}]]
    verdict [expr {[[[dict get $banks 2] getBBox] xMin] == $west && [[[dict get $banks 3] getBBox] xMin] == $east}] "columns: banks 0 and 2 share column W, banks 1 and 3 column E"
    verdict [expr {$channel >= 14.0 && $channel <= 20.0}] [format "columns: shadow channel %.3f um (14 to 20)" $channel]
    if {[info exists ring_memory]} {
        verdict [expr {[[$ring_memory getBBox] xMax] <= $west}] "columns: ring memory west of column W"
    }
    if {[info exists waiter_memory]} {
        verdict [expr {[[$waiter_memory getBBox] xMin] >= [[[dict get $banks 1] getBBox] xMax]}] "columns: waiter memory east of column E"
    }
}

# North edge: the bank columns flush, each lower bank ten M4 tracks under the upper one, the smaller
# memories within one M4 track, where their pins land on track
set m4_pitch [[$tech findLayer M4] getPitch]
dict for {number inst} $banks {
    set upper [expr {$number < 2}]
    if {$upper} {
        verdict [expr {[[$inst getBBox] yMax] == [$core yMax]}] "north edge: bank $number flush with the core"
    } else {
        set above [dict get $banks [expr {$number - 2}]]
        set gap [expr {[[$above getBBox] yMin] - [[$inst getBBox] yMax]}]
        verdict [expr {$gap == 10 * $m4_pitch}] [format "north edge: bank %d %.3f um under bank %d (ten M4 tracks)" $number [um $gap] [expr {$number - 2}]]
    }
}
foreach inst [concat [expr {[info exists ring_memory] ? $ring_memory : {}}] [expr {[info exists waiter_memory] ? $waiter_memory : {}}]] {
    set gap [expr {[$core yMax] - [[$inst getBBox] yMax]}]
    verdict [expr {$gap >= 0 && $gap < $m4_pitch}] [format "north edge: %s %.3f um below the core edge (under one M4 pitch)" [$inst getName] [um $gap]]
}

# Placement grid: fixed, on the site grid, M4 pins on track
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set m4_offset [lindex [[$block findTrackGrid [$tech findLayer M4]] getGridY] 0]
foreach inst $macros {
    set box [$inst getBBox]
    set on_site [expr {([$box xMin] - [$core xMin]) % $site_width == 0}]
    set on_track [expr {([$box yMin] + 12 - $m4_offset) % $m4_pitch == 0}]
    verdict [expr {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER} && $on_site && $on_track && \
        [$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}] \
        "grid: [$inst getName] [$inst getPlacementStatus], inside the core, on the site grid and its M4 pins on track"
}

# Keep-outs: no row within the halo of a macro and no two macros overlapping. Once every cell sits
# on a row, no cell within the halo either; global placement alone may still overlap it.
lassign [dict get $settings MACRO_PLACE_HALO] halo_x halo_y
set halo_x [expr {round($halo_x * $dbu)}]
set halo_y [expr {round($halo_y * $dbu)}]
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [$row_height dy]
set legal 1
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ([lindex [$inst getLocation] 1] - [$core yMin]) % $row_height != 0} {
        set legal 0
        break
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo_x}]
    set x1 [expr {[$box xMax] + $halo_x}]
    set y0 [expr {[$box yMin] - $halo_y}]
    set y1 [expr {[$box yMax] + $halo_y}]
    set rows 0
    foreach row [$block getRows] {
        set r [$row getBBox]
        if {[$r xMin] < $x1 && [$r xMax] > $x0 && [$r yMin] < $y1 && [$r yMax] > $y0} {
            incr rows
        }
    }
    set overlaps 0
    set cells 0
    foreach other [$block getInsts] {
        set o [$other getBBox]
        if {[[$other getMaster] isBlock]} {
            if {$other ne $inst && [$o xMin] < [$box xMax] && [$o xMax] > [$box xMin] && [$o yMin] < [$box yMax] && [$o yMax] > [$box yMin]} {
                incr overlaps
            }
        } elseif {[$o xMin] < $x1 && [$o xMax] > $x0 && [$o yMin] < $y1 && [$o yMax] > $y0} {
            incr cells
        }
    }
    verdict [expr {$rows == 0 && $overlaps == 0 && (!$legal || $cells == 0)}] [format "keep-out: %s clear for %.1f x %.1f um around it: %d rows, %d macros, %d cells%s" \
        [$inst getName] [um $halo_x] [um $halo_y] $rows $overlaps $cells [expr {$legal ? "" : " (not yet legalized)"}]]
}

# Pins by edge and layer
set sides {
    left  {M4 M6} {db_* dfq_* dsc_*}
    right {M4 M6} {atq_* atc_*}
    bottom {M5}   {rri_* rro_* core_clk ring_clk core_rst_n ring_rst_n scan_* test_mode}
}
foreach {side layers patterns} $sides {
    set count 0
    set wrong {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set matched 0
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                set matched 1
            }
        }
        if {!$matched} continue
        incr count
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [[$box getTechLayer] getName]
                switch $side {
                    left   { set edge [expr {[$box xMin] == [$die xMin]}] }
                    right  { set edge [expr {[$box xMax] == [$die xMax]}] }
                    bottom { set edge [expr {[$box yMin] == [$die yMin]}] }
                }
                if {!$edge || $layer ni $layers} {
                    lappend wrong "[$bterm getName] on $layer"
                }
            }
        }
        if {[llength [$bterm getBPins]] == 0} {
            lappend wrong "[$bterm getName] unplaced"
        }
    }
    verdict [expr {$count > 0 && [llength $wrong] == 0}] "pins: $count pins of $patterns on the $side edge, on $layers[expr {[llength $wrong] ? ", not: [lrange $wrong 0 4]" : ""}]"
}

# core_clk at the middle of the south edge, within one M5 pitch
set clock_port [$block findBTerm core_clk]
set off_middle [$die dx]
if {$clock_port ne "NULL" && [llength [$clock_port getBPins]]} {
    set clock_box [lindex [[lindex [$clock_port getBPins] 0] getBoxes] 0]
    set off_middle [expr {abs(([$clock_box xMin] + [$clock_box xMax]) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0)}]
}
verdict [expr {$off_middle <= [[$tech findLayer M5] getPitch]}] [format "pins: core_clk %.3f um from the middle of the south edge" [um $off_middle]]

# Supplies: pins on M9 only, nothing else on M8 or M9
foreach net {VDD VSS} {
    set layers {}
    foreach bterm [[$block findNet $net] getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend layers [[$box getTechLayer] getName]
            }
        }
    }
    verdict [expr {[llength $layers] > 0 && [lsort -unique $layers] eq "M9"}] "supplies: $net pins on [lsort -unique $layers] (M9)"
}

# Read every routed signal wire: the layers it uses and the x extents of its M7 shapes
set m7 [$tech findLayer M7]
set half_width [expr {[$m7 getWidth] / 2}]
set signal_layers {}
set signal_m7 {}
set decoder [odb::dbWireDecoder]
set wire_ops [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
set point_ops [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]
set via_ops [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net getSigType] in {POWER GROUND} || $wire eq "NULL"} continue
    $decoder begin $wire
    set layer NULL
    set x 0
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in $wire_ops} {
            set layer [$decoder getLayer]
            dict set signal_layers [$layer getName] 1
        } elseif {$opcode in $point_ops} {
            set x [lindex [$decoder getPoint] 0]
            if {$layer eq $m7} {
                lappend signal_m7 [list [expr {$x - $half_width}] [expr {$x + $half_width}] "[$net getName] wire"]
            }
        } elseif {$opcode in $via_ops} {
            set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [[$decoder getVia] getTechVia] : [$decoder getTechVia]}]
            foreach via_box [$via getBoxes] {
                set via_layer [$via_box getTechLayer]
                if {[$via_layer getType] eq "ROUTING"} {
                    dict set signal_layers [$via_layer getName] 1
                }
                if {$via_layer eq $m7} {
                    lappend signal_m7 [list [expr {$x + [$via_box xMin]}] [expr {$x + [$via_box xMax]}] "[$net getName] via"]
                }
            }
            set layer [$decoder getLayer]
        }
    }
}

# Signal wires: none on M8 or M9
set high [lmap layer [dict keys $signal_layers] { if {$layer in {M8 M9 Pad}} { set layer } else continue }]
verdict [expr {[llength $high] == 0}] "routing: signal wires on [expr {[dict size $signal_layers] ? [lsort [dict keys $signal_layers]] : "no layer yet"}], none on M8 or M9"

# Reserved M7 tracks: each obstructed over the die, and no block shape within a spacing of one
set keep [expr {$half_width + [$m7 getSpacing]}]
set reserved {}
set index 0
foreach x [[$block findTrackGrid $m7] getGridX] {
    if {$index % 3 == 0} {
        lappend reserved $x
    }
    incr index
}
set obstructed {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M7" && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
        dict set obstructed [expr {([$box xMin] + [$box xMax]) / 2}] 1
    }
}
set missing [lmap x $reserved { if {![dict exists $obstructed $x]} { set x } else continue }]
verdict [expr {[llength $reserved] > 0 && [llength $missing] == 0}] \
    "reserved tracks: [expr {[llength $reserved] - [llength $missing]}] of [llength $reserved] reserved M7 tracks obstructed over the die"

# Collect every M7 shape of the block: supply wires and vias, signal wires, pins and macro views
set shapes {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                set via_x [lindex [$box getViaXY] 0]
                foreach via_box [$via getBoxes] {
                    if {[$via_box getTechLayer] eq $m7} {
                        lappend shapes [list [expr {$via_x + [$via_box xMin]}] [expr {$via_x + [$via_box xMax]}] "[$net getName] via"]
                    }
                }
            } elseif {[$box getTechLayer] eq $m7} {
                lappend shapes [list [$box xMin] [$box xMax] "[$net getName] strap"]
            }
        }
    }
}
lappend shapes {*}$signal_m7
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] eq $m7} {
                lappend shapes [list [$box xMin] [$box xMax] "[$bterm getName] pin"]
            }
        }
    }
}
foreach inst $macros {
    foreach box [[$inst getMaster] getObstructions] {
        if {[$box getTechLayer] eq $m7} {
            lappend shapes [list [[$inst getBBox] xMin] [[$inst getBBox] xMax] "[$inst getName] view"]
        }
    }
}
set clashes {}
set reserved [lsort -integer $reserved]
foreach shape $shapes {
    lassign $shape x0 x1 owner
    set at [lsearch -integer -bisect $reserved [expr {$x1 + $keep - 1}]]
    if {$at >= 0 && [lindex $reserved $at] > $x0 - $keep} {
        lappend clashes $owner
    }
}
verdict [expr {[llength $clashes] == 0}] "reserved tracks: [llength $shapes] M7 shapes of the block, [llength $clashes] within a spacing of a reserved track[expr {[llength $clashes] ? ": [lrange $clashes 0 4]" : ""}]"

# Scan chains: follow each from scan_in through buffers, SI and QN, and the lockup latch, to scan_out
set chain_lengths {}
set chained 0
for {set chain 0} {$chain < [dict get $settings TPE_SCAN_CHAINS]} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$scan_in eq "NULL" ? "NULL" : [$scan_in getNet]}]
    set length 0
    set lockups 0
    set ended 0
    set steps 0
    while {$net ne "NULL" && [incr steps] < 100000} {
        # Search the buffer tree below the net for the next chain element
        set next "NULL"
        set found {}
        set nets [list $net]
        while {[llength $nets]} {
            set nets [lassign $nets current]
            if {[lsearch -exact [lmap bterm [$current getBTerms] { $bterm getName }] "scan_out\[$chain\]"] >= 0} {
                set ended 1
            }
            foreach iterm [$current getITerms] {
                set term [[$iterm getMTerm] getName]
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {$term eq "SI"} {
                    lappend found SI [[$inst findITerm QN] getNet]
                } elseif {$term eq "D" && [string match DLL* $master]} {
                    lappend found D [[$inst findITerm Q] getNet]
                } elseif {$term eq "A" && [regexp {^(BUF|INV|HB)} $master]} {
                    lappend nets [[$inst findITerm Y] getNet]
                }
            }
        }
        if {$ended || [llength $found] != 2} {
            break
        }
        lassign $found kind net
        if {$kind eq "SI"} {
            incr length
        } else {
            incr lockups
        }
    }
    lappend chain_lengths $length
    incr chained $length
    verdict [expr {$ended && $length > 0}] "chains: chain $chain runs from scan_in\[$chain\] to scan_out\[$chain\] through $length flops and $lockups lockup latches"
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
set shortest [tcl::mathfunc::min {*}$chain_lengths]
set longest [tcl::mathfunc::max {*}$chain_lengths]
verdict [expr {$shortest > 0 && $longest <= 1.1 * $shortest}] "chains: lengths $shortest to $longest (within 10%)"
verdict [expr {$chained == $scan_flops}] "chains: $chained of $scan_flops scan flops stitched"

if {$failures} {
    puts "Floorplan check: $failures failed"
    exit 1
}
puts "Floorplan check: all passed"
