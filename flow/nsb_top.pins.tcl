source flow/open.tcl
open_stage 2_macros

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]

# Pins stand where release 1.2 put them (flow/nsb_top.pin_order.txt, its hand-off pin order), since the outline
# and pin order are held from release 1.3 on. The pin placer's own order follows the netlist, which the weight
# hold changed, and moved 319 of the 385 pins.
set held 0
foreach line [split [read_file flow/nsb_top.pin_order.txt] \n] {
    if {$line eq "" || [string match #* $line] || [lindex $line 0] eq "edge"} continue
    if {[llength $line] != 6} { error "pins: unparsed line '$line'" }
    lassign $line edge position width layer kind pin
    if {$kind in {power ground}} continue
    if {$kind ni {input output} || $edge ni {W E}} { error "pins: $pin is $kind on edge $edge" }
    if {[$block findBTerm $pin] eq "NULL"} { error "pins: no port $pin" }
    set x [expr {$edge eq "W" ? 0.36 : $die_width - 0.36}]
    place_pin -pin_name $pin -layer $layer -location [list $x $position] -pin_size [list 0.72 $width]
    incr held
}
set ports [llength [lmap bterm [$block getBTerms] { if {[$bterm getSigType] in {POWER GROUND}} continue; set bterm }]]
if {$held != $ports} { error "pins: $held of $ports signal ports placed from the held pin order" }
puts "pins: $held ports placed as release 1.2 placed them"

save_stage 3_pins
