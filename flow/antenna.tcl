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

# Partition inputs
# The five worst ratios on the nets into the hardened blocks' inputs, read
# from a verbose report that is removed again for its size.
if {[info exists ::env(BLOCK_VIEWS)] && $::env(BLOCK_VIEWS) ne ""} {
    check_antennas -verbose -report_file $stage_dir/antenna_verbose.rpt
    set pattern "^([join [lmap inst [partitions] { $inst getName }] |])/"
    exec python3 flow/antenna_inputs.py $stage_dir/antenna_verbose.rpt $pattern 5 > $stage_dir/antenna_inputs.rpt
    file delete $stage_dir/antenna_verbose.rpt
    puts [exec cat $stage_dir/antenna_inputs.rpt]
}

save_stage antenna
