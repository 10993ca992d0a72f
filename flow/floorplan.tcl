source flow/open.tcl

read_views
read_verilog $build/synth.v
link_design $level
read_sdc $sdc
source $platform/setRC.tcl

# die and rows
if {$level eq "nsb_top"} {
    set master [[ord::get_db] findMaster $partition]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set width [expr {2 * [$master getWidth] / double($dbu) + $channel + 2 * $edge_gap}]
    set height [expr {2 * [$master getHeight] / double($dbu) + $band_height + 2 * $edge_gap}]
    set top_die [list 0 0 $width $height]
    set top_core [list $top_core_margin $top_core_margin [expr {$width - $top_core_margin}] [expr {$height - $top_core_margin}]]
    initialize_floorplan -die_area $top_die -core_area $top_core -site CoreSite
} else {
    initialize_floorplan -die_area $beam_die -core_area $beam_core -site CoreSite
}

# tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

if {$level eq "nsb_top"} {
    set_routing_layers -signal $top_signal_layers
} else {
    set_routing_layers -signal $beam_signal_layers
}

save_stage 1_floorplan
