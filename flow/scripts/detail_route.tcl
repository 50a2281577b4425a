# -----------------------------------------------------------------------------
# detail_route.tcl
# Detailed routing on the global-route guides
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/libraries.tcl
read_db $out/5_3_global_route.odb

if {![grt::have_routes]} {
  error "detail route: $out/5_3_global_route.odb has no global routes"
}

lassign $route_layers bottom_layer top_layer
set_routing_layers -signal $bottom_layer-$top_layer -clock M4-$top_layer
detailed_route \
  -output_drc $out/reports/5_4_route_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1

write_db $out/5_4_route.odb
