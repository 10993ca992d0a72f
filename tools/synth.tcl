# gatesyn script: gatesyn tools/synth.tcl TOP FILE_LIST SDC OUTPUT_DIR [BLACK_BOX ..]
lassign $argv top file_list sdc output_dir
set black_boxes [lrange $argv 4 end]
set grade build/grade/slow_1p08V_125C
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef

set_thread_count 8

# libraries
read_liberty $grade/sg13g2_stdcell.lib
read_liberty $grade/RM_IHPSG13_1P_256x32_c2_bm_bist.lib
read_liberty $grade/RM_IHPSG13_1P_256x64_c2_bm_bist.lib
read_lef $platform/sg13g2_tech.lef
read_lef $platform/sg13g2_stdcell.lef

# clock gates only where the text instantiates them, hold cells and ties for layout
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_dlygate4sd* sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1 sg13g2_sdf* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_decap_* sg13g2_fill_*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# registers as written, so that equivalence and the scan plan follow the text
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
read_rtl -top $top {*}$files
link_design $top
read_sdc -read_dir /opt/signoff $sdc

# The higher effort keeps the solver's divider paths within the clock, which medium effort missed by 1 ns. The
# inner stages guide the equivalence check and leave the netlist as it is.
synthesize -effort high -stages $output_dir/stages
file mkdir $output_dir
write_netlist $output_dir/synth.v
report_results > $output_dir/synth.results.txt
report_cell_usage > $output_dir/synth.cells.txt
report_checks > $output_dir/synth.timing.txt
