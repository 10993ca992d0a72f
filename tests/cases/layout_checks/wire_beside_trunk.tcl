# a signal wire on Metal5 beside the partition's clock root, 0.30 um from its first Metal5 piece
set block [ord::get_db_block]
set trunk [$block findNet clknet_0_clk_core]
set shapes [odb::dbWireShapeItr]
$shapes begin [$trunk getWire]
set shape [odb::dbShape]
while {[$shapes next $shape]} {
    if {![$shape isVia] && [[$shape getTechLayer] getName] eq "Metal5"} break
}
set layer [$shape getTechLayer]
set victim [$block findNet scan_en]
set wire [odb::dbSWire_create $victim ROUTED]
set gap 300
if {[$shape getDX] > [$shape getDY]} {
    odb::dbSBox_create $wire $layer [$shape xMin] [expr {[$shape yMax] + $gap}] [$shape xMax] [expr {[$shape yMax] + $gap + [$layer getWidth]}] NONE
} else {
    odb::dbSBox_create $wire $layer [expr {[$shape xMax] + $gap}] [$shape yMin] [expr {[$shape xMax] + $gap + [$layer getWidth]}] [$shape yMax] NONE
}
