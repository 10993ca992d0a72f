source flow/settings.tcl
set_thread_count $threads
set corners {slow_1p08V_125C fast_1p32V_m40C}
if {[info exists ::env(CORNERS)]} { set corners $::env(CORNERS) }
set beams {u_beam0 u_beam1 u_beam2 u_beam3}
set mode func
if {[info exists ::env(MODE)]} { set mode $::env(MODE) }
# the top's layout, which a metal-only fix's checks take from its own folder
set top_build build/nsb_top
if {[info exists ::env(TOP_BUILD)]} { set top_build $::env(TOP_BUILD) }
set output build/layout_checks
if {[info exists ::env(LAYOUT_OUTPUT)]} { set output $::env(LAYOUT_OUTPUT) }
file mkdir $output

# views
read_lef $tech_lef
read_lef $cell_lef
foreach sram $srams { read_lef $kit/sg13g2_sram/lef/$sram.lef }
define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner build/grade/$corner/sg13g2_stdcell.lib
    foreach sram $srams { read_liberty -corner $corner build/grade/$corner/$sram.lib }
}

# both levels' routed netlists, flattened under the top
read_verilog build/$partition/final.v
read_verilog $top_build/final.v
link_design -hier nsb_top

# parasitics of each level, extracted for each corner
foreach corner $corners {
    read_spef -corner $corner $top_build/final.$corner.spef
    foreach beam $beams { read_spef -corner $corner -path $beam build/$partition/final.$corner.spef }
}

# committed constraints of the mode, behind the built tree
set ::clock_tree_built 1
read_sdc constraints/nsb_top.$mode.sdc
set_propagated_clock [all_clocks]

# a test case's changes, to see the checks fail
if {[info exists ::env(CASE)]} { source $::env(CASE) }
