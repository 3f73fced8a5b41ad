# ============================================================================
# place.tcl : port buffers, global and detailed placement, repair
# ============================================================================
source flow/setup.tcl
load_stage scan

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
# A level with place_demand_target has cells swollen until the routes'
# demand stays under that share of capacity, to leave room for repair.
set routability_options {}
if {[info exists place_demand_target]} {
    lappend routability_options -routability_target_rc_metric $place_demand_target
}
if {[llength $band_units]} { source flow/band_region.tcl }
global_placement -timing_driven -routability_driven {*}$routability_options -density $place_density \
    -pad_left $place_padding -pad_right $place_padding
if {[llength $band_units]} {
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}

# Chains are stitched by location once the cells have their places.
source flow/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Constant nets
# ----------------------------------------------------------------------------
# Timing-driven placement buffers the tie cells' nets, which reach every
# register without a reset, as trees of up to 340 buffers and inverters.
# The timer holds constant nets at no slew, so no repair sees them, while
# sign-off reads the trees' slews against the limit. The trees are taken
# out, their loads go back to a tie cell of their value, and design repair
# then gives the loads tie cells of their own.
proc constant_loads {net value} {
    set loads {}
    set cells {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)_} $master -> kind]} {
            set output [lindex [lmap pin [$inst getITerms] { expr {[$pin isOutputSignal] ? $pin : [continue]} }] 0]
            if {[$output getNet] eq "NULL"} continue
            lassign [constant_loads [$output getNet] [expr {$kind eq "inv" ? !$value : $value}]] below below_cells
            lappend cells $inst {*}$below_cells
            lappend loads {*}$below
        } else {
            lappend loads [list $iterm $value]
        }
    }
    return [list $loads $cells]
}

set block [ord::get_db_block]
set tie_nets {}
set removed 0
set ties [lmap inst [$block getInsts] { expr {[string match sg13g2_tie* [[$inst getMaster] getName]] ? $inst : [continue]} }]
foreach tie $ties {
    regexp {^sg13g2_tie(hi|lo)$} [[$tie getMaster] getName] -> kind
    set net [[lindex [lmap pin [$tie getITerms] { expr {[$pin isOutputSignal] ? $pin : [continue]} }] 0] getNet]
    if {$net eq "NULL"} continue
    set value [expr {$kind eq "hi"}]
    if {![dict exists $tie_nets $value]} { dict set tie_nets $value [list $net $tie] }
    lassign [constant_loads $net $value] loads cells
    if {[llength $cells] == 0} continue
    set nets [lmap cell $cells { [lindex [lmap pin [$cell getITerms] { expr {[$pin isOutputSignal] ? $pin : [continue]} }] 0] getNet }]
    if {[llength [concat {*}[lmap tree_net $nets { $tree_net getBTerms }]]]} continue
    foreach load $loads {
        lassign $load iterm load_value
        if {![dict exists $tie_nets $load_value]} {
            set master [expr {$load_value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
            set new_tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] constant_tie_$load_value]
            $new_tie setLocation {*}[$tie getLocation]
            $new_tie setPlacementStatus PLACED
            set new_net [odb::dbNet_create $block constant_tie_${load_value}_net]
            [$new_tie findITerm [expr {$load_value ? "L_HI" : "L_LO"}]] connect $new_net
            dict set tie_nets $load_value [list $new_net $new_tie]
        }
        $iterm disconnect
        $iterm connect [lindex [dict get $tie_nets $load_value] 0]
    }
    foreach cell $cells { odb::dbInst_destroy $cell }
    foreach tree_net $nets { odb::dbNet_destroy $tree_net }
    incr removed [llength $cells]
}
puts "Constant nets: $removed buffers and inverters taken out"

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# Each port keeps its buffer alone on its net. Setup repair once took the
# buffer of rst_n out and hung a register on the port beside a new one.
# Ports under case analysis get no buffer here and stay free for repair.
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} continue
    set master [[[lindex [$net getITerms] 0] getInst] getMaster]
    if {[string match {sg13g2_buf_*} [$master getName]]} { $net setDoNotTouch 1 }
}

# ----------------------------------------------------------------------------
# Reset trunk
# ----------------------------------------------------------------------------
# The core reset reaches every register of the die. Design repair alone
# buffered it as a chain of 60 cells along its longest branch, and recovery
# then missed at the east strip. The reset gets buffers at the places of
# the clock trunk's nodes, each register goes to the nearest tap, and
# design repair builds the trees below the taps.
if {$reset_trunk_source ne ""} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set reset_master [[ord::get_db] findMaster $trunk_cell]
    # The reset leaves its synchronizer through the scan bypass mux and the
    # inverters that synthesis put after it. The buffers that placement put
    # on it are taken out, and the trunk goes on the net with the most loads.
    proc reset_tree {source} {
        set first [[[[ord::get_db_block] findInst $source] findITerm Q] getNet]
        set nets [list $first]
        set found {}
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            lappend found $net
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {![$iterm isInputSignal]} continue
                if {![regexp {^sg13g2_(buf|inv)_} $master] && !($net eq $first && [string match {sg13g2_mux2_*} $master] && [[$iterm getMTerm] getName] ne "S")} continue
                foreach pin [$inst getITerms] { if {[$pin isOutputSignal]} { lappend nets [$pin getNet] } }
            }
        }
        return $found
    }
    proc first_buffer {source} {
        foreach net [reset_tree $source] {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isInputSignal] && [string match {sg13g2_buf_*} [[$inst getMaster] getName]]} { return [list $inst $net] }
            }
        }
        return {}
    }
    set removed 0
    while {[llength [set found [first_buffer $reset_trunk_source]]]} {
        lassign $found inst net
        set output [[$inst findITerm X] getNet]
        foreach load [$output getITerms] {
            if {[$load isInputSignal]} {
                $load disconnect
                $load connect $net
            }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
    }
    set reset_net ""
    set most 0
    foreach net [reset_tree $reset_trunk_source] {
        set count [llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]]
        if {$count > $most} { set most $count; set reset_net $net }
    }

    set reset_taps {}
    proc reset_node {node input} {
        lassign $node name x y children
        regsub {^clock_trunk} $name reset_trunk name
        set cell [odb::dbInst_create $::block $::reset_master $name]
        $cell setLocation [expr {round($x * $::dbu)}] [expr {round(($y + $::reset_trunk_offset) * $::dbu)}]
        $cell setPlacementStatus PLACED
        [$cell findITerm A] connect $input
        set net [odb::dbNet_create $::block ${name}_net]
        [$cell findITerm X] connect $net
        if {[llength $children] == 0} {
            lappend ::reset_taps [list $net $x $y]
        }
        foreach child $children { reset_node $child $net }
    }
    # The synchronizer's last stage, the bypass mux and the inverters after
    # them stand beside the trunk's root. Placed by their loads alone, they
    # once went to the middle of the south band, 2.4 ns of wire from the root.
    lassign [clock_trunk] root_name root_x root_y
    foreach net [reset_tree $reset_trunk_source] {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            [$iterm getInst] setLocation [expr {round($root_x * $dbu)}] [expr {round(($root_y + $reset_trunk_offset) * $dbu)}]
        }
    }

    set loads [lmap iterm [$reset_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    reset_node [clock_trunk] $reset_net
    foreach iterm $loads {
        lassign [$iterm getAvgXY] found x y
        set best ""
        set best_distance 1e12
        foreach tap $reset_taps {
            lassign $tap net tap_x tap_y
            set distance [expr {abs($x / double($dbu) - $tap_x) + abs($y / double($dbu) - $tap_y)}]
            if {$distance < $best_distance} { set best $net; set best_distance $distance }
        }
        $iterm disconnect
        $iterm connect $best
    }
    puts "Reset trunk: $removed buffers taken out, [llength $loads] loads on [llength $reset_taps] taps"
}

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_rules -slew_margin 10 -cap_margin 10
# Without a separation, later design repair merges tie cells that stand
# close. With 2 um every load kept a tie of its own, 1,491 in the partition.
repair_tie_fanout -separation 0 sg13g2_tielo/L_LO
repair_tie_fanout -separation 0 sg13g2_tiehi/L_HI
detailed_placement
repair_setup $setup_margin
detailed_placement
check_placement

report_stage place
save_stage place
