# Macro, tap cell and power grid steps
# Run the flow's last three floorplan steps in one session, so that the libraries and the design are
# read once. Each step still writes its own database.
foreach step {macro_place tapcell pdn} {
    source $::env(SCRIPTS_DIR)/$step.tcl
}
