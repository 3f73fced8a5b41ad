# ============================================================================
# views.tcl : abstract, netlist and one corner's timing view
# ============================================================================
# VIEW_CORNER names the corner of the timing view; none writes the abstract,
# netlist, parasitics and constraints. Each timing view has a session of its
# own, because with several corners loaded every view would get the slow
# clock-to-output.
set view_corner $::env(VIEW_CORNER)
if {$view_corner ne "none"} { set ::env(CORNERS) $view_corner }
source flow/setup.tcl

set views_dir $::env(VIEWS_DIR)
read_db $stage_dir/final.odb
set clock_tree_built 1

if {$view_corner eq "none"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$level.lef
    puts [exec python3 flow/abstract_antenna.py $views_dir/$level.lef]
    write_verilog $views_dir/$level.v
    file copy -force $stage_dir/final.spef $views_dir/$level.spef
    file copy -force constraints/$design.sdc $views_dir/$level.sdc
    exit
}

read_sdc constraints/${design}_views.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
read_spef $stage_dir/final_$view_corner.spef
write_timing_model -library_name ${level}_$view_corner -cell_name $design $views_dir/${level}_$view_corner.lib
