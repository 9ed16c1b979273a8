# Routed design with a wire on a reserved track
# The top level keeps every third M7 track for its own bus. Written from the routed database
# (FLOW_DB) to FLOW_CASE_DB, with one signal wire laid along a reserved track, for the floorplan
# check to reject.
read_db $::env(FLOW_DB)
set block [ord::get_db_block]
set m7 [[ord::get_db_tech] findLayer M7]
set core [$block getCoreArea]

# Take the reserved track nearest the core's centre
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
set index 0
foreach x [[$block findTrackGrid $m7] getGridX] {
    if {$index % 3 == 0 && $x >= $centre} {
        break
    }
    incr index
}

# Lay a 10 um wire on it, on a net of its own
set net [odb::dbNet_create $block reserved_track_probe]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath $m7 ROUTED
set y [expr {([$core yMin] + [$core yMax]) / 2}]
$encoder addPoint $x $y
$encoder addPoint $x [expr {$y + 10 * [$block getDefUnits]}]
$encoder end
puts "Case: wire of net [$net getName] on M7 track $index at x [expr {double($x) / [$block getDefUnits]}] um"
write_db $::env(FLOW_CASE_DB)
