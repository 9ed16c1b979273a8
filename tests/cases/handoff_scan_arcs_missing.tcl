# Shift model without two scan arcs
# Drops the clock-to-output arc of scan_out[3] and the setup arc of scan_in[5] from the slow shift
# model of the hand-off set copied to HANDOFF_CASE_DIR, for the hand-off check to reject.
set path $::env(HANDOFF_CASE_DIR)/tpe_shift_slow.lib
set file [open $path]
set text [read $file]
close $file

# Return the text without the first timing group of one type under a pin
proc drop_arc {text pin type} {
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0} {
        error "the model has no pin $pin"
    }
    set next_pin [string first "pin(\"" $text [expr {$start + 1}]]
    set at [string first "timing()" $text $start]
    while {$at >= 0 && ($next_pin < 0 || $at < $next_pin)} {
        set depth 0
        for {set end [string first "\{" $text $at]} {$end < [string length $text]} {incr end} {
            set character [string index $text $end]
            if {$character eq "\{"} {
                incr depth
            } elseif {$character eq "\}" && [incr depth -1] == 0} {
                break
            }
        }
        if {[regexp "timing_type\\s*:\\s*$type\\M" [string range $text $at $end]]} {
            puts "Case: $type arc of $pin dropped"
            return [string replace $text $at $end ""]
        }
        set at [string first "timing()" $text $end]
    }
    error "the model has no $type arc at $pin"
}

# Drop the two arcs and write the model in place of the link to the good one
set text [drop_arc $text {scan_out[3]} rising_edge]
set text [drop_arc $text {scan_in[5]} setup_rising]
file delete $path
set file [open $path w]
puts -nonewline $file $text
close $file
puts "Case: $path written"
