# Incremental routing after an ECO

# Record every instance's master, place and orientation, and every net's pins
proc eco_record {block} {
    set cells {}
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    set nets {}
    foreach net [$block getNets] {
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        dict set nets [$net getName] [lsort $pins]
    }
    return [list $cells $nets]
}

# Legalize only new and changed cells: hold every other cell in place
proc eco_legalize {block record} {
    set cells [lindex $record 0]
    set held {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $cells $name] && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement
}

# Destroy the wires of every net whose pins changed or moved, and return how many
proc eco_destroy_changed {block record} {
    lassign $record cells nets
    set destroyed 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
            continue
        }
        set pins {}
        set moved 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set name [$inst getName]
            lappend pins "$name/[[$iterm getMTerm] getName]"
            if {![dict exists $cells $name]} {
                set moved 1
                continue
            }
            lassign [dict get $cells $name] master location orient
            if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]
                || [[[ord::get_db] findMaster $master] getWidth] != [[$inst getMaster] getWidth]} {
                set moved 1
            }
        }
        if {$moved || ![dict exists $nets [$net getName]] || [dict get $nets [$net getName]] ne [lsort $pins]} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
    }
    return $destroyed
}

# Route what has no detailed wires. A pin without an access point on an untouched net (DRT-1231)
# stops the router, so destroy that net's wires too and route again. The error carries only its
# code, so the pins are read from the logs that match log_pattern.
proc eco_detailed_route {block drc_report log_pattern label} {
    set route_args [list -output_drc $drc_report -verbose 1 -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]
    for {set attempt 1} {1} {incr attempt} {
        if {![catch {detailed_route {*}$route_args} message]} {
            return
        }
        set pins {}
        if {[string match "*DRT-1231*" $message]} {
            foreach log [glob -nocomplain $log_pattern] {
                set file [open $log]
                lappend pins {*}[regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $file]]
                close $file
            }
        }
        if {$attempt == 3 || [llength $pins] == 0} {
            error "$label: detailed routing failed: $message"
        }
        foreach {whole pin} $pins {
            set iterm [$block findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getWire] ne "NULL"} {
                puts "$label: DRT-1231 on $pin, destroying the wires of [[$iterm getNet] getName]"
                odb::dbWire_destroy [[$iterm getNet] getWire]
            }
        }
    }
}

# Put delay cells in front of every data pin whose hold slack stays under the margin, one a pass,
# and return how many. The resizer judges a hold buffer by the setup slack of the whole driving net,
# so an endpoint on a net that also feeds setup-critical logic keeps its miss (RSZ-0064). The
# command in update, if any, runs at the start of each pass.
proc eco_hold_endpoints {margin delay_cell max_passes label {update ""}} {
    set inserted 0
    for {set pass 1} {$pass <= $max_passes} {incr pass} {
        if {$update ne ""} {
            uplevel #0 $update
        }
        set endpoints {}
        foreach path [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
                          -slack_max $margin] {
            set pin [get_property $path endpoint]
            if {[get_property $pin direction] eq "input"} {
                dict set endpoints $pin [get_property $path slack]
            }
        }
        if {[dict size $endpoints] == 0} {
            break
        }
        puts "$label: pass $pass, [dict size $endpoints] hold endpoints under the margin, worst [tcl::mathfunc::min {*}[dict values $endpoints]] ps"
        dict for {pin slack} $endpoints {
            insert_buffer -buffer_cell $delay_cell -load_pins $pin \
                -buffer_name eco_hold_$inserted -net_name eco_hold_net_$inserted
            incr inserted
        }
    }
    return $inserted
}

# Read a globally routed ECO database, route it in detail, place the fill cells again and write it
proc eco_route_database {database output drc_report log_pattern label} {
    read_db $database
    set block [ord::get_db_block]
    source $::env(PLATFORM_DIR)/fastroute.tcl
    eco_detailed_route $block $drc_report $log_pattern $label
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement
    write_db $output
}
