# Scan flop held out of shift
# The scan flop nearest the core's centre has its SE pin moved from scan_en to a new tie-low cell,
# so it loads its functional input while the chain shifts. Its chain still traces whole. Written
# from SCAN_DB to SCAN_CASE_DB, for the scan shift simulation to reject.
read_db $::env(SCAN_DB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]

# Find the scan flop nearest the centre
set nearest ""
set nearest_distance 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] eq "NULL"} {
        continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $inst
        set nearest_distance $distance
    }
}

# Tie its SE low through a cell of its own
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] scan_case_tie]
$tie setLocation {*}[$nearest getLocation]
$tie setPlacementStatus PLACED
set low [odb::dbNet_create $block scan_case_low]
[$tie findITerm L] connect $low
[$nearest findITerm SE] disconnect
[$nearest findITerm SE] connect $low
puts "Case: SE of [$nearest getName] tied low"
write_db $::env(SCAN_CASE_DB)
