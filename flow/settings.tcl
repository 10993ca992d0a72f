# design
set level $::env(LEVEL)
set build build/$level
# a trial's databases go to a folder of their own
if {[info exists ::env(BUILD_DIR)]} { set build $::env(BUILD_DIR) }
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
# the technology and cell views that sign-off reads, with the router's via rules
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set srams {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set partition nsb_beam
# Layout stages time setup at the slow corner. A partition's views are written one corner a session, so
# that no view takes another corner's delays.
set corners {slow_1p08V_125C}
if {[info exists ::env(CORNER)]} { set corners [list $::env(CORNER)] }
set sdc constraints/$level.func.sdc
set threads 4

# floorplan
# Sizes in um. The partition's width sets the die's, two of them and the channel across, and was chosen so
# that the die comes to about 1.5:1 once the partition's and the band's heights follow from their cell counts.
# Its size and every offset at the top are whole multiples of 0.48 um across and 0.42 um up, so that its pins
# stay on the top's tracks in every orientation.
set beam_width 1586.88
set die_aspect_low 1.4
set die_aspect_high 1.6
set beam_core_margin_x 5.28
set beam_core_margin_y 3.78
set row_height 3.78
set beam_utilization 0.66
# The partition is held at release 1.2's rows from release 1.5 on, whose clock gates and their enables add cells
# that would otherwise make it, and the die, taller.
set beam_rows 215
# The top's die follows from the partition: two of them and the channel across, two and the band high. The
# band's height follows from the top's own cell count. The channel is the widest multiple of 0.48 um within
# the specification's 40 um. The partitions stand on the edges of the top's core, which the site and row grid
# puts 5.28 um and 7.56 um inside the die.
set channel 39.84
set band_utilization 0.80
# The band's 135 rows, 510.30 um, hold the top's cells at the band's utilization.
set band_rows 135
set edge_gap_x 5.28
set edge_gap_y 7.56
set top_core_margin 5.04
# Placed area over the scan netlist's, from the last runs (1.057 in the partition, 1.074 at the top).
set placement_growth 1.07

# macro placement
set macro_halo 10
set band_sram_gap 2
set band_sram_west 80
set band_sram_spacing 40

# pins
# Partition pins take the south edge east of u_coef1, which faces the band at the top. Both vertical layers
# carry them, four tracks apart, to spread the pins of all four partitions that meet at the die centre.
set pin_edge_clearance 10
set pin_layers_horizontal Metal3
set pin_layers_vertical {Metal2 Metal4}
set pin_spacing_tracks 4
set clock_pin_clearance 10

# routing layers
set beam_signal_layers Metal2-Metal5
set top_signal_layers Metal2-TopMetal1

# power grid
set rail_width 0.44
set strap_width 2.2
set strap_pitch 75.6
set strap_spacing 6.0
set metal5_strap_width 1.8
set metal5_strap_pitch 40.0
set top_strap_width 4.0
set top_strap_pitch 75.6

# scan
set scan_twins {sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
# Chains per clock, each under 1,500 flops, never mixing clocks.
set beam_chains {clk_core 8}
set top_chains {clk_core 8 clk_link 1}
set chain_limit 1500

# spares
# Each group holds what a metal-only fix may need, with release 1.2's ECO as the measure: logic, buffers and delay
# cells for repair, antenna diodes, scan flops on the tree and the chains, a clock gate and a lockup latch. The
# groups take about 2% of the placed cell area, three quarters on a grid over the rows and a quarter beside the
# units most likely to change.
set spare_group {
    sg13g2_inv_1 4 sg13g2_buf_2 4 sg13g2_buf_4 2 sg13g2_dlygate4sd3_1 2
    sg13g2_nand2_1 4 sg13g2_nor2_1 4 sg13g2_a21oi_1 2 sg13g2_o21ai_1 2 sg13g2_a22oi_1 2
    sg13g2_mux2_1 2 sg13g2_xor2_1 2 sg13g2_antennanp 2
    sg13g2_sdfrbpq_1 2 sg13g2_slgcp_1 1 sg13g2_dllrq_1 1
}
# inputs not listed here are tied low
set spare_pins {
    {sg13g2_sdfrbpq_1 CLK} clock {sg13g2_sdfrbpq_1 SCE} scan_enable {sg13g2_sdfrbpq_1 SCD} chain
    {sg13g2_sdfrbpq_1 RESET_B} high
}
set spare_tie_fanout 8
set spare_share 0.02
set spare_near_share 0.25
set spare_group_rows 4
set spare_units {
    nsb_beam {*u_interp.* *u_pilot_store.* *u_coef_bank.*}
    nsb_top {*u_config.* *u_solver.*_time* *u_egress.*}
}
set spare_stages {6_spares 6_scan_chains 7_placed 8_global_route 9_clock_tree 10_routed final}

# placement
# Densities just over the rows' utilization spread the cells evenly, which took the top's global-route
# overflow from 824 to 3 tracks.
set beam_density 0.66
set top_density 0.80

# clock tree
# The kit's fanout limit of 8 binds the clock nets, and the leaves take no more. A buffer distance of 160 to 200
# um and a skew bound of 0.3 ns doubled the partition's insertion delay to 2.9 ns and cost its port paths
# 0.5 ns through the derates, so the buffers are spaced by load and slew and the bound is 0.5 ns.
set cts_cluster_size 8
set cts_buffer_distance 1000
set cts_max_skew 0.5
# The trees are built to a clock slew below the constraints' 0.4 ns, since with release 1.5's gates the top's trunk
# nets came to 0.409 and 0.421 ns at the slow corner, flat. The top's is built to 0.35 ns: at 0.3 ns it took 0.55 ns
# of skew into a solver path and setup fell to +0.068 ns. The partition's is built to 0.3 ns: with the constraints'
# figure there, the top balanced against it came to a flat skew of 0.791 ns, over the 0.7 ns limit.
set cts_clock_slew [expr {$level eq "nsb_top" ? 0.35 : 0.3}]
# The top's tree takes no 1x buffer: in the layout of the loading bound's first trial a 1x buffer halfway down the
# solver's gated branch took 0.37 ns alone and left 0.66 ns of skew between two of the multiplier's registers, and
# setup at -0.79 ns. The partition keeps every size, since its clock power is held to the goal.
set cts_buffers [expr {$level eq "nsb_top" ? {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} : {}}]
set sram_clock_buffer sg13g2_buf_8
# buffers ahead of each partition's clock pin at the top, each about this delay at the slow corner, in ns
set partition_clock_buffer sg13g2_buf_4
set partition_clock_stage 0.1
set partition_clock_lateness 0.1

# repair
set setup_margin 0.0
# Behind the tree, repair aims past zero, since routed wires and extraction took another 0.1 to 0.3 ns on
# the top's long wires.
set tree_setup_margin 0.2
# Repair on the global routes keeps this share of the slew and load limits in hand, since extracted long
# wires at the top came out up to 0.19 ns over the slew limit. Buffering every wire over 400 um as well
# strung 1x buffers onto late solver paths, which then missed by 0.36 ns.
set slew_margin 20
set cap_margin 10
# From release 1.5 every level keeps 0.05 ns of hold slack at the fast corner at sign-off. The top repairs hold to
# 0.08 ns, since at 0.03 ns an input port's path into the ingress register came to +0.037 ns at sign-off, where
# the port's budget follows the earliest branch of the tree.
set hold_margin [expr {$level eq "nsb_top" ? 0.08 : 0.03}]
# The repair on extracted wires after detailed routing aims this far past zero. From release 1.5 every level keeps
# 0.10 ns of setup slack at sign-off. The partition's repair aims 0.15 ns, since at 0.05 ns a scan input's path
# came to +0.061 ns at sign-off. The top's aims 0.05 ns: its extraction reads the top 0.1 to 0.2 ns worse than
# sign-off, and aiming at 0.15 ns ran every round on one divider path and left sign-off's slack at +0.102 ns,
# against +0.192 ns with 0.05 ns.
set routed_setup_margin [expr {$level eq "nsb_top" ? 0.05 : 0.15}]
# After that repair, cells on paths with setup slack above this floor are downsized for power. The floor is read in
# the downsizing session's extraction, which times setup about 0.13 ns better than the repair's, and the repair
# that follows takes back what the new wires cost: on release 1.5's partition this saved 0.09 mW and left sign-off's
# setup slack at +0.165 ns against +0.148 ns without the step. The partition counts four times at the top, and
# the top, whose repair does not reach its margin, is not downsized.
set downsize_floor 0.12
set downsize [expr {$level eq "nsb_beam"}]
# A delay cell is surplus where its path keeps this much hold slack at the fast corner: a delay cell gives
# about 0.24 ns there, so removing one leaves 0.1 ns or more.
set surplus_hold_floor 0.35
# The SRAMs' address and data inputs need about 0.1 ns more hold margin, added to the clock's hold uncertainty.
set hold_uncertainty 0.05
set sram_hold_margin 0.1
# The flat checks across the hierarchy take the input ports' budgets against the mean clock arrival of every
# register, the partitions' included, which fell 0.151 ns before the top's own mean at the fast corner on release
# 1.6's layouts, and the input bus's path into the ingress register came to -0.023 ns there while the top's own
# timing gave +0.128 ns. The top therefore repairs the hold of its inputs on clk_core, the input bus and the scan
# inputs, against a budget this much earlier; with the input bus alone, a scan input's path came to -0.018 ns.
set port_hold_margin 0.15

# extraction
# Sign-off extracts the slow corner with the rules' capacitance times 1.12 and the fast one times 0.88. The
# final timing and the partition's views take each corner's factor and the last repair the slow one's, since
# one extraction for all corners read 0.07 ns better setup than sign-off did.
set rules $platform/rcx_patterns.rules
set corner_capacitance {slow_1p08V_125C 1.12 typ_1p20V_25C 1.0 fast_1p32V_m40C 0.88}

# routing
# Global routing keeps back this share of each layer's tracks for the detailed router. Metal2 gives most,
# since the cells' pins and rails crowd it, and Metal4 least, since it carries most of the vertical demand.
set route_adjustments {Metal2 0.45 Metal3 0.2 Metal4 0.15 Metal5 0.2}
set diode_cell sg13g2_antennanp
# depth of the Metal5 keep-out along an edge that holds a clock pin, in um, while the nets are routed
set clock_edge_keep_out 2.0
set antenna_margin 30
# fill cells only, since the decap cells break M1.b
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
