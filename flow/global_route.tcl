# ============================================================================
# global_route.tcl : global routing and repair on routed wires
# ============================================================================
source flow/setup.tcl
load_stage cts

# ----------------------------------------------------------------------------
# Input diodes
# ----------------------------------------------------------------------------
# A partition's inputs are wired at the top, where its own antenna repair
# can't see them. Every input gets a diode beside its pin, joined below the
# pin's layer, and the abstract carries its diffusion to the top.
if {[info exists input_diode_cell]} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $input_diode_cell]
    set core   [$block getCoreArea]
    set count  0
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ni {SIGNAL CLOCK}} continue
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
        set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
        set inst [odb::dbInst_create $block $master input_diode_$count]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set net [$bterm getNet]
        set held [$net isDoNotTouch]
        $net setDoNotTouch 0
        [$inst findITerm A] connect $net
        $net setDoNotTouch $held
        set_dont_touch [get_cells input_diode_$count]
        incr count
    }
    detailed_placement
    global_connect
    puts "Input diodes: $count placed"
}

# Metal2 and Metal3 lose most capacity, since pin access crowds them; the
# upper layers keep most of theirs for the long routes.
foreach {layer share} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $share
}

# The router would end its rounds early once two gain next to nothing. It
# runs all of them, since a track or two over stops the route stage.
global_route -congestion_report_file $stage_dir/congestion.rpt -allow_congestion -early_end 0 -verbose

estimate_parasitics -global_routing
apply_neighbours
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
    global_route -congestion_report_file $congestion_report -allow_congestion -early_end 0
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
apply_neighbours
report_stage groute
save_stage groute
