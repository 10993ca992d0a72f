source flow/settings.tcl

# The routed hand-off is extracted as sign-off extracts it, from the DEF with the kit's rules and the via
# resistance of the technology LEF. The router's own extraction read clock nets with a fifth of the
# resistance and so timed the partition 0.03 ns better than sign-off.
read_lef $tech_lef
read_lef $cell_lef
foreach sram $srams { read_lef $kit/sg13g2_sram/lef/$sram.lef }
if {$level eq "nsb_top"} { read_lef build/$partition/abstract/$partition.lef }
read_def $build/final.def

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rules
write_spef $build/final.spef

# one copy a corner, with the capacitance unit scaled by the corner's factor
set channel [open $build/final.spef]
set text [read $channel]
close $channel
dict for {corner scale} $corner_capacitance {
    set copy [open $build/final.$corner.spef w]
    puts -nonewline $copy [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
    close $copy
}
