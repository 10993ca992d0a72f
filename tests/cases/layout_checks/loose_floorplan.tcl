# every fifth standard cell removed from the partition, and the east partitions 9.6 um further east at the top
set block [ord::get_db_block]
if {$level eq $partition} {
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        if {[incr count] % 5 == 0} { odb::dbInst_destroy $inst }
    }
} else {
    foreach name {u_beam1 u_beam3} {
        set inst [$block findInst $name]
        $inst setPlacementStatus PLACED
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + 9600}] $y
    }
}
