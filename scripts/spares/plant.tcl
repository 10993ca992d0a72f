source flow/open.tcl
set source build/$level
if {[info exists ::env(PLANT_FROM)]} { set source $::env(PLANT_FROM) }
read_views
read_db $source/final.odb

# one fault of each kind, each on a spare of its own
set block [ord::get_db_block]
set db [ord::get_db]
set spares [lmap line [read_spare_list $source/spares.txt] { lindex $line 0 }]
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

# after a metal-only ECO, one pin of a spare that it took is also taken off its net
if {[file exists $source/spares_used.txt]} {
    set line [lindex [lsearch -all -inline -not [split [read_file $source/spares_used.txt] \n] #*] 1]
    set used [$block findInst [lindex $line 0]]
    set iterm [$used findITerm [lindex $line 7]]
    set net [$iterm getNet]
    $used setDoNotTouch 0
    $iterm disconnect
    $used setDoNotTouch [expr {![string match sg13g2_sdf* [lindex $line 1]]}]
    puts "planted: [lindex $line 7] of used spare [$used getName] taken off [$net getName]"
}

file mkdir $build
write_db $build/final.odb
