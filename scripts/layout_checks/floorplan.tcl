source flow/settings.tcl
read_db $build/final.odb
# a test case's changes, to see the check fail
if {[info exists ::env(CASE)]} { source $::env(CASE) }
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set output build/layout_checks
file mkdir $output
set failures 0
set out [open $output/floorplan.$level.txt w]

proc report {line ok} {
    global out failures
    set verdict [expr {$ok ? "pass" : "FAIL"}]
    if {!$ok} { incr failures }
    puts $out "$line $verdict"
    puts "floorplan: $line $verdict"
}

proc um {value} {
    global dbu
    expr {$value / double($dbu)}
}

# Utilization in the partition, as standard-cell area over the area of the rows, which the SRAMs and their halos
# have already cut. Fill cells don't count. It must not fall below the specification's 66%, which sets the
# partition's size and so the die's cost.
if {$level eq $partition} {
    set rows 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set rows [expr {$rows + [um [$box dx]] * [um [$box dy]]}]
    }
    set cells 0.0
    set spares 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        set cells [expr {$cells + $area}]
        if {[string match spare_* [$inst getName]]} { set spares [expr {$spares + $area}] }
    }
    # Spares are no logic, so the target is judged without them.
    set utilization [expr {100 * ($cells - $spares) / $rows}]
    report [format "utilization %.1f%% without spares, %.1f%% with %.0f um2 of spares (%.0f um2 of cells in %.0f um2 of rows) target 66%%" \
        $utilization [expr {100 * $cells / $rows}] $spares $cells $rows] [expr {$utilization >= 66.0}]
}

# Channels between partitions at the top. Two partitions side by side, with no cell between them, leave a plain
# channel, which must be at most 40 um wide. A gap that holds cells is the solver band and is only reported.
if {$level ne $partition} {
    set beams [lsort -dictionary [lmap inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $partition} continue
        $inst getName
    }]]
    if {[llength $beams] != 4} { error "expected 4 partitions, found [llength $beams]" }
    set boxes {}
    foreach name $beams {
        set box [[$block findInst $name] getBBox]
        dict set boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set gaps {}
    foreach first $beams {
        foreach second $beams {
            if {[string compare $first $second] >= 0} continue
            lassign [dict get $boxes $first] ax0 ay0 ax1 ay1
            lassign [dict get $boxes $second] bx0 by0 bx1 by1
            if {min($ay1, $by1) > max($ay0, $by0)} {
                set region [list [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}] [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}]]
            } elseif {min($ax1, $bx1) > max($ax0, $bx0)} {
                set region [list [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}] [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}]]
            } else {
                continue
            }
            dict set gaps "$first $second" $region
        }
    }
    set inside {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getName] eq $partition || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
        set box [$inst getBBox]
        dict for {pair region} $gaps {
            lassign $region x0 y0 x1 y1
            if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} { dict incr inside $pair }
        }
    }
    dict for {pair region} $gaps {
        lassign $region x0 y0 x1 y1
        set width [um [expr {min($x1 - $x0, $y1 - $y0)}]]
        set count [expr {[dict exists $inside $pair] ? [dict get $inside $pair] : 0}]
        set line [format "gap %s %.2f um wide, %d cells" [join $pair " to "] $width $count]
        if {$count == 0} {
            report "$line, plain channel of at most 40 um" [expr {$width <= 40.0}]
        } else {
            puts $out "$line, band"
            puts "floorplan: $line, band"
        }
    }
    if {![llength [lmap {pair region} $gaps { if {[dict exists $inside $pair]} continue; set pair }]]} {
        report "no plain channel found between partitions" 0
    }
}

close $out
puts "floorplan: $level $failures failed"
if {$failures} { exit 1 }
