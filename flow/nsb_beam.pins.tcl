source flow/open.tcl
open_stage 2_macros

# every signal pin on the east part of the south edge, which faces the band at the top
lassign [partition_pin_span] pin_west pin_east
set_io_pin_constraint -pin_names [get_ports *] -region bottom:$pin_west-$pin_east
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -min_distance $pin_spacing_tracks -min_distance_in_tracks

save_stage 3_pins
