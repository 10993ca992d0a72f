source flow/open.tcl
open_stage 7_placed

# Each level first routes here, so that a crowded band or channel shows before the clock tree. The adjustments
# leave room for the detailed router, as the kit's tracks are off the cells' grid.
dict for {layer adjustment} $route_adjustments { set_global_routing_layer_adjustment $layer $adjustment }
file mkdir $build/reports
global_route -allow_congestion -congestion_report_file $build/reports/8_global_route.congestion.rpt -verbose

save_stage 8_global_route
write_verilog $build/8_global_route.v
