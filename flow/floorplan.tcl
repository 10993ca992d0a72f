source flow/open.tcl

read_views
read_verilog $build/synth.v
link_design $level
read_sdc $sdc
source $platform/setRC.tcl

# cell area to come
# The synthesized area grows by the scan twins of the flops and by placement's buffers and sizing, which the
# last runs measured, and the rows are sized for the placed area at the level's utilization.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set synthesized 0.0
set scanned 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    set synthesized [expr {$synthesized + $area}]
    if {[dict exists $scan_twins [$master getName]]} {
        set twin [$db findMaster [dict get $scan_twins [$master getName]]]
        set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu) / $dbu}]
    }
    set scanned [expr {$scanned + $area}]
}
set placed [expr {$scanned * $placement_growth}]

# rows that each macro and its halo take, whole rows
# Every SRAM stands on the edge of its rows, the core's edge in a partition and the band's edge at the top, so
# it keeps a halo on its inner side only.
proc macro_rows_area {masters} {
    global macro_halo row_height dbu
    set area 0.0
    foreach master $masters {
        set width [expr {[$master getWidth] / double($dbu) + 2 * $macro_halo}]
        set height [expr {(ceil(([$master getHeight] / double($dbu) + $macro_halo) / $row_height) + 1) * $row_height}]
        set area [expr {$area + $width * $height}]
    }
    return $area
}

proc up_to {value step} { expr {ceil($value / $step - 1e-9) * $step} }

# die and rows
# The partition keeps the plan's width and release 1.2's 215 rows, and the top's band has 135 rows. Each prints
# the height that its cells at the plan's utilization would need.
set srams_placed [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; $inst getMaster }]
if {$level eq "nsb_top"} {
    set master [$db findMaster $partition]
    set srams_placed [lmap sram $srams_placed { if {[$sram getName] eq $partition} continue; set sram }]
    set width [expr {2 * [$master getWidth] / double($dbu) + $channel + 2 * $edge_gap_x}]
    set core_width [expr {$width - 2 * $top_core_margin}]
    set rows [expr {$placed / $band_utilization + [macro_rows_area $srams_placed]}]
    set needed [up_to [expr {$rows / $core_width + 2 * $macro_halo}] $row_height]
    set band_height [expr {$band_rows * $row_height}]
    puts [format "floorplan: band held at %d rows, %.2f um, where the cells at the band's utilization need %.2f um" \
        $band_rows $band_height $needed]
    set height [expr {2 * [$master getHeight] / double($dbu) + $band_height + 2 * $edge_gap_y}]
    set die [list 0 0 $width $height]
    set core [list $top_core_margin $top_core_margin [expr {$width - $top_core_margin}] [expr {$height - $top_core_margin}]]
} else {
    set core_width [expr {$beam_width - 2 * $beam_core_margin_x}]
    set rows [expr {$placed / $beam_utilization + [macro_rows_area $srams_placed]}]
    set needed [up_to [expr {$rows / $core_width}] $row_height]
    set core_height [expr {$beam_rows * $row_height}]
    puts [format "floorplan: partition held at %d rows, %.2f um, where the cells at the partition's utilization need %.2f um" \
        $beam_rows $core_height $needed]
    set height [expr {$core_height + 2 * $beam_core_margin_y}]
    set die [list 0 0 $beam_width $height]
    set core [list $beam_core_margin_x $beam_core_margin_y [expr {$beam_width - $beam_core_margin_x}] [expr {$height - $beam_core_margin_y}]]
}
puts [format "floorplan: %.0f um2 synthesized, %.0f with scan, %.0f placed, die %.2f x %.2f um, %.2f mm2" \
    $synthesized $scanned $placed [lindex $die 2] [lindex $die 3] [expr {[lindex $die 2] * [lindex $die 3] / 1e6}]]
initialize_floorplan -die_area $die -core_area $core -site CoreSite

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
