source flow/open.tcl
open_stage 2_macros

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]
set beam_height [expr {[[[ord::get_db] findMaster $partition] getHeight] / double($dbu)}]
set band_bottom [expr {$edge_gap_y + $beam_height}]
set band_top [expr {$die_height - $edge_gap_y - $beam_height}]

# channelizer, core clock and scan inputs at the band's west end; framer, link clock and scan outputs at its east end
set west [get_ports {clk_core rst_core_n s_axis_* scan_en scan_mode scan_in[*]}]
set east [get_ports {clk_link rst_link_n m_axis_* scan_out[*]}]
set_io_pin_constraint -pin_names $west -region left:$band_bottom-$band_top
set_io_pin_constraint -pin_names $east -region right:$band_bottom-$band_top
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -min_distance $pin_spacing_tracks -min_distance_in_tracks

save_stage 3_pins
