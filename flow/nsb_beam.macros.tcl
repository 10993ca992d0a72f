source flow/open.tcl
open_stage 1_floorplan

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# put a corner on the row and site grid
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

# banks and pilot store
# The read registers sit on each macro's pin edge, which faces the lanes and the interpolator in the middle.
set coef0 [macro_named *u_coef0*]
set coef1 [macro_named *u_coef1*]
set pilot [macro_named *u_pilot*]
lassign [macro_size $coef0] coef_width coef_height
lassign [macro_size $pilot] pilot_width pilot_height

set north [expr {$core_top - ceil($coef_height / $row_height) * $row_height}]
place_at $coef0 $core_left $north R0
place_at $pilot [expr {$core_left + 2 * $macro_halo + $coef_width}] $north R0
place_at $coef1 $core_left $core_bottom MX

# halos
foreach inst [list $coef0 $coef1 $pilot] { $inst setPlacementStatus FIRM }
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage 2_macros
