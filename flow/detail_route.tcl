# ============================================================================
# detail_route.tcl : detailed routing
# ============================================================================
source flow/setup.tcl

# A level with an overflow limit goes to detailed routing only when its
# global route after repair kept within it.
if {[info exists groute_overflow_limit]} {
    set file [open $stage_dir/congestion_after_repair.rpt r]
    set overflow_edges [regexp -all {violation type:} [read $file]]
    close $file
    if {$overflow_edges > $groute_overflow_limit} {
        error "global routing left $overflow_edges gcell edges over capacity, more than $groute_overflow_limit"
    }
}

load_stage groute

foreach {layer share} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $share
}

detailed_route -output_drc $stage_dir/route_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] \
    -verbose 1

save_stage route
