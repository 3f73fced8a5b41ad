# ============================================================================
# place.tcl : port buffers, global and detailed placement, repair
# ============================================================================
source flow/setup.tcl
load_stage scan

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -routability_driven -density $place_density \
    -pad_left $place_padding -pad_right $place_padding

# Chains are stitched by location once the cells have their places.
source flow/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
buffer_ports -inputs -outputs -buffer_cell $port_buffer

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
repair_design -slew_margin 10 -cap_margin 10
repair_tie_fanout -separation 2 sg13g2_tielo/L_LO
repair_tie_fanout -separation 2 sg13g2_tiehi/L_HI
detailed_placement
repair_setup $setup_margin
detailed_placement
check_placement

report_stage place
save_stage place
