# tpe constraints
# Read from the project's root. Time in ps, capacitance in fF.
source /opt/signoff/sdc.tcl
source constraints/clocks.sdc
source constraints/variation.sdc
source constraints/ports.sdc

# Ask the flow for 25 ps more hold on every input path than sign-off asks. Repair on the global
# routes left the west inputs 10 ps of hold at the fast corner, and extraction then took up to
# 19.5 ps of it, because their registers are clocked after the mean arrival that the budgets count
# from (run close16).
set input_min_delay [expr {$tpe_mode eq "flow" ? -25 : 0}]

source constraints/test.sdc
source constraints/west.sdc
source constraints/east.sdc
source constraints/ring.sdc
source constraints/resets.sdc
source constraints/crossings.sdc
