source flow/open.tcl
open_stage 5_scan

if {$level eq "nsb_top"} {
    set density $top_density
} else {
    set density $beam_density
}

# The spares come after this placement, so the density takes their share of the rows now.
set density [expr {$density + $spare_share * [cell_area] * $placement_growth / [row_area]}]
puts [format "placement: density %.3f with the spares' share" $density]

# Synthesis ties every flop without a reset to one tie cell. Placement's own repair buffered that net into a
# tree of 800 inverters, whose wide and slow nets later repairs no longer took for ties, so the tie nets are
# held untouched through placement and then get a tie cell beside each load.
set tie_nets {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend tie_nets [get_nets [[$iterm getNet] getName]] }
    }
}
set_dont_touch $tie_nets
global_placement -timing_driven -density $density
unset_dont_touch $tie_nets
repair_tie_fanout

save_stage 6_global_place
