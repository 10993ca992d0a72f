source flow/open.tcl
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
check_spares $list $report
