# Functional ECO database with one banned cell put back

source [file join [file dirname [info script]] .. .. eco compare_db.tcl]
set banned [read_banned $::env(FIX_BANNED)]
read_db $::env(FIX_DB)
set block [ord::get_db_block]

# Find the first cell whose SLVT flavour is banned and has the same footprint
set found {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set flavour [regsub {_ASAP7_75t_(R|L)$} [$master getName] {_ASAP7_75t_SL}]
    if {$flavour ne [$master getName] && [dict exists $banned $flavour]
        && [[[ord::get_db] findMaster $flavour] getWidth] == [$master getWidth]} {
        set found [list $inst $master [[ord::get_db] findMaster $flavour]]
        break
    }
}
if {[llength $found] == 0} {
    error "Case: no cell has a banned SLVT flavour"
}

# Give it that flavour
lassign $found inst master banned_master
puts "Case: [$inst getName] from [$master getName] back to [$banned_master getName]"
$inst swapMaster $banned_master
write_db $::env(FIX_CASE_DB)
