# ============================================================================
# antenna.tcl : antenna check and repair on the routed design
# ============================================================================
source flow/setup.tcl
load_stage route

check_antennas -report_file $stage_dir/antenna_before.rpt
repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin
global_connect
detailed_route -output_drc $stage_dir/antenna_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1]
check_antennas -report_file $stage_dir/antenna.rpt

save_stage antenna
