source flow/open.tcl
open_stage 2_macros

# every signal pin on the east part of the south edge, which faces the band at the top
lassign [partition_pin_span] pin_west pin_east

# The clock pin stands alone in the middle of the span, at the trunk rule's width, since among pins four tracks
# apart the router narrowed 40 um of the clock's wire to reach it.
set clock_x [expr {round(($pin_west + $pin_east) / 2 / 0.48) * 0.48}]
place_pin -pin_name clk_core -layer Metal4 -location [list $clock_x 0.36] -pin_size {0.4 0.72} -force_to_die_boundary
set_io_pin_constraint -pin_names [get_ports *] -region bottom:$pin_west-$pin_east
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -min_distance $pin_spacing_tracks -min_distance_in_tracks \
    -exclude bottom:[expr {$clock_x - $clock_pin_clearance}]-[expr {$clock_x + $clock_pin_clearance}]

save_stage 3_pins
