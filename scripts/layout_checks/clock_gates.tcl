source flow/open.tcl
read_views
read_db $build/final.odb
set block [ord::get_db_block]
set output build/layout_checks
file mkdir $output

proc is_tree_cell {inst} {
    set master [[$inst getMaster] getName]
    expr {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]}
}

proc clock_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} { return $iterm }
    }
    return NULL
}

# tree cells, sinks and levels below a net, through buffers and inverters only
proc below {net} {
    set cells 0
    set sinks 0
    set levels 0
    set pending [list [list $net 0]]
    while {[llength $pending]} {
        lassign [lindex $pending 0] net depth
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![is_tree_cell $inst]} {
                incr sinks
                set levels [expr {max($levels, $depth)}]
                continue
            }
            incr cells
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend pending [list [$out getNet] [expr {$depth + 1}]] }
            }
        }
    }
    list $cells $sinks $levels
}

# tree cells between the clock port and a gate
proc above {inst} {
    set count 0
    set net [[clock_input $inst] getNet]
    while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
        set driving [$driver getInst]
        if {[is_tree_cell $driving]} {
            incr count
        } elseif {![string match sg13g2_slgcp* [[$driving getMaster] getName]]} {
            break
        }
        set net [[clock_input $driving] getNet]
    }
    return $count
}

# Each gate's own branch: the buffers under it stop with it. The fewest levels that its sinks need under the
# fanout limit of 8 are given beside the levels that the tree builder made.
set out [open $output/clock_gates.$level.txt w]
puts $out [format "%-52s %6s %8s %6s %7s %7s" gate above buffers sinks levels fewest]
set gates 0
set empty 0
set extra 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![string match sg13g2_slgcp* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    incr gates
    lassign [below [[$inst findITerm GCLK] getNet]] cells sinks levels
    set fewest [expr {$sinks <= 8 ? 0 : int(ceil(log($sinks) / log(8.0) - 1e-9)) - 1}]
    if {$sinks == 0} { incr empty }
    if {$levels > $fewest + 1} { incr extra }
    puts $out [format "%-52s %6d %8d %6d %7d %7d" [string map {\\ {}} [$inst getName]] [above $inst] $cells $sinks $levels $fewest]
}
close $out
puts "clock_gates: $level $gates gates, $empty without a sink, $extra with more than one level beyond the fewest, table in $output/clock_gates.$level.txt"
if {!$gates || $empty} { exit 1 }
