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

# The report is emptied first, so that it holds this route's congestion
# alone, and an empty one stands for none. Incremental routing reroutes only the nets that
# repair touched, and leaves the overflow that their new cells cause around
# them; where groute_after_repair is full, every net is routed again.
set congestion_report $stage_dir/congestion_after_repair.rpt
close [open $congestion_report w]
if {[info exists groute_after_repair] && $groute_after_repair eq "full"} {
    detailed_placement
    global_route -congestion_report_file $congestion_report -allow_congestion
} else {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $congestion_report
}

set file [open $congestion_report r]
set overflow_edges [regexp -all {violation type:} [read $file]]
close $file
puts "Global route: $overflow_edges gcell edges over capacity after repair"

estimate_parasitics -global_routing
report_stage groute
save_stage groute
