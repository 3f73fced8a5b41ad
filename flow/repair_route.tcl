# ============================================================================
# repair_route.tcl : hold repair on the extracted routed design
# ============================================================================
source flow/setup.tcl
load_stage antenna

# The routed wires move hold by more than the estimates foresaw, most on the
# paths between far taps of the trunk, so hold is repaired once more on
# extracted wires, in an incremental route. A level with no margin keeps its
# routed design.
if {$routed_hold_margin <= 0} {
    save_stage repair
    exit
}

extract_parasitics -for_timing -ext_model_file $platform/IHP_rcx_patterns.rules
report_worst_slack -min -digits 3

global_route -start_incremental
repair_timing -hold -hold_margin $routed_hold_margin
detailed_placement
global_route -end_incremental
detailed_route -output_drc $stage_dir/repair_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1]
check_antennas -report_file $stage_dir/repair_antenna.rpt

extract_parasitics -for_timing -ext_model_file $platform/IHP_rcx_patterns.rules
report_worst_slack -min -digits 3
report_worst_slack -max -digits 3
save_stage repair
