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
