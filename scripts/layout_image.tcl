# Layout picture
# Reads LAYOUT_DB and writes LAYOUT_PNG at LAYOUT_WIDTH pixels, with cells, macros and pins shown,
# or with LAYOUT_CONGESTION set, the global router's congestion map over the cells.
# openroad runs it without its GUI, and it shows the GUI to draw, which needs an X display.

if {![gui::enabled]} {
    read_db $::env(LAYOUT_DB)

    # Route globally again for the congestion map, with the flow's layers and adjustment
    if {[info exists ::env(LAYOUT_CONGESTION)]} {
        set_routing_layers -signal M2-M7 -clock M4-M7
        set_global_routing_layer_adjustment M2-M7 0.25
        global_route -congestion_iterations 30 -allow_congestion
    }
    gui::show "source [info script]" false
} else {

# Show cells, macros and pins, with the supply straps hidden
gui::clear_highlights -1
gui::clear_selections
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# Show the congestion map over the cells, without the wires
if {[info exists ::env(LAYOUT_CONGESTION)]} {
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
}

# Fit the whole die into the requested width
set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
set resolution [expr {$width / $::env(LAYOUT_WIDTH)}]
save_image -resolution $resolution $::env(LAYOUT_PNG)
puts "Layout picture: $::env(LAYOUT_PNG)"

}
