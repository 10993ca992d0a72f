source flow/open.tcl
source flow/eco_check.tcl
if {![info exists ::env(STAGE)]} { error "spares: no STAGE given" }
set stage $::env(STAGE)
set list $build/spares.txt
if {[info exists ::env(SPARE_LIST)]} { set list $::env(SPARE_LIST) }
set report $build/reports/spares.check.$stage.txt
if {[info exists ::env(SPARE_REPORT)]} { set report $::env(SPARE_REPORT) }

read_views
read_db $build/$stage.odb
read_sdc $sdc
file mkdir [file dirname $report]

# after a metal-only ECO the spares it took are held to the list of their roles as well
set failed [catch {check_spares $list $report} message]
set used [file rootname $list]_used.txt
if {[file exists $used]} {
    if {[catch {check_used_spares $used [file rootname $report].used.txt} used_message]} {
        set failed 1
        set message "$message; $used_message"
    }
}
if {$failed} { error $message }
