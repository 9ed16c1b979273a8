# Scan chains crossed between two flops
# The westmost and the eastmost scan flop sit on chains of opposite strips. Their SI nets are
# swapped, so each chain runs on into the other. Written from SCAN_DB to SCAN_CASE_DB, for the scan
# shift check to reject.
read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# Find the scan flops farthest west and east
set west ""
set east ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] eq "NULL"} {
        continue
    }
    set x [lindex [$inst getLocation] 0]
    if {$west eq "" || $x < [lindex [$west getLocation] 0]} {
        set west $inst
    }
    if {$east eq "" || $x > [lindex [$east getLocation] 0]} {
        set east $inst
    }
}

# Swap their SI nets
set west_net [[$west findITerm SI] getNet]
set east_net [[$east findITerm SI] getNet]
[$west findITerm SI] disconnect
[$east findITerm SI] disconnect
[$west findITerm SI] connect $east_net
[$east findITerm SI] connect $west_net
puts "Case: SI of [$west getName] and [$east getName] swapped"
write_db $::env(SCAN_CASE_DB)
