# Placement without pins and pin placement
# Run the flow's first global placement, with the chains stitched after it, and its pin placement in
# one session, so that the libraries and the design are read once. Each step still writes its own
# database.
foreach step {global_place_skip_io io_placement} {
    source $::env(SCRIPTS_DIR)/$step.tcl
}
