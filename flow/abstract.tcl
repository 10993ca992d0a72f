source flow/open.tcl

# Views of a routed level, one corner a session, since a view written with several corners loaded takes the
# slow delays. At the top the session loads the partition's views of the same corner. The SDC is read without
# its driving cells, which name the slow library and would add that drive to every arc of every corner's view.
read_views
read_db $build/final.odb
file mkdir $build/abstract
set original [open $sdc]
set view_sdc $build/abstract/view.$corners.sdc
set copy [open $view_sdc w]
foreach line [split [read $original] \n] {
    if {![string match set_driving_cell* [string trim $line]]} { puts $copy $line }
}
close $original
close $copy
set ::clock_tree_built 1
read_sdc $view_sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

if {$corners eq "slow_1p08V_125C"} {
    write_abstract_lef -bloat_occupied_layers $build/abstract/$level.lef
}
read_spef $build/final.$corners.spef
write_timing_model -corner $corners -library_name ${level}_$corners $build/abstract/$level.$corners.lib
