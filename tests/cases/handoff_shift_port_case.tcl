# Shift SDC that holds the scan_en port
# Puts back the port's case analysis of the block's own shift constraints in place of the scan flops'
# SE pins, in the slow shift SDC of the hand-off set copied to HANDOFF_CASE_DIR, for the hand-off
# check to reject.
set path $::env(HANDOFF_CASE_DIR)/tpe_shift_slow.sdc
set file [open $path]
set lines [split [read $file] \n]
close $file

# Drop every SE pin's line and hold the port where the first one was
set pin_case {^set_case_analysis 1 \[get_pins \{[^{}]+/SE\}\]$}
set first [lsearch -regexp $lines $pin_case]
if {$first < 0} {
    error "$path holds no SE pin"
}
set kept [lsearch -all -inline -not -regexp $lines $pin_case]
set kept [linsert $kept $first {set_case_analysis 1 [get_ports {scan_en}]}]
puts "Case: [expr {[llength $lines] - [llength $kept] + 1}] SE pin lines replaced by one on scan_en"

# Write the file in place of the link to the good one
file delete $path
set file [open $path w]
puts -nonewline $file [join $kept \n]
close $file
puts "Case: $path written"
