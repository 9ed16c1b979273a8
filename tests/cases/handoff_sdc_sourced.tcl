# Hand-off SDC that sources the sign-off helper
# Adds the source line of release 1.0's constraints to the slow functional SDC of the hand-off set
# copied to HANDOFF_CASE_DIR, for the hand-off check to reject.
set path $::env(HANDOFF_CASE_DIR)/tpe_func_slow.sdc
set file [open $path]
set text [read $file]
close $file

# Write the file with the source line before its first command, in place of the link to the good one
set at [string first "\ncurrent_design " $text]
if {$at < 0} {
    error "$path has no current_design line"
}
file delete $path
set file [open $path w]
puts -nonewline $file [string replace $text $at $at "\nsource /opt/signoff/sdc.tcl\n"]
close $file
puts "Case: $path written with a source line"
