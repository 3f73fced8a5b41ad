# ============================================================================
# clock_tree.tcl : clock trunk, leaf trees, post-tree repair
# ============================================================================
source flow/setup.tcl
load_stage place

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------
# The level's settings give the trunk as nested nodes {name x y children};
# a node without children is a tap, and every clock sink goes to the tap
# nearest to it. Trunk buffers are placed by hand and fixed, the trunk nets
# take a double-width rule on Metal4 and Metal5, and the tree builder then
# builds a tree below each tap and each clock gate.
set root_net [$block findNet [get_full_name [get_nets -of_objects [get_ports clk]]]]
set trunk_master [$db findMaster $trunk_cell]
set trunk_nets {}
set taps {}

proc trunk_node {node input} {
    lassign $node name x y children
    set cell [odb::dbInst_create $::block $::trunk_master $name]
    $cell setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $input
    set net [odb::dbNet_create $::block ${name}_net]
    $net setSigType CLOCK
    [$cell findITerm X] connect $net
    if {[llength $children] == 0} {
        lappend ::taps [list $net $x $y]
    } else {
        lappend ::trunk_nets [$net getName]
        foreach child $children { trunk_node $child $net }
    }
}

set sinks {}
foreach iterm [$root_net getITerms] { lappend sinks $iterm }
trunk_node [clock_trunk] $root_net
lappend trunk_nets [$root_net getName]

foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    set best ""
    set best_distance 1e12
    foreach tap $taps {
        lassign $tap net tap_x tap_y
        set distance [expr {abs($x - $tap_x) + $tap_weight_y * abs($y - $tap_y)}]
        if {$distance < $best_distance} { set best $net; set best_distance $distance }
    }
    $iterm disconnect
    $iterm connect $best
}
puts "Trunk: [llength $taps] taps for [llength $sinks] sinks"

create_ndr -name clock_trunk -width {Metal4:Metal5 *2} -spacing {Metal4:Metal5 *2}
foreach name $trunk_nets { assign_ndr -ndr clock_trunk -net $name }

detailed_placement
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $trunk_cell && [string match "clock_trunk*" [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}

# ----------------------------------------------------------------------------
# Leaf trees
# ----------------------------------------------------------------------------
set leaf_nets [lmap tap $taps { [lindex $tap 0] getName }]
foreach inst [$block getInsts] {
    if {[string match "sg13g2_*lgcp_*" [[$inst getMaster] getName]]} {
        lappend leaf_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}

clock_tree_synthesis -clk_nets $leaf_nets \
    -sink_clustering_size $tree_cluster_size \
    -sink_clustering_max_diameter $tree_cluster_diameter \
    -max_skew $tree_max_skew

# ----------------------------------------------------------------------------
# Repair behind the tree
# ----------------------------------------------------------------------------
# Port budgets follow the tree, so the constraints are read again with the
# tree built.
set clock_tree_built 1
apply_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

report_clock_skew > $stage_dir/cts_skew.rpt
report_stage cts
save_stage cts
