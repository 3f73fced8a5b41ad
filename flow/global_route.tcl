# ============================================================================
# global_route.tcl : global routing and repair on routed wires
# ============================================================================
source flow/setup.tcl
load_stage cts

# Metal2 and Metal3 lose most capacity, since pin access crowds them; the
# upper layers keep most of theirs for the long routes.
foreach {layer share} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $share
}

global_route -congestion_report_file $stage_dir/congestion.rpt -allow_congestion -verbose

estimate_parasitics -global_routing
repair_rules -slew_margin 20 -cap_margin 20
hold_reset_trees 1
repair_timing -setup -setup_margin $setup_margin
hold_reset_trees 0
repair_timing -hold -hold_margin $hold_margin

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/congestion_after_repair.rpt

estimate_parasitics -global_routing
report_stage groute
save_stage groute
