source flow/open.tcl
open_stage 3_pins

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# band rails and straps, with TopMetal2 over the whole die
# One pair of TopMetal1 straps sits in the middle of each channel, since only they join the TopMetal2 straps
# over the partitions to those over the band. The other pairs repeat from there across the band.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set beam_width [expr {[[[ord::get_db] findMaster $partition] getWidth] / double($dbu)}]
set channel_middle [expr {$edge_gap_x + $beam_width + $channel / 2}]
set pair_width [expr {2 * $strap_width + $strap_spacing}]
set strap_offset [expr {fmod($channel_middle - $core_left - $pair_width / 2, $strap_pitch)}]
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer TopMetal2 -width $top_strap_width -pitch $top_strap_pitch -offset [expr {$top_strap_pitch / 4}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# partitions land on TopMetal2 through their own TopMetal1 pins
define_pdn_grid -name partition -macro -cells $partition -voltage_domains CORE
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# srams, with Metal5 stripes across their upright Metal4 supply pins
define_pdn_grid -name sram -macro -cells $srams -voltage_domains CORE -halo $macro_halo
add_pdn_stripe -grid sram -layer Metal5 -width $metal5_strap_width -pitch $metal5_strap_pitch -offset [expr {$metal5_strap_pitch / 2}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 4_pdn
