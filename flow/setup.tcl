# ============================================================================
# setup.tcl : libraries, corners and stage database handling
# ============================================================================

set level    $::env(LEVEL)
set design   [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : $level}]
set stage_dir $::env(RESULTS_DIR)
set platform $::env(PLATFORM_DIR)
file mkdir $stage_dir

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------
set sram_cell RM_IHPSG13_1P_512x64_c2_bm_bist
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow fast"}]
set corner_files {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    typ  {sg13g2_stdcell_typ_1p20V_25C   typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}

define_corners {*}$corners
foreach corner $corners {
    lassign [dict get $corner_files $corner] cells sram
    read_liberty -corner $corner $platform/lib/$cells.lib
    read_liberty -corner $corner $platform/lib/${sram_cell}_$sram.lib
}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/${sram_cell}.lef

# A hardened block is read from its abstract and its timing view of each
# corner, named PREFIX_CORNER.lib.
foreach {block lef prefix} [expr {[info exists ::env(BLOCK_VIEWS)] ? $::env(BLOCK_VIEWS) : ""}] {
    read_lef $lef
    foreach corner $corners { read_liberty -corner $corner ${prefix}_$corner.lib }
}

# ----------------------------------------------------------------------------
# Settings of this level
# ----------------------------------------------------------------------------
source flow/settings_$level.tcl

set dont_use_cells {
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
    sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_dlh* sg13g2_dll*
    sg13g2_ebufn_* sg13g2_einvn_*
}

# ----------------------------------------------------------------------------
# Stage databases
# ----------------------------------------------------------------------------
# Sign-off extracts the slow corner with 1.12 times the rules' capacitance
# and the fast corner with 0.88 times, so the flow's estimates scale the
# platform's values alike.
set corner_scale {slow 1.12 typ 1.0 fast 0.88}

# The platform's RC script gives the cuts 2 ohms for the estimates, which
# also lands in the technology layers that extraction reads. Extraction
# takes the technology LEF's values back (20 ohms on Via1 to Via4), as
# sign-off's extraction does, and writes the whole resistor network: the
# extraction handed to the timer alone held a fifth of sign-off's
# resistance, so the flow and the partition's timing views read the wires
# as faster than sign-off did.
proc lef_cut_resistances {} {
    set found {}
    set layer ""
    set cut 0
    set file [open $::platform/lef/sg13g2_tech.lef r]
    foreach line [split [read $file] "\n"] {
        set line [string trim $line]
        if {[regexp {^LAYER\s+(\S+)} $line -> layer]} { set cut 0 }
        if {[regexp {^TYPE\s+CUT\M} $line]} { set cut 1 }
        if {$cut && [regexp {^RESISTANCE\s+([0-9.eE+-]+)} $line -> ohms]} { dict set found $layer $ohms }
    }
    close $file
    foreach layer {Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
        if {![dict exists $found $layer]} { error "no resistance of $layer in the technology LEF" }
    }
    return $found
}

# Extracted wires go to the timer one corner at a time, each with its
# capacitance scaled as sign-off scales it.
proc extract_corners {name} {
    dict for {layer ohms} [lef_cut_resistances] {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    extract_parasitics -ext_model_file $::platform/IHP_rcx_patterns.rules
    write_spef $::stage_dir/$name.spef
    dict for {corner scale} $::corner_scale {
        set spef $::stage_dir/${name}_$corner.spef
        exec python3 flow/scale_spef.py $::stage_dir/$name.spef $spef $scale
        if {$corner in $::corners} { read_spef -corner $corner $spef }
    }
    apply_neighbours
}

# Port budgets against the neighbours count from clock arrivals on real
# wires, so they are read again whenever the wires are estimated or
# extracted.
proc apply_neighbours {} {
    if {[info exists ::neighbour_constraints] && $::clock_tree_built} {
        source $::neighbour_constraints
    }
}

proc corner_rc {} {
    set file [open $::platform/setRC.tcl r]
    set text [read $file]
    close $file
    foreach corner $::corners {
        set scale [dict get $::corner_scale $corner]
        foreach {line layer resistance capacitance} [regexp -all -inline {set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $text] {
            set_layer_rc -layer $layer -corner $corner -resistance $resistance -capacitance [expr {$capacitance * $scale}]
        }
        foreach {line kind resistance capacitance} [regexp -all -inline {set_wire_rc (-signal|-clock) -resistance (\S+) -capacitance (\S+)} $text] {
            set_wire_rc $kind -corner $corner -resistance $resistance -capacitance [expr {$capacitance * $scale}]
        }
    }
}

proc apply_constraints {} {
    read_sdc $::env(FLOW_SDC)
    source $::platform/setRC.tcl
    corner_rc
    set_dont_use $::dont_use_cells
    if {[llength [[ord::get_db_block] getTrackGrids]] > 0} {
        set_routing_layers -signal $::signal_layers -clock $::clock_layers
    }
}

set clock_tree_built 0

proc load_stage {name} {
    read_db $::stage_dir/$name.odb
    set ::clock_tree_built [expr {$name ni {floorplan grid scan place}}]
    apply_constraints
    if {$::clock_tree_built} { set_propagated_clock [all_clocks] }
}

proc save_stage {name} {
    write_db $::stage_dir/$name.odb
    write_def $::stage_dir/$name.def
    write_verilog $::stage_dir/$name.v
    write_sdc $::stage_dir/$name.sdc
}

# Setup repair strung rebuffer chains of 60 cells along the core reset,
# which spans the die, and then missed recovery at the strips. The reset
# nets, through their buffers, inverters and the scan bypass mux, are held
# while setup is repaired; design repair still buffers and sizes them.
proc reset_tree_nets {} {
    set found {}
    foreach source $::reset_sources {
        set register [[ord::get_db_block] findInst $source]
        set first [[$register findITerm Q] getNet]
        set nets [list $first]
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            lappend found $net
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set pin [[$iterm getMTerm] getName]
                if {![regexp {^sg13g2_(buf|inv)_} $master] && !($net eq $first && [string match {sg13g2_mux2_*} $master] && $pin ne "S")} continue
                foreach output [$inst getITerms] { if {[$output isOutputSignal]} { lappend nets [$output getNet] } }
            }
        }
    }
    return $found
}

proc hold_reset_trees {held} {
    foreach net [reset_tree_nets] { $net setDoNotTouch $held }
}

# The flow's constraints hold scan_mode at 0, and the timer gives the nets
# that carry a constant no slew, so design repair would leave the scan_mode
# tree unbuffered, while sign-off reads its slews in both modes. Design
# repair and the slew count run with that case analysis lifted.
set case_ports {scan_mode}

proc repair_rules {args} {
    set ports [get_ports $::case_ports]
    unset_case_analysis $ports
    repair_design {*}$args
    set_case_analysis 0 $ports
}

proc slew_violations {} {
    set ports [get_ports $::case_ports]
    unset_case_analysis $ports
    set count [sta::max_slew_violation_count]
    set_case_analysis 0 $ports
    return $count
}

# Repair can string long chains of rebuffer cells along a late side path
# and then stop on it. The chains on failing paths are taken out, and the
# paths repaired again.
proc repair_setup {margin args} {
    hold_reset_trees 1
    repair_timing -setup -setup_margin $margin {*}$args
    for {set round 0} {$round < 2 && [sta::worst_slack_cmd max] < 0} {incr round} {
        set names {}
        foreach path [find_timing_paths -path_delay max -group_path_count 200 -slack_max 0] {
            foreach point [get_property $path points] {
                set cell [get_cells -quiet -of_objects [get_property $point pin]]
                if {$cell ne "" && [string match rebuffer* [get_full_name $cell]]} { lappend names [get_full_name $cell] }
            }
        }
        set names [lsort -unique $names]
        if {[llength $names] == 0} break
        puts "Repair: [llength $names] rebuffer cells taken off failing paths"
        remove_buffers {*}$names
        estimate_parasitics -placement
        repair_rules -slew_margin 10 -cap_margin 10
        repair_timing -setup -setup_margin $margin {*}$args
    }
    hold_reset_trees 0
}

proc report_stage {name} {
    set report $::stage_dir/$name.rpt
    report_design_area                                  > $report
    report_worst_slack -max -digits 3                  >> $report
    report_worst_slack -min -digits 3                  >> $report
    report_tns -digits 3                               >> $report
    report_checks -path_delay max -group_path_count 5 -format end >> $report
    report_checks -path_delay max -digits 3            >> $report
    report_checks -path_delay min -digits 3            >> $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
    puts "== $name: [exec grep -m1 -i {design area} $report]"
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set tns   [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    puts [format "== %s: setup %.3f hold %.3f tns %.1f" $name $setup $hold $tns]
}
