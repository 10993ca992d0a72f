source flow/open.tcl
set output $::env(ECO_OUTPUT)
file mkdir $output

# the patched top, from its DEF
read_views
read_def $::env(ECO_DEF)
set block [ord::get_db_block]
set cells [llength [$block getInsts]]

proc pin_count {net} { expr {[llength [$net getITerms]] + [llength [$net getBTerms]]} }

# the nets to route
set listed {}
foreach name [split [read_file $::env(ECO_NETS)] \n] {
    set name [string trim $name]
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco_route: $name is not a net of $::env(ECO_DEF)" }
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} { error "eco_route: $name is a supply or special net" }
    if {[$net getWire] ne "NULL"} {
        puts "eco_route: $name still has wiring in the patched DEF, which is removed and routed again"
        odb::dbWire_destroy [$net getWire]
    }
    dict set listed $name $net
}
if {![dict size $listed]} { error "eco_route: no nets in $::env(ECO_NETS)" }

# held wiring
# Every other net keeps its shapes as special wires, which the routers take as fixed metal. Incremental routing on
# routed nets moved neighbours and clock trunks, whatever their wire type or dont_touch.
proc hold_wiring {net} {
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin [$net getWire]
    set shape [odb::dbShape]
    set count 0
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            lassign [$shape getViaXY] x y
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr count
    }
    odb::dbWire_destroy [$net getWire]
    $net setSpecial
    return $count
}

# count and coordinate sum of the held shapes, to show that routing left them as they were
proc held_signature {nets} {
    set count 0
    set sum 0
    foreach net $nets {
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                incr count
                if {[$sbox isVia]} {
                    lassign [$sbox getViaXY] x y
                    incr sum [expr {$x + 3 * $y}]
                } else {
                    incr sum [expr {[$sbox xMin] + 3 * [$sbox yMin] + 5 * [$sbox xMax] + 7 * [$sbox yMax]}]
                }
            }
        }
    }
    list $count $sum
}

set held {}
set held_shapes 0
set open {}
foreach net [$block getNets] {
    if {[dict exists $listed [$net getName]] || [$net isSpecial]} continue
    if {[$net getWire] eq "NULL"} {
        if {[pin_count $net] > 1} { lappend open [$net getName] }
        continue
    }
    incr held_shapes [hold_wiring $net]
    lappend held $net
}
if {[llength $open]} {
    error "eco_route: [llength $open] nets outside $::env(ECO_NETS) have no wiring: [lrange $open 0 9]"
}
set before [held_signature $held]
puts "eco_route: [dict size $listed] nets to route, [llength $held] nets held with $held_shapes shapes"

# keep-outs around the held trunks
# A held trunk is fixed metal to the router, which keeps only the layer's spacing from it. Each of its wires on
# Metal4 and Metal5 at the rule's width therefore gets a routing obstruction, so that the layer's spacing from the
# obstruction makes up the rule's from the trunk. Tapers into pins keep the layer's spacing, as in the main route.
# The scratch DEF leaves the obstructions out.
set trunk_layers {Metal4 Metal5}
set keepouts {}
foreach net $held {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} continue
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} continue
            set layer [$sbox getTechLayer]
            if {[$layer getName] ni $trunk_layers} continue
            if {min([$sbox getDX], [$sbox getDY]) < 2 * [$layer getWidth]} continue
            set margin [expr {[[$rule getLayerRule $layer] getSpacing] - [$layer getSpacing]}]
            lappend keepouts [odb::dbObstruction_create $block $layer [expr {[$sbox xMin] - $margin}] \
                [expr {[$sbox yMin] - $margin}] [expr {[$sbox xMax] + $margin}] [expr {[$sbox yMax] + $margin}]]
        }
    }
}
puts "eco_route: [llength $keepouts] keep-outs on [join $trunk_layers { and }] around the held trunks"

# global route, with the flow's layers and adjustments
set start [clock milliseconds]
set_routing_layers -signal $top_signal_layers -clock Metal4-Metal5
dict for {layer adjustment} $route_adjustments { set_global_routing_layer_adjustment $layer $adjustment }
global_route -allow_congestion -congestion_report_file $output/eco_route.congestion.rpt

# detailed route
# Antennas are cured by a change of layer alone, since a metal-only ECO adds no cell. The router writes its report
# empty when no violation is left, so the count that it prints is read as well.
set report $output/eco_route.drc.rpt

# The router also reports the held trunks' own vias and tapers, and held wiring, against the keep-outs, which
# the layout does not hold. Those go to a report of their own, and the count is of the rest.
proc route {report} {
    global listed
    set router_report [file rootname $report].router.rpt
    tee -variable ::route_log [list detailed_route -output_drc $router_report -verbose 1 -bridge_antennas]
    set counts [regexp -all -inline -line {Number of violations = (\d+)} $::route_log]
    if {![llength $counts]} { error "eco_route: the router printed no violation count" }
    set entries {}
    foreach line [split [read_file $router_report] \n] {
        if {[regexp {^\s*violation type:} $line]} {
            lappend entries $line
        } elseif {[llength $entries]} {
            lset entries end "[lindex $entries end]\n$line"
        }
    }
    if {[llength $entries] != [lindex $counts end]} {
        error "eco_route: the router counted [lindex $counts end] violations and reported [llength $entries]"
    }
    set kept {}
    set keepout {}
    foreach entry $entries {
        if {![regexp {srcs:([^\n]*)} $entry - sources]} { error "eco_route: a violation without sources: $entry" }
        set routed 0
        foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
            if {[dict exists $listed $name] || [dict exists $listed [string map {\\ {}} $name]]} { set routed 1 }
        }
        if {!$routed && [string match *obstruction* $sources]} { lappend keepout $entry } else { lappend kept $entry }
    }
    set out [open $report w]
    foreach entry $kept { puts $out $entry }
    close $out
    set out [open [file rootname $report].keepout.rpt w]
    foreach entry $keepout { puts $out $entry }
    close $out
    set ::keepout_violations [llength $keepout]
    llength $kept
}
set violations [route $report]
for {set call 1} {$call < 3 && $violations > 0} {incr call} { set violations [route $report] }

# antennas on the routed nets
proc antenna_violations {nets} {
    set count 0
    foreach net $nets {
        if {[$net getWire] ne "NULL"} { incr count [check_antennas -net [$net getName]] }
    }
    return $count
}
set antennas [antenna_violations [dict values $listed]]
if {$antennas > 0} {
    puts "eco_route: $antennas antenna violations on the routed nets, repaired by a change of layer"
    repair_antennas $diode_cell -jumper_only -spare_given -ratio_margin $antenna_margin
    set violations [route $report]
    set antennas [antenna_violations [dict values $listed]]
}
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]

# outcome
set routed 0
set single {}
set unrouted {}
dict for {name net} $listed {
    if {[$net getWire] ne "NULL"} {
        incr routed
    } elseif {[pin_count $net] < 2} {
        lappend single $name
    } else {
        lappend unrouted $name
    }
}
set after [held_signature $held]

# The scratch DEF carries the routed nets alone. The held nets go back to plain nets without their wiring, which
# the splice takes from the patched DEF, and some of their shapes, odd in both directions, can't be written as
# special wires.
foreach net $held {
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
    $net clearSpecial
}
foreach keepout $keepouts { odb::dbObstruction_destroy $keepout }
write_def $output/eco_route.def
set out [open $output/eco_route.txt w]
puts $out "listed_nets [dict size $listed]"
puts $out "routed_nets $routed"
puts $out [string trim "single_pin_nets [llength $single] $single"]
puts $out [string trim "unrouted_nets [llength $unrouted] $unrouted"]
puts $out "held_nets [llength $held]"
puts $out "held_shapes [lindex $before 0]"
puts $out "held_shapes_changed [expr {$before ne $after}]"
puts $out "trunk_keepouts [llength $keepouts]"
puts $out "keepout_reports $keepout_violations"
puts $out "cells_added [expr {[llength [$block getInsts]] - $cells}]"
puts $out "router_drc $violations"
puts $out "antenna_violations $antennas"
puts $out [format "route_seconds %.1f" $seconds]
close $out
puts "eco_route: $routed of [dict size $listed] nets routed, [llength $single] with one pin, $violations violations,\
$antennas antenna violations, [format %.1f $seconds] s, $keepout_violations reports of held metal against the keep-outs"

if {[llength $unrouted]} { error "eco_route: [llength $unrouted] listed nets left unrouted: $unrouted" }
if {$violations > 0} { error "eco_route: the router left $violations violations, see $report" }
if {$antennas > 0} { error "eco_route: $antennas antenna violations left on the routed nets" }
if {$before ne $after} { error "eco_route: the held wiring changed while routing" }
if {[llength [$block getInsts]] != $cells} { error "eco_route: the cell count changed from $cells" }
