source flow/open.tcl
read_views
read_db build/$level/final.odb

# one fault of each kind, each on a spare of its own
set block [ord::get_db_block]
set db [ord::get_db]
set spares [lmap line [read_spare_list build/$level/spares.txt] { lindex $line 0 }]
set moved [$block findInst [lindex $spares 10]]
lassign [$moved getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + 480}] $y
$moved setPlacementStatus FIRM
set resized [$block findInst [lsearch -inline $spares *_nand2_1_*]]
$resized setDoNotTouch 0
$resized swapMaster [$db findMaster sg13g2_nand2_2]
$resized setDoNotTouch 1
set rewired [$block findInst [lsearch -inline $spares *_sdfrbpq_1_*]]
set reset [$rewired findITerm RESET_B]
set tie_net [$reset getNet]
$tie_net setDoNotTouch 0
$reset disconnect
$tie_net setDoNotTouch 1
set removed [$block findInst [lsearch -inline $spares *_antennanp_*]]
$removed setDoNotTouch 0
odb::dbInst_destroy $removed
puts "planted: moved [$moved getName], resized [$resized getName], reset of [$rewired getName] open, antenna diode removed"

file mkdir $build
write_db $build/final.odb
