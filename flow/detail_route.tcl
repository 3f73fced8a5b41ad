# ============================================================================
# detail_route.tcl : detailed routing
# ============================================================================
source flow/setup.tcl
load_stage groute

foreach {layer share} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $share
}

detailed_route -output_drc $stage_dir/route_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] \
    -verbose 1

save_stage route
