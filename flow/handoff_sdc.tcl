source flow/open.tcl

# The hand-off SDC of one mode, written out with every value resolved, so that the integrator's timing reads it
# without the sign-off helper that the project's SDCs source. The port budgets are set against the register
# whose clock arrival lies nearest the mean at all three corners of the routed layout, as in sign-off, and the
# written file names that register's clock pin. MODE names the mode, OUTPUT the file.
set corners {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}
set mode $::env(MODE)
read_views
read_db $build/final.odb
foreach corner $corners { read_spef -corner $corner $build/final.$corner.spef }
set ::clock_tree_built 1
read_sdc constraints/$level.$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(OUTPUT)
