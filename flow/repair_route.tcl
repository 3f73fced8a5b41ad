# ============================================================================
# repair_route.tcl : setup and hold repair on the extracted routed design
# ============================================================================
source flow/setup.tcl
load_stage antenna

# The routed wires move timing by more than the estimates foresaw, most on
# the paths between far taps of the trunk, so setup and hold are repaired
# once more on extracted wires, in an incremental route. A level with no
# hold margin keeps its routed design.
if {$routed_hold_margin <= 0} {
    save_stage repair
    exit
}

extract_corners repair_before
report_worst_slack -min -digits 3
report_worst_slack -max -digits 3

# The setup repair's buffers and the tie cells' long nets can leave slews
# over the constraints' limit once extracted, so the design rules are
# repaired after setup and ahead of hold.
global_route -start_incremental
hold_reset_trees 1
repair_timing -setup -setup_margin $routed_setup_margin
hold_reset_trees 0
repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin $routed_hold_margin
detailed_placement
global_route -end_incremental
detailed_route -output_drc $stage_dir/repair_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1]
check_antennas -report_file $stage_dir/repair_antenna.rpt

extract_corners repair
report_worst_slack -min -digits 3
report_worst_slack -max -digits 3

# Nets that the new routes left over the slew limit are repaired once more
# on their extracted wires. A wider margin in the first round buffered the
# long reset trunk to the east strip instead and took 0.5 ns of recovery.
set slew_violations [sta::max_slew_violation_count]
puts "Repair: $slew_violations slew violations after routing"
if {$slew_violations > 0} {
    global_route -start_incremental
    repair_design -slew_margin 10 -cap_margin 10
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $stage_dir/repair_drc.rpt \
        -bottom_routing_layer [lindex [split $signal_layers -] 0] \
        -top_routing_layer [lindex [split $signal_layers -] 1]
    check_antennas -report_file $stage_dir/repair_antenna.rpt
    extract_corners repair
    puts "Repair: [sta::max_slew_violation_count] slew violations after the second round"
}
save_stage repair
