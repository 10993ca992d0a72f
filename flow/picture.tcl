source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach sram $srams { read_lef $kit/sg13g2_sram/lef/$sram.lef }
if {$level eq "nsb_top"} { read_lef build/$partition/abstract/$partition.lef }
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "7_placed"}]
read_def $build/$stage.def

save_image -resolution 2 $build/$stage.png
