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

# ----------------------------------------------------------------------------
# Routed clock trim
# ----------------------------------------------------------------------------
# The gated trees of a few hundred registers came out up to 0.3 ns later
# once routed than on the estimated wires that they were balanced on, and
# set the latest sink past the insertion limit. Where a gate's tree lies
# above the level's ceiling at the slow corner, cells of the gate's own
# delay chain are taken out, the one nearest the excess first, and the
# level is routed and extracted again before the repair.
proc arrival_at {name} {
    with_output_to_variable text [list report_arrival -scene slow -digits 6 [get_pins $name]]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { error "no clk arrival at $name" }
    return $late
}

proc driver_of {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getInst] } }
    return ""
}

if {$routed_gate_ceiling > 0} {
    set block [ord::get_db_block]
    set gate_inputs {}
    foreach inst [$block getInsts] {
        if {[string match "sg13g2_*lgcp_*" [[$inst getMaster] getName]]} {
            dict set gate_inputs [[[$inst findITerm GCLK] getNet] getName] [$inst findITerm CLK]
        }
    }

    set found [::clock_arrival::sinks clk]
    set corner [lindex [lmap key [dict keys $found] { expr {[string match *slow* $key] ? $key : [continue]} }] 0]
    set sums {}
    dict for {pin latency} [dict get $found $corner] {
        set iterm [$block findITerm [get_full_name $pin]]
        if {$iterm eq "NULL"} continue
        set net [$iterm getNet]
        while {![dict exists $gate_inputs [$net getName]]} {
            set driver [driver_of $net]
            if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} { set net ""; break }
            set net [[$driver findITerm A] getNet]
        }
        if {$net ne ""} { dict lappend sums [$net getName] $latency }
    }

    # Chains are measured first and edited after, on one timing.
    set plan {}
    dict for {gate_net values} $sums {
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set excess [expr {$mean - $routed_gate_ceiling}]
        if {$excess <= 0} continue

        # The gate's own chain, from its own driver back to the trunk
        set chain {}
        set net [[[driver_of [[dict get $gate_inputs $gate_net] getNet]] findITerm A] getNet]
        while {1} {
            set cell [driver_of $net]
            if {$cell eq "" || ![string match clock_delay_* [$cell getName]]} break
            if {[llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]] != 1} break
            set delay [expr {[arrival_at [$cell getName]/X] - [arrival_at [$cell getName]/A]}]
            lappend chain [list $cell $delay]
            set net [[$cell findITerm A] getNet]
        }

        set removed {}
        while {[llength $chain]} {
            set best [lindex [lsort -real -index 1 [lmap entry $chain { list [lindex $entry 0] [expr {abs($excess - [lindex $entry 1])}] [lindex $entry 1] }]] 0]
            lassign $best cell miss delay
            if {$miss >= $excess} break
            lappend removed $cell
            set chain [lmap entry $chain { expr {[lindex $entry 0] eq $cell ? [continue] : $entry} }]
            set excess [expr {$excess - $delay}]
        }
        puts [format "Trim: %s mean %.3f ns over %d sinks, %d of its chain cells removed, %.3f ns left over the ceiling" \
            $gate_net $mean [llength $values] [llength $removed] $excess]
        lappend plan {*}$removed
    }

    global_route -start_incremental
    foreach cell $plan {
        set input [[$cell findITerm A] getNet]
        set output [[$cell findITerm X] getNet]
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $input
            }
        }
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $output
        if {[$input getWire] ne "NULL"} { odb::dbWire_destroy [$input getWire] }
    }
    global_route -end_incremental
    puts "Trim: [llength $plan] chain cells removed"

    if {[llength $plan]} {
        detailed_route -output_drc $stage_dir/trim_drc.rpt \
            -bottom_routing_layer [lindex [split $signal_layers -] 0] \
            -top_routing_layer [lindex [split $signal_layers -] 1]
        extract_corners repair_before
        report_worst_slack -min -digits 3
        report_worst_slack -max -digits 3
    }
}

# The setup repair's buffers and the tie cells' long nets can leave slews
# over the constraints' limit once extracted, so the design rules are
# repaired after setup and ahead of hold.
global_route -start_incremental
hold_reset_trees 1
repair_timing -setup -setup_margin $routed_setup_margin
hold_reset_trees 0
repair_rules -slew_margin 10 -cap_margin 10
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

# Hold repair after routing sizes cells on paths with setup slack to
# spare, and once extracted a few of them can fall short: a solver adder
# input at the top read -0.10 ns. A level under its setup floor gets one
# more round of setup repair that keeps the hold cells, then hold repair,
# on its extracted wires.
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts [format "Repair: setup %.3f ns after routing" $setup_slack]
if {$setup_slack < $routed_setup_floor} {
    global_route -start_incremental
    hold_reset_trees 1
    repair_timing -setup -setup_margin $routed_setup_floor -skip_buffer_removal
    hold_reset_trees 0
    repair_timing -hold -hold_margin $routed_hold_margin
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $stage_dir/repair_drc.rpt \
        -bottom_routing_layer [lindex [split $signal_layers -] 0] \
        -top_routing_layer [lindex [split $signal_layers -] 1]
    check_antennas -report_file $stage_dir/repair_antenna.rpt
    extract_corners repair
    puts [format "Repair: setup %.3f ns, hold %.3f ns after the setup round" \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# Nets that the new routes left over the slew limit are repaired once more
# on their extracted wires. A wider margin in the first round buffered the
# long reset trunk to the east strip instead and took 0.5 ns of recovery.
# Design repair leaves clock nets alone, so a tree pin that reads over the
# clock limit gets a repeater half way along its wire: a gate's tree once
# carried 1.4 mm to one branch at 0.42 ns, and a larger driver did not help.
proc clock_slew_pins {} {
    with_output_to_variable text {report_check_types -max_slew -violators}
    set pins {}
    foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text] {
        set iterm [[ord::get_db_block] findITerm $pin]
        if {$iterm eq "NULL" || ![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} continue
        lappend pins $iterm
    }
    return $pins
}

set slew_violations [slew_violations]
set clock_pins [clock_slew_pins]
puts "Repair: $slew_violations slew violations after routing, [llength $clock_pins] clock pins over the clock limit"
if {$slew_violations > 0 || [llength $clock_pins]} {
    global_route -start_incremental
    set block [ord::get_db_block]
    set repeater_master [[ord::get_db] findMaster $trunk_cell]
    foreach iterm $clock_pins {
        set net [$iterm getNet]
        set driver ""
        foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver $other } }
        if {$driver eq ""} continue
        lassign [$driver getAvgXY] found driver_x driver_y
        lassign [$iterm getAvgXY] found load_x load_y
        set name clock_repeater_[incr repeater_count]
        set repeater [odb::dbInst_create $block $repeater_master $name]
        $repeater setLocation [expr {($driver_x + $load_x) / 2}] [expr {($driver_y + $load_y) / 2}]
        $repeater setPlacementStatus PLACED
        [$repeater findITerm A] connect $net
        set repeater_net [odb::dbNet_create $block ${name}_net]
        $repeater_net setSigType CLOCK
        [$repeater findITerm X] connect $repeater_net
        $iterm disconnect
        $iterm connect $repeater_net
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        puts "Repair: $name before [[$iterm getInst] getName]"
    }
    repair_rules -slew_margin 10 -cap_margin 10
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $stage_dir/repair_drc.rpt \
        -bottom_routing_layer [lindex [split $signal_layers -] 0] \
        -top_routing_layer [lindex [split $signal_layers -] 1]
    check_antennas -report_file $stage_dir/repair_antenna.rpt
    extract_corners repair
    puts "Repair: [slew_violations] slew violations and [llength [clock_slew_pins]] clock pins over the limit after the second round"
}
save_stage repair
