source flow/open.tcl
open_stage 1_floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]

proc on_grid {value origin step} { expr {$origin + round(($value - $origin) / $step) * $step} }

proc place_at {inst x y orientation} {
    global core_left core_bottom
    set x [on_grid $x $core_left 0.48]
    set y [on_grid $y $core_bottom 3.78]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

proc macro_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# partitions
# Each is turned so that its own south edge, which holds its pins at the east end, faces the band and the
# pins of all four gather at the die centre.
set beams [lsort -dictionary [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition} continue
    $inst getName
}]]
if {[llength $beams] != 4} { error "expected four partitions, found [llength $beams]" }
lassign [macro_size [$block findInst [lindex $beams 0]]] beam_width beam_height
set east [expr {$edge_gap_x + $beam_width + $channel}]
set north [expr {$die_height - $edge_gap_y - $beam_height}]
foreach name $beams {x y orientation} [list $edge_gap_x $north R0 $east $north MY $edge_gap_x $edge_gap_y MX $east $edge_gap_y R180] {
    set inst [$block findInst $name]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# band srams
# Two along each edge of the band's west part, pins facing its middle, where the input bus passes.
set band_bottom [expr {$edge_gap_y + $beam_height}]
set band_top $north
set factors [macros_named *u_factor* 3]
set north_row [list [macro_named *u_snap*] [lindex $factors 0]]
set south_row [lrange $factors 1 2]
lassign [macro_size [lindex $north_row 0]] sram_width sram_height
set x $band_sram_west
foreach upper $north_row lower $south_row {
    place_at $upper $x [expr {$band_top - $band_sram_gap - $sram_height}] R0
    place_at $lower $x [expr {$band_bottom + $band_sram_gap}] MX
    $upper setPlacementStatus FIRM
    $lower setPlacementStatus FIRM
    set x [expr {$x + $sram_width + $band_sram_spacing}]
}

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# the top's cells stay in the band, so the channels and the margins beside the partitions keep no rows
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < round($band_bottom * $dbu) || [$box yMax] > round($band_top * $dbu)} { odb::dbRow_destroy $row }
}

save_stage 2_macros
