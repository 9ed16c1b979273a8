# Functional ECO database with one unchanged cell moved

source [file join [file dirname [info script]] .. .. eco compare_db.tcl]
set kind $::env(FIX_CASE_KIND)
set start [dict get [cell_records [read_block $::env(FIX_START_DB)]] $kind]
read_db $::env(FIX_DB)
set block [ord::get_db_block]

# Move the first standard cell of the kind that the ECO left as it was by one placement site
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set moved ""
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {![string match "CORE*" [$master getType]] || ![dict exists $start $name]
        || [dict get $start $name] ne [list [$master getName] [$inst getLocation] [$inst getOrient]]} {
        continue
    }
    # Unlock a fixed cell for the move
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $site}] $y
    $inst setPlacementStatus $status
    puts "Case: $kind cell $name ([$master getName], $status) moved by one site from $x $y"
    set moved $name
    break
}
if {$moved eq ""} {
    error "Case: no $kind cell is left as it was"
}
write_db $::env(FIX_CASE_DB)
