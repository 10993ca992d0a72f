source flow/open.tcl
open_stage 4_pdn

# Every flop becomes its scan twin with the enable on scan_en. The scan input is tied to the flop's own
# output until the chains are stitched by place, so that shift paths already carry their hold checks.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![dict exists $scan_twins [$master getName]]} continue
    set twin [$db findMaster [dict get $scan_twins [$master getName]]]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { dict set connections [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $connections { [$scan findITerm $pin] connect $net }
    [$scan findITerm SCE] connect $scan_enable
    foreach output {Q Q_N} {
        if {[dict exists $connections $output]} {
            [$scan findITerm SCD] connect [dict get $connections $output]
            break
        }
    }
    incr swapped
}
puts "scan: $swapped flops swapped to scan flops"

global_connect
save_stage 5_scan
