source flow/open.tcl
open_stage 7_placed

# Each level first routes here, so that a crowded band or channel shows before the clock tree. The adjustment
# leaves room for the detailed router, as the kit's tracks are off the cells' grid.
set_global_routing_layer_adjustment Metal2-Metal5 0.3
file mkdir $build/reports
global_route -allow_congestion -congestion_report_file $build/reports/8_global_route.congestion.rpt -verbose

save_stage 8_global_route
write_verilog $build/8_global_route.v
