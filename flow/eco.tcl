# ============================================================================
# eco.tcl : weight hold ECO on the routed top
# ============================================================================
source flow/setup.tcl

read_db $::env(ECO_START)
set clock_tree_built 1
apply_constraints
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------
proc instance {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "no instance $name" }
    return $inst
}

proc pin_net {name pin} {
    set iterm [[instance $name] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "no net on $name/$pin" }
    return [$iterm getNet]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc loads_of {net} {
    lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Nets of a buffer tree, from the net that a register or port drives,
# through buffers and inverters, and for the reset through the scan bypass
# multiplexer behind its synchronizer.
proc tree_nets {first} {
    set found {}
    set nets [list $first]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        lappend found $net
        foreach iterm [loads_of $net] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set bypass [expr {[string match sg13g2_mux2_* $master] && [[$iterm getMTerm] getName] ne "S"}]
            if {![regexp {^sg13g2_(buf|inv|dlygate)} $master] && !$bypass} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            }
        }
    }
    return $found
}

# The nearest net of a tree that can take one more load
proc nearest_leaf {tree nets x y} {
    set best ""
    set best_distance 0
    foreach net $nets {
        if {[llength [loads_of $net]] >= $::eco_leaf_loads} continue
        set driver [driver_of $net]
        if {$driver eq ""} continue
        lassign [centre [$driver getInst]] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "no $tree leaf with a free load near ($x, $y) among [llength $nets] nets" }
    return $best
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
set added   {}
set touched {}

proc touch {net} {
    if {$net ni $::touched} { lappend ::touched $net }
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} { error "net $name exists" }
    touch $net
    return $net
}

# A new cell starts at a point beside an existing one and is legalised later.
proc new_cell {name master beside} {
    set lib_master [[ord::get_db] findMaster $master]
    if {$lib_master eq "NULL"} { error "no cell $master" }
    set inst [odb::dbInst_create $::block $lib_master $name]
    if {$inst eq "NULL"} { error "instance $name exists" }
    lassign [centre [instance $beside]] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend ::added $inst
    return $inst
}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "no pin $pin on [$inst getName]" }
    if {[$iterm getNet] ne "NULL"} {
        touch [$iterm getNet]
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}

proc output_net {inst name} {
    set net [new_net $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { $iterm connect $net }
    }
    return $net
}

# ----------------------------------------------------------------------------
# Existing signals
# ----------------------------------------------------------------------------
# The solver's valid reaches the west strip through a buffer chain, and the
# net that feeds partition 0's broadcast gate is the one to split there.
set copy_gate     {u_input_stage.g_copy[0].u_inverse_gate.u_cell}
set raw_valid     [pin_net $copy_gate GATE]
set valid_last    [pin_net {u_sequencer.inv_valid_last$_DFF_PP0_} Q]
set handover      [pin_net {u_refcov.handover$_DFF_PP0_} Q]
set write_data    [pin_net {u_apb_bridge.req_wdata[2]$_DFF_P_} Q]
set ctrl_clock    [pin_net u_regs.u_ctrl_gate.u_cell GCLK]
set state_0       [pin_net {u_regs.state[0]$_DFF_PP0_} Q]
set state_1       [pin_net {u_regs.state[1]$_DFF_PP0_} Q]
set readback_bit  [pin_net {u_regs.rdata[2]$_DFF_P_} D]
foreach bit {2 3 4 5} {
    set address($bit) [pin_net "u_apb_bridge.req_addr\[$bit\]\$_DFF_P_" Q]
}

# The gates of the sequencer's registers are open during reset, so each
# enable is the load term or the reset, and the load term is read from the
# enable's own gate. The diagonal load gate is a NAND of the reset and the
# inverted start of an integration.
proc gate_inputs {gate reset} {
    set driver [driver_of [pin_net $gate GATE]]
    set inputs {}
    foreach iterm [[$driver getInst] getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[$iterm getNet] in $reset} continue
        dict set inputs [[$iterm getMTerm] getName] [$iterm getNet]
    }
    list [[[$driver getInst] getMaster] getName] $inputs
}

set core_reset [tree_nets [pin_net {u_core_reset.stage_2$_DFF_PN0_} Q]]

lassign [gate_inputs u_sequencer.u_diag_gate.u_cell $core_reset] master inputs
if {$master ne "sg13g2_nand2_1" || [dict size $inputs] != 1} { error "diagonal load gate is $master $inputs" }
set start_n [lindex [dict values $inputs] 0]

lassign [gate_inputs u_sequencer.u_stamp_end_gate.u_cell $core_reset] master inputs
if {$master ne "sg13g2_o21ai_1" || [dict keys $inputs] ne {A1 A2}} { error "stamp end gate is $master $inputs" }
set end_terms [dict values $inputs]

# The stamp gate of the former reads the inverted valid beside the status
# bit. Only the stamp takes the gated valid.
set former_driver [driver_of [pin_net u_sequencer.u_stamp_former_gate.u_cell GATE]]
set former_input  ""
foreach iterm [[$former_driver getInst] getITerms] {
    if {![$iterm isInputSignal]} continue
    set source [driver_of [$iterm getNet]]
    if {$source ne "" && [string match sg13g2_inv_* [[[$source getInst] getMaster] getName]]
        && [[[$source getInst] findITerm A] getNet] eq $raw_valid} { set former_input $iterm }
}
if {$former_input eq ""} { error "no inverted valid at the stamp gate of the former" }

# Leaves for the new sinks
set clock_leaves {}
foreach net [$block getNets] {
    if {[string match clknet_leaf_*_clock_trunk_* [$net getName]]} { lappend clock_leaves $net }
}
set scan_enable [tree_nets [lindex [[$block findBTerm scan_en] getNet] 0]]

# ----------------------------------------------------------------------------
# Incremental global routing
# ----------------------------------------------------------------------------
# The global router follows every edit from here on, and routes the nets
# that they touch at the end.
foreach {layer share} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
global_route -start_incremental

# ----------------------------------------------------------------------------
# New registers
# ----------------------------------------------------------------------------
# Names follow the resynthesis of the patched RTL, so that the equivalence
# checks pair them with their RTL registers.
set registers {
    u_regs.cfg_hold         {u_regs.cfg_bypass$_DFF_PP0_}
    u_sequencer.held_int    {u_sequencer.inv_valid_last$_DFF_PP0_}
    u_sequencer.held_end    {u_sequencer.inv_valid_last$_DFF_PP0_}
    u_sequencer.held_solver {u_sequencer.inv_valid_last$_DFF_PP0_}
    u_sequencer.deliver_kept {u_sequencer.inv_valid_last$_DFF_PP0_}
}
foreach {name beside} $registers {
    set flop [new_cell "$name\$_DFF_PP0_" $eco_flop $beside]
    set flops($name) $flop
    set q($name) [output_net $flop $name]
    lassign [centre [instance $beside]] x y
    connect $flop RESET_B [nearest_leaf reset $core_reset $x $y]
    connect $flop SCE [nearest_leaf "scan enable" $scan_enable $x $y]
    if {$name eq "u_regs.cfg_hold"} {
        connect $flop CLK $ctrl_clock
    } else {
        connect $flop CLK [nearest_leaf clock $clock_leaves $x $y]
    }
}
set hold $q(u_regs.cfg_hold)

# ----------------------------------------------------------------------------
# CTRL.HOLD: write and read-back
# ----------------------------------------------------------------------------
connect $flops(u_regs.cfg_hold) D $write_data

set beside {u_regs.rdata[2]$_DFF_P_}
set cell [new_cell eco_ctrl_index sg13g2_nor3_1 $beside]
connect $cell A $address(5)
connect $cell B $address(4)
connect $cell C $address(3)
set ctrl_index [output_net $cell u_regs.ctrl_index]

set cell [new_cell eco_not_readback sg13g2_nand2b_1 $beside]
connect $cell A_N $state_0
connect $cell B $state_1
set not_readback [output_net $cell u_regs.not_readback]

set cell [new_cell eco_ctrl_hold sg13g2_and4_1 $beside]
connect $cell A $ctrl_index
connect $cell B $address(2)
connect $cell C $not_readback
connect $cell D $hold
set ctrl_hold [output_net $cell u_regs.ctrl_hold_read]

set cell [new_cell eco_rdata_hold sg13g2_or2_1 $beside]
connect $cell A $readback_bit
connect $cell B $ctrl_hold
connect [instance $beside] D [output_net $cell u_regs.rdata_hold]

# ----------------------------------------------------------------------------
# Hold marks
# ----------------------------------------------------------------------------
set beside {u_sequencer.inv_valid_last$_DFF_PP0_}

set cell [new_cell eco_held_int sg13g2_a21o_1 $beside]
connect $cell A1 $q(u_sequencer.held_int)
connect $cell A2 $start_n
connect $cell B1 $hold
connect $flops(u_sequencer.held_int) D [output_net $cell u_sequencer.held_int_next]

set cell [new_cell eco_end_load sg13g2_nor2_1 $beside]
connect $cell A [lindex $end_terms 0]
connect $cell B [lindex $end_terms 1]
set end_load [output_net $cell u_sequencer.stamp_end_load]

set cell [new_cell eco_held_end_select sg13g2_mux2_1 $beside]
connect $cell A0 $q(u_sequencer.held_end)
connect $cell A1 $q(u_sequencer.held_int)
connect $cell S $end_load
set end_select [output_net $cell u_sequencer.held_end_select]

set cell [new_cell eco_held_end sg13g2_or2_1 $beside]
connect $cell A $end_select
connect $cell B $hold
connect $flops(u_sequencer.held_end) D [output_net $cell u_sequencer.held_end_next]

# The hand-over comes from the refcov at the band's centre, so it is
# buffered at its register.
set cell [new_cell eco_handover $eco_long_buffer {u_refcov.handover$_DFF_PP0_}]
connect $cell A $handover
set handover_far [output_net $cell u_sequencer.handover]

set cell [new_cell eco_held_solver_select sg13g2_mux2_1 $beside]
connect $cell A0 $q(u_sequencer.held_solver)
connect $cell A1 $q(u_sequencer.held_end)
connect $cell S $handover_far
set solver_select [output_net $cell u_sequencer.held_solver_select]

set cell [new_cell eco_held_solver sg13g2_or2_1 $beside]
connect $cell A $solver_select
connect $cell B $hold
connect $flops(u_sequencer.held_solver) D [output_net $cell u_sequencer.held_solver_next]

# ----------------------------------------------------------------------------
# Broadcast gate
# ----------------------------------------------------------------------------
set cell [new_cell eco_decision sg13g2_nor2_1 $beside]
connect $cell A $q(u_sequencer.held_solver)
connect $cell B $hold
set decision [output_net $cell u_sequencer.decision]

set cell [new_cell eco_first_beat sg13g2_nor2b_1 $beside]
connect $cell A $valid_last
connect $cell B_N $raw_valid
set first_beat [output_net $cell u_sequencer.bcast_first]

set cell [new_cell eco_deliver sg13g2_mux2_1 $beside]
connect $cell A0 $q(u_sequencer.deliver_kept)
connect $cell A1 $decision
connect $cell S $first_beat
set deliver [output_net $cell u_sequencer.deliver]
connect $flops(u_sequencer.deliver_kept) D $deliver

# The broadcast's loads move to the gated valid, except the previous-valid
# register, which finds the first beat, and the status inverter.
set gated_loads {}
foreach iterm [loads_of $raw_valid] {
    set inst [$iterm getInst]
    if {[$inst getName] eq [[$former_driver getInst] getName]} continue
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_inv_* $master]} continue
    set reaches_last 0
    foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            foreach next [loads_of [$output getNet]] {
                if {[[$next getInst] getName] eq {u_sequencer.inv_valid_last$_DFF_PP0_}} { set reaches_last 1 }
            }
        }
    }
    if {$reaches_last || [[$iterm getInst] getName] in {eco_first_beat}} continue
    lappend gated_loads $iterm
}
puts "ECO: [llength $gated_loads] loads move to the gated valid: [lmap iterm $gated_loads {[$iterm getInst] getName}]"

set cell [new_cell eco_bcast_valid sg13g2_and2_2 $beside]
connect $cell A $raw_valid
connect $cell B $deliver
set bcast_valid [output_net $cell bcast_valid]
foreach iterm $gated_loads { connect [$iterm getInst] [[$iterm getMTerm] getName] $bcast_valid }

set cell [new_cell eco_bcast_valid_n sg13g2_nand2_1 $beside]
connect $cell A $raw_valid
connect $cell B $deliver
connect [$former_input getInst] [[$former_input getMTerm] getName] [output_net $cell u_sequencer.bcast_valid_n]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# The first load of a register's output on the way to the next scan input,
# directly or through the chain's hold buffers.
proc chain_link {net} {
    foreach iterm [loads_of $net] {
        if {[[$iterm getMTerm] getName] eq "SCD"} { return $iterm }
        set inst [$iterm getInst]
        if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [chain_link [$output getNet]] ne ""} { return $iterm }
        }
    }
    return ""
}

# New registers go into a chain behind a register of their own clock:
# CTRL.HOLD behind BYPASS, on the CTRL gate's clock, and the hold marks
# behind the previous-valid register.
proc insert_in_chain {after names} {
    set previous [pin_net $after Q]
    set link [chain_link $previous]
    if {$link eq ""} { error "$after ends no chain link" }
    set next [$link getInst]
    set pin  [[$link getMTerm] getName]
    foreach name $names {
        connect $::flops($name) SCD $previous
        set previous $::q($name)
    }
    connect $next $pin $previous
    puts "ECO: chain $after -> $names -> [$next getName]/$pin"
}
insert_in_chain {u_regs.cfg_bypass$_DFF_PP0_} {u_regs.cfg_hold}
insert_in_chain {u_sequencer.inv_valid_last$_DFF_PP0_} {u_sequencer.held_int u_sequencer.held_end u_sequencer.held_solver u_sequencer.deliver_kept}

puts "ECO: [llength $added] cells added, [llength $touched] nets touched"

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# The released cells stay where they are. Each new cell takes the nearest
# run of fill cells in a row that is wide enough for it, in place of that
# fill, and the rest of the run is filled again at the end.
set site_width [[lindex [$block getRows] 0] getSite]
set site_width [$site_width getWidth]
set row_orient [dict create]
foreach row [$block getRows] {
    dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}

set fill_rows [dict create]
foreach inst [$block getInsts] {
    if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    dict lappend fill_rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}

proc fill_runs {y} {
    set runs {}
    set run {}
    foreach piece [lsort -integer -index 0 [dict get $::fill_rows $y]] {
        lassign $piece x0 x1 inst
        if {[llength $run] && [lindex $run 1] == $x0} {
            lset run 1 $x1
            lset run 2 [concat [lindex $run 2] [list $inst]]
        } else {
            if {[llength $run]} { lappend runs $run }
            set run [list $x0 $x1 [list $inst]]
        }
    }
    if {[llength $run]} { lappend runs $run }
    return $runs
}

set fill_removed 0
proc place_in_fill {inst} {
    lassign [centre $inst] x y
    set width [[$inst getMaster] getWidth]
    set best ""
    foreach row_y [dict keys $::fill_rows] {
        set dy [expr {abs($row_y - $y)}]
        if {$best ne "" && $dy >= [lindex $best 0]} continue
        foreach run [fill_runs $row_y] {
            lassign $run x0 x1 insts
            if {$x1 - $x0 < $width} continue
            set left [expr {$x - $width / 2}]
            set left [expr {max($x0, min($x1 - $width, $left))}]
            set left [expr {$x0 + (($left - $x0) / $::site_width) * $::site_width}]
            set cost [expr {abs($left + $width / 2 - $x) + $dy}]
            if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $row_y $left $insts] }
        }
    }
    if {$best eq ""} { error "no free run for [$inst getName]" }
    lassign $best cost row_y left insts
    set kept {}
    foreach piece [dict get $::fill_rows $row_y] {
        lassign $piece x0 x1 fill
        if {$x1 > $left && $x0 < $left + $width} {
            odb::dbInst_destroy $fill
            incr ::fill_removed
        } else {
            lappend kept $piece
        }
    }
    dict set ::fill_rows $row_y $kept
    $inst setOrient [dict get $::row_orient $row_y]
    $inst setLocation $left $row_y
    $inst setPlacementStatus PLACED
}

foreach inst $added { place_in_fill $inst }
foreach inst $added {
    lassign [centre $inst] x y
    puts [format "ECO: %-40s %-18s at (%.2f, %.2f)" [$inst getName] [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
puts "ECO: $fill_removed fill cells taken out"
check_placement
global_connect

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Wires of the touched nets are taken off, so that the routers route them
# again with their new pins.
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $stage_dir/eco_congestion.rpt

set bottom_layer [lindex [split $signal_layers -] 0]
set top_layer    [lindex [split $signal_layers -] 1]
detailed_route -output_drc $stage_dir/eco_route_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

proc route_violations {report} {
    set file [open $report r]
    set count [regexp -all {violation type:} [read $file]]
    close $file
    return $count
}
if {[route_violations $stage_dir/eco_route_drc.rpt] > 0} { error "detailed routing left violations" }

set antenna_nets [check_antennas -report_file $stage_dir/eco_antenna_before.rpt]
if {$antenna_nets > 0} {
    repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin
    global_connect
    detailed_route -output_drc $stage_dir/eco_antenna_drc.rpt \
        -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
    if {[route_violations $stage_dir/eco_antenna_drc.rpt] > 0} { error "routing after the antenna repair left violations" }
}
if {[check_antennas -report_file $stage_dir/eco_antenna.rpt] > 0} { error "antenna violations are left" }

# ----------------------------------------------------------------------------
# Fill, database and extraction
# ----------------------------------------------------------------------------
filler_placement $fill_cells
global_connect
check_placement

save_stage final
extract_corners final
report_stage final

set report [open $stage_dir/eco.rpt w]
puts $report "# cells added"
foreach inst $added { puts $report "[$inst getName] [[$inst getMaster] getName]" }
puts $report "# nets touched"
foreach net $touched { puts $report [$net getName] }
puts $report "# fill cells taken out: $fill_removed"
close $report

if {[sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 0} { error "the ECO leaves negative slack" }
