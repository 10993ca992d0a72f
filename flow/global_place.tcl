source flow/open.tcl
open_stage 5_scan

if {$level eq "nsb_top"} {
    set density $top_density
} else {
    set density $beam_density
}
global_placement -timing_driven -density $density

save_stage 6_global_place
