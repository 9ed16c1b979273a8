# Macro placement
# From west to east: ingress logic with the ring memory against bank column W, bank column W
# (banks 0 and 2, mirrored so that their pins face east), the shadow channel, bank column E
# (banks 1 and 3, pins facing west) and the waiter memory, mirrored so that its pins face the
# in-flight table. The columns stand flush with the core's north edge, so that no short rows are
# left above them. Every macro sits on the site grid with its M4 pins on track.

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]
set m4_pitch [expr {double([[[ord::get_db_tech] findLayer M4] getPitch]) / $dbu}]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

# Find the macros by master, and the banks' numbers from their instance names
set banks {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram_256x128 {
            regexp {u_bank\D*(\d+)} [$inst getName] -> number
            dict set banks $number $inst
        }
        fakeregfile_64x64 {
            set ring_memory $inst
        }
        fakeregfile_32x46 {
            set waiter_memory $inst
        }
    }
}
if {[lsort [dict keys $banks]] ne {0 1 2 3} || ![info exists ring_memory] || ![info exists waiter_memory]} {
    error "Macros: expected banks 0 to 3, a ring memory and a waiter memory, found [dict keys $banks]"
}
set bank_width [expr {double([[[dict get $banks 0] getMaster] getWidth]) / $dbu}]
set bank_height [expr {double([[[dict get $banks 0] getMaster] getHeight]) / $dbu}]

# Place the two columns, the shadow channel between them. The banks of a column stand ten M4
# tracks apart: stacked flush, the wire to the upper bank's lowest pin (rdata[0]) broke M4 spacing
# to the lower bank's obstruction, and the router never cleared it.
set west_x [expr {$core_left + round($::env(TPE_INGRESS_WIDTH) / $site_width) * $site_width}]
set east_x [expr {$west_x + round(($bank_width + $::env(TPE_CHANNEL_WIDTH)) / $site_width) * $site_width}]
set upper_y [expr {$core_top - $bank_height}]
set lower_y [expr {$upper_y - $bank_height - 10 * $m4_pitch}]
place_macro -macro_name [[dict get $banks 0] getName] -location [list $west_x $upper_y] -orientation MY -exact
place_macro -macro_name [[dict get $banks 2] getName] -location [list $west_x $lower_y] -orientation MY -exact
place_macro -macro_name [[dict get $banks 1] getName] -location [list $east_x $upper_y] -orientation R0 -exact
place_macro -macro_name [[dict get $banks 3] getName] -location [list $east_x $lower_y] -orientation R0 -exact

# Place the ring memory against column W, one halo away, with its pins on track below the north edge
set ring_width [expr {double([[$ring_memory getMaster] getWidth]) / $dbu}]
set ring_height [expr {double([[$ring_memory getMaster] getHeight]) / $dbu}]
set ring_x [expr {$west_x - round(($halo_x + $ring_width) / $site_width) * $site_width}]
set ring_y [expr {floor(($core_top - $ring_height) / $m4_pitch + 1e-6) * $m4_pitch}]
place_macro -macro_name [$ring_memory getName] -location [list $ring_x $ring_y] -orientation R0 -exact

# Place the waiter memory against column E, one halo away, flush with the north edge
set waiter_height [expr {double([[$waiter_memory getMaster] getHeight]) / $dbu}]
set waiter_x [expr {$east_x + round(($bank_width + $halo_x) / $site_width) * $site_width}]
set waiter_y [expr {floor(($core_top - $waiter_height) / $m4_pitch + 1e-6) * $m4_pitch}]
place_macro -macro_name [$waiter_memory getName] -location [list $waiter_x $waiter_y] -orientation MY -exact

# Report the places
foreach inst [concat [dict values $banks] $ring_memory $waiter_memory] {
    set box [$inst getBBox]
    puts [format "Macros: %s %s at (%.3f %.3f) to (%.3f %.3f)" [$inst getName] [$inst getOrient] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
