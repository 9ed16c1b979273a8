# Hand-off abstract

# Read the job's settings and the database
set handoff_dir $::env(HANDOFF_DIR)
set work_dir $::env(HANDOFF_WORK)
file mkdir $handoff_dir $work_dir
puts "Abstract: reading $::env(HANDOFF_DB)"
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc fail {message} {
    puts "FAIL abstract: $message"
    exit 1
}

# Find the reserved M7 tracks, every third from the die's west edge, and the channel that each
# needs: a wire's half width and one spacing on either side of its centre line
set m7 [$tech findLayer M7]
set keep [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]
set reserved {}
set index 0
foreach x [[$block findTrackGrid $m7] getGridX] {
    if {$index % 3 == 0} {
        lappend reserved $x
    }
    incr index
}
if {[llength $reserved] == 0} {
    fail "no M7 track grid"
}

# Remove the obstructions that kept the block's router off the reserved tracks. The abstract must
# leave those tracks open to the top level, and the database is not written back.
set removed 0
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7 && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]
            && [lsearch -exact -integer $reserved [expr {([$box xMin] + [$box xMax]) / 2}]] >= 0} {
        odb::dbObstruction_destroy $obstruction
        incr removed
    }
}
puts "Abstract: [llength $reserved] reserved M7 tracks, $removed of their obstructions left out of the abstract"

# Read the rectangles of one layer from a LEF file's macro, pins and obstructions alike, in database units
proc layer_rects {path layer} {
    global dbu
    set file [open $path]
    set rects {}
    set current ""
    set in_macro 0
    while {[gets $file line] >= 0} {
        if {[regexp {^MACRO\s} $line]} {
            set in_macro 1
        }
        if {!$in_macro} {
            continue
        }
        if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> current]} {
            continue
        }
        if {[regexp {^\s*(PIN|OBS|END|PORT|VIA)\M} $line]} {
            set current ""
        }
        if {$current eq $layer && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
            lappend rects [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]
        }
    }
    close $file
    return $rects
}

# Return the rectangles that reach into a reserved channel
proc in_channels {rects} {
    global reserved keep
    set clashes {}
    foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        set at [lsearch -integer -bisect $reserved [expr {$x1 + $keep - 1}]]
        if {$at >= 0 && [lindex $reserved $at] > $x0 - $keep} {
            lappend clashes $rect
        }
    }
    return $clashes
}

# Write every shape of the block as it is, and hold its M7 shapes out of the channels
set exact $work_dir/tpe_exact.lef
write_abstract_lef -bloat_factor 0 $exact
set exact_m7 [layer_rects $exact M7]
set clashes [in_channels $exact_m7]
if {[llength $clashes]} {
    fail "[llength $clashes] of [llength $exact_m7] M7 shapes of the block reach into a reserved channel, first at [lrange $clashes 0 2] (database units)"
}
puts "PASS abstract: [llength $exact_m7] M7 shapes of the block, none within [format %.3f [expr {double($keep) / $dbu}]] um of a reserved track's centre line"

# Write the abstract with every occupied layer obstructed over the block
set bloated $work_dir/tpe_bloated.lef
write_abstract_lef -bloat_occupied_layers $bloated

# Obstruct M7 in strips between the reserved channels instead, over the die's height
set strips {}
set west [$die xMin]
foreach x $reserved {
    set east [expr {max([$die xMin], $x - $keep)}]
    if {$east > $west} {
        lappend strips [list $west [$die yMin] $east [$die yMax]]
    }
    set west [expr {min([$die xMax], $x + $keep)}]
}
if {[$die xMax] > $west} {
    lappend strips [list $west [$die yMin] [$die xMax] [$die yMax]]
}
proc microns {value} {
    global dbu
    return [format %.10g [expr {double($value) / $dbu}]]
}
set file [open $bloated]
set lines [split [read $file] \n]
close $file
set abstract {}
set in_obstructions 0
set in_m7 0
set replaced 0
foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obstructions 1
    } elseif {$in_obstructions && [regexp {^\s*END\s*$} $line]} {
        set in_obstructions 0
    }
    if {$in_m7 && [regexp {^\s*RECT\s} $line]} {
        continue
    }
    set in_m7 0
    lappend abstract $line
    if {$in_obstructions && [regexp {^\s*LAYER\s+M7\s*;} $line]} {
        foreach strip $strips {
            lappend abstract "     RECT  [join [lmap value $strip { microns $value }]] ;"
        }
        set in_m7 1
        incr replaced
    }
}
if {$replaced != 1} {
    fail "expected one M7 obstruction in $bloated, found $replaced"
}
set file [open $handoff_dir/tpe.lef w]
puts -nonewline $file [join $abstract \n]
close $file

# Check the abstract: reserved channels open, every M7 shape of the block inside a strip
set abstract_m7 [layer_rects $handoff_dir/tpe.lef M7]
set clashes [in_channels $abstract_m7]
if {[llength $clashes]} {
    fail "[llength $clashes] M7 rectangles of tpe.lef reach into a reserved channel, first at [lrange $clashes 0 2] (database units)"
}
set abstract_m7 [lsort -integer -index 0 $abstract_m7]
set strip_west [lmap strip $abstract_m7 { lindex $strip 0 }]
set outside 0
foreach shape $exact_m7 {
    lassign $shape x0 y0 x1 y1
    set at [lsearch -integer -bisect $strip_west $x0]
    lassign [expr {$at >= 0 ? [lindex $abstract_m7 $at] : {0 0 0 0}}] sx0 sy0 sx1 sy1
    if {$at < 0 || $x1 > $sx1 || $y0 < $sy0 || $y1 > $sy1} {
        incr outside
    }
}
if {$outside} {
    fail "$outside M7 shapes of the block lie outside the abstract's M7 obstructions"
}
file delete $exact
set channel [microns [expr {2 * $keep}]]
puts "PASS abstract: tpe.lef obstructs M7 in [llength $abstract_m7] strips and leaves [llength $reserved] reserved channels $channel um wide open"

# Report the layers that the abstract obstructs and its pins
set obstructed {}
set in_obstructions 0
foreach line $abstract {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obstructions 1
    } elseif {$in_obstructions && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
        lappend obstructed $layer
    }
}
set pins [llength [lsearch -all -regexp $abstract {^\s*PIN\s}]]
set terms [llength [$block getBTerms]]
if {$pins != $terms} {
    fail "tpe.lef has $pins pins and the block $terms"
}
puts "PASS abstract: $handoff_dir/tpe.lef, [microns [$die dx]] x [microns [$die dy]] um, $pins pins, obstructions on [lsort -dictionary $obstructed]"
