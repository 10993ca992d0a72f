# gatesyn script: gatesyn tools/synth_units.tcl TOP FILE_LIST SDC OUTPUT_DIR UNITS [BLACK_BOX ..]
# The options of synth.tcl, with the modules in UNITS kept in place, so that the cell usage is given by unit.
lassign $argv top file_list sdc output_dir units
set black_boxes [lrange $argv 5 end]
set grade build/grade/slow_1p08V_125C
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef

set threads 8
if {[info exists ::env(THREADS)]} { set threads $::env(THREADS) }
set_thread_count $threads

# libraries
read_liberty $grade/sg13g2_stdcell.lib
read_liberty $grade/RM_IHPSG13_1P_256x32_c2_bm_bist.lib
read_liberty $grade/RM_IHPSG13_1P_256x64_c2_bm_bist.lib
read_lef $platform/sg13g2_tech.lef
read_lef $platform/sg13g2_stdcell.lef

set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_dlygate4sd* sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1 sg13g2_sdf* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_decap_* sg13g2_fill_*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# sources
set files {}
set list [open $file_list]
foreach line [split [read $list] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
    lappend files $line
}
close $list
foreach box $black_boxes {
    read_rtl -blackbox $box
}

# Each unit is built where it stands, with the times of the whole design, so that its figures stay close to
# those of the flat netlist.
set_keep_hierarchy -in_place {*}[split $units ,]
read_rtl -top $top {*}$files
link_design $top
read_sdc -read_dir /opt/signoff $sdc

synthesize -effort high
file mkdir $output_dir
write_netlist $output_dir/synth.v
report_results > $output_dir/synth.results.txt
report_cell_usage > $output_dir/synth.cells.txt
report_checks > $output_dir/synth.timing.txt
