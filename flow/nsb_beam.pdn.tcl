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

# rails and straps, with the supply pins on TopMetal1 for the top to land on
# Metal5 stays free for signals over the cells, since the input bus needs it.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset [expr {$strap_pitch / 4}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# srams
# Their supply pins run upright on Metal4, so close Metal5 stripes cross them and join the TopMetal1 straps.
define_pdn_grid -name sram -macro -cells $srams -voltage_domains CORE -halo $macro_halo
add_pdn_stripe -grid sram -layer Metal5 -width $metal5_strap_width -pitch $metal5_strap_pitch -offset [expr {$metal5_strap_pitch / 2}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 4_pdn
