source flow/open.tcl
open_stage 7_placed

# views of the placed partition for the top
file mkdir $build/abstract
if {$corners eq "slow_1p08V_125C"} {
    write_abstract_lef -bloat_occupied_layers $build/abstract/$level.lef
}
estimate_parasitics -placement
foreach corner $corners {
    write_timing_model -corner $corner -library_name ${level}_$corner $build/abstract/$level.$corner.lib
}
