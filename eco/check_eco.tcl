# Kit update ECO check

source [file join [file dirname [info script]] compare_db.tcl]

# Read both databases
puts "Check ECO: reading $::env(ECO_FROZEN_DB) and $::env(ECO_DB)"
set frozen_block [read_block $::env(ECO_FROZEN_DB)]
set eco_block [read_block $::env(ECO_DB)]
set banned [read_banned $::env(ECO_BANNED)]

# Record the frozen cells. Only logic cells, ties and macros count.
set frozen [dict get [cell_records $frozen_block] logic]
set frozen_banned [banned_cells $frozen $banned]
set total [dict size $frozen]
puts "Check ECO: frozen design holds $total cells and macros, [dict size $frozen_banned] of them banned"

# Compare the ECO cells with the frozen ones, leaving out the frozen banned ones
set eco [dict get [cell_records $eco_block] logic]
set changes [compare_cells $frozen $eco]
set added [llength [dict get $changes added]]
set resized [count_except [concat [dict get $changes resized] [dict get $changes resized_moved]] $frozen_banned]
set moved [count_except [dict get $changes moved] $frozen_banned]
set removed [count_except [dict get $changes removed] $frozen_banned]

# Judge the banned instances
set status [judge_banned $eco $banned]

# Judge the changes beyond the banned instances. Every added cell counts, the inner halves of split
# banned cells too, so the figure is an upper bound.
set changed [expr {$added + $resized + $moved + $removed}]
set limit [expr {$total * $::env(ECO_LIMIT_PERCENT) / 100.0}]
set percent [format "%.2f" [expr {100.0 * $changed / $total}]]
set summary "$changed of $total frozen cells ($percent%) beyond the [dict size $frozen_banned] banned ones: $added added, $resized resized, $moved moved, $removed removed"
if {$changed > $limit} {
    puts "FAIL changed: $summary, over $::env(ECO_LIMIT_PERCENT)%"
    set status 1
} else {
    puts "PASS changed: $summary, within $::env(ECO_LIMIT_PERCENT)%"
}
exit $status
