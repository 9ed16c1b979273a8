# Database comparison procedures

# Read a database into a session of its own
proc read_block {path} {
    if {![file exists $path]} {
        puts "FAIL input: $path does not exist"
        exit 1
    }
    set db [odb::dbDatabase_create]
    if {[catch {odb::read_db $db $path} message] || [$db getChip] eq "NULL"} {
        puts "FAIL input: cannot read $path: $message"
        exit 1
    }
    return [[$db getChip] getBlock]
}

# Read the banned cells, one master a line
proc read_banned {path} {
    set banned {}
    if {[catch {open $path} file]} {
        puts "FAIL banned: cannot read $path"
        exit 1
    }
    foreach line [split [read $file] "\n"] {
        if {$line ne "" && ![string match "#*" $line]} {
            dict set banned [lindex $line 0] 1
        }
    }
    close $file
    if {[dict size $banned] == 0} {
        puts "FAIL banned: $path lists no cell"
        exit 1
    }
    return $banned
}

# Sort cells into logic (with ties and macros), tap and fill. The fill step places fill and decap
# cells afresh, and tap and end cells never change.
proc cell_kind {inst} {
    set type [[$inst getMaster] getType]
    if {$type eq "CORE_SPACER"} {
        return fill
    }
    if {$type eq "CORE_WELLTAP" || [string match "ENDCAP*" $type]} {
        return tap
    }
    return logic
}

# Record each cell's master, location and orientation by name, for each kind
proc cell_records {block} {
    set records [dict create logic {} tap {} fill {}]
    foreach inst [$block getInsts] {
        dict set records [cell_kind $inst] [$inst getName] \
            [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $records
}

# Return the cells of banned masters, name and master, in their order
proc banned_cells {cells banned} {
    set found {}
    dict for {name record} $cells {
        set master [lindex $record 0]
        if {[dict exists $banned $master]} {
            dict set found $name $master
        }
    }
    return $found
}

# Judge the banned instances among the cells, and return 1 when there is one
proc judge_banned {cells banned} {
    set found [banned_cells $cells $banned]
    if {[dict size $found] == 0} {
        puts "PASS banned: no instance of the [dict size $banned] banned cells"
        return 0
    }
    set listed {}
    foreach {name master} [lrange $found 0 19] {
        lappend listed "$name ($master)"
    }
    set count [dict size $found]
    puts "FAIL banned: $count instance[expr {$count == 1 ? {} : {s}}] of banned cells: $listed"
    return 1
}

# Sort the cells of two records into added, removed, resized (other master), moved (same master,
# other location or orientation), and both resized and moved
proc compare_cells {old new} {
    set changes [dict create added {} removed {} resized {} moved {} resized_moved {}]
    dict for {name record} $new {
        if {![dict exists $old $name]} {
            dict lappend changes added $name
            continue
        }
        lassign [dict get $old $name] master location orient
        set placed [expr {$location ne [lindex $record 1] || $orient ne [lindex $record 2]}]
        if {$master ne [lindex $record 0]} {
            dict lappend changes [expr {$placed ? "resized_moved" : "resized"}] $name
        } elseif {$placed} {
            dict lappend changes moved $name
        }
    }
    dict for {name record} $old {
        if {![dict exists $new $name]} {
            dict lappend changes removed $name
        }
    }
    return $changes
}

# Count the names that a dictionary does not hold
proc count_except {names skip} {
    set count 0
    foreach name $names {
        if {![dict exists $skip $name]} {
            incr count
        }
    }
    return $count
}

# Name the wire decoder's operations by their codes
set wire_operations {}
foreach variable [info vars ::odb::dbWireDecoder_*] {
    dict set wire_operations [set $variable] [string range $variable [string length ::odb::dbWireDecoder_] end]
}

# Describe a net's wires by layer, point, via, patch and rule names, one path a line. The paths
# are sorted, so that the same shapes written in another order compare equal. A wire with a
# branch keeps its order, because a branch refers to a point by its place in the wire.
proc wire_text {decoder net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return ""
    }
    $decoder begin $wire
    set paths {}
    set path ""
    set branched 0
    while {[set operation [dict get $::wire_operations [$decoder next]]] ne "END_DECODE"} {
        switch $operation {
            PATH {
                lappend paths $path
                set path "[[$decoder getLayer] getName] [$decoder getWireType]"
            }
            JUNCTION - SHORT - VWIRE {
                lappend paths $path
                set path "$operation [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]"
                set branched 1
            }
            POINT {
                append path " p [$decoder getPoint]"
            }
            POINT_EXT {
                append path " e [$decoder getPoint_ext]"
            }
            VIA {
                append path " V [[$decoder getVia] getName]"
            }
            TECH_VIA {
                append path " v [[$decoder getTechVia] getName]"
            }
            RECT {
                set index [$decoder getJunctionId]
                append path " r"
                for {set offset 0} {$offset < 4} {incr offset} {
                    append path " [$wire getData [expr {$index + $offset}]]"
                }
            }
            ITERM {
                set iterm [$decoder getITerm]
                append path " i [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
            BTERM {
                append path " b [[$decoder getBTerm] getName]"
            }
            RULE {
                append path " n [[[$decoder getRule] getNonDefaultRule] getName]"
            }
            default {
                error "unknown wire operation $operation in [$net getName]"
            }
        }
    }
    lappend paths $path
    if {!$branched} {
        set paths [lsort $paths]
    }
    return [join $paths "\n"]
}
