# ============================================================================
# flat_timing.tcl : flat timing and clock arrival of the top
# ============================================================================
# sta -no_init -exit scripts/flat_timing.tcl, one corner and mode a session:
# CORNER (slow, fast), SIGNOFF_MODE (func, shift) and PLATFORM_DIR, with
# TOP_NETLIST, TOP_SPEF, BLOCK_NETLIST, BLOCK_SPEF and REPORT_DIR if the
# layout folders' final.v and the corner's final SPEF are not meant.

set corner    $::env(CORNER)
set mode      $::env(SIGNOFF_MODE)
set platform  $::env(PLATFORM_DIR)
set sram_cell RM_IHPSG13_1P_512x64_c2_bm_bist
set partitions {u_partition_0 u_partition_1 u_partition_2 u_partition_3}

proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set top_netlist   [setting TOP_NETLIST   build/vsetin_rfi/layout/final.v]
set top_spef      [setting TOP_SPEF      build/vsetin_rfi/layout/final_$corner.spef]
set block_netlist [setting BLOCK_NETLIST build/rfi_partition/layout/final.v]
set block_spef    [setting BLOCK_SPEF    build/rfi_partition/layout/final_$corner.spef]
set sdc_file      [setting SDC_FILE      constraints/vsetin_rfi.sdc]
set report_dir    [setting REPORT_DIR    build/checks/flat_timing/${mode}_$corner]
file mkdir $report_dir

set failures 0
proc result {ok text} {
    global failures corner mode
    puts [format "%-5s %s %-5s %s" [expr {$ok ? "PASS" : "FAIL"}] $mode $corner $text]
    if {!$ok} { incr failures }
}
proc note {text} {
    global corner mode
    puts [format "%-5s %s %-5s %s" NOTE $mode $corner $text]
}
proc finish {} {
    exit [expr {$::failures > 0}]
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
set corner_files {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $corner_files $corner] || $mode ni {func shift}} {
    result 0 "no corner $corner or mode $mode"
    finish
}
lassign [dict get $corner_files $corner] cells sram
set libraries [list $platform/lib/$cells.lib $platform/lib/${sram_cell}_$sram.lib]
foreach file [concat $libraries $top_netlist $top_spef $block_netlist $block_spef $sdc_file] {
    if {![file readable $file]} { result 0 "input $file missing" }
}
if {$failures} finish

foreach library $libraries { read_liberty $library }
read_verilog $top_netlist
read_verilog $block_netlist
link_design vsetin_rfi

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
read_spef $top_spef
foreach instance $partitions { read_spef -path $instance $block_spef }

# Drivers without loads (unread SRAM outputs) may go unannotated.
set text [with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}]
set unannotated {}
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { set pin [get_ports -quiet $name] }
    if {$pin eq "" || [llength [get_fanout -from $pin -pin_levels 1]] > 1} { lappend unannotated $name }
}
if {![regexp {Found (\d+) unannotated} $annotation]} { result 0 "parasitic annotation report not read" }
result [expr {[llength $unannotated] == 0}] \
    "parasitics: [llength $unannotated] loaded drivers unannotated [lrange $unannotated 0 2]"

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The SDC measures its port budgets from the propagated tree.
set clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Setup and hold
# ----------------------------------------------------------------------------
foreach {check delay} {setup max hold min} {
    set slack [sta::time_sta_ui [sta::worst_slack_cmd $delay]]
    report_checks -path_delay $delay -sort_by_slack -group_path_count 20 -digits 3 > $report_dir/$check.rpt
    with_output_to_variable path [list report_checks -path_delay $delay -sort_by_slack -digits 3]
    set endpoint ""
    regexp {Endpoint: (\S+)\s+\(([^)]*)\)} $path match endpoint kind
    if {![string is double -strict $slack] || $endpoint eq ""} {
        result 0 "$check: worst slack not read"
    } else {
        result [expr {$slack >= 0}] [format "%s: worst slack %.3f ns at %s (%s)" $check $slack $endpoint $kind]
    }
}

# ----------------------------------------------------------------------------
# Clock sinks
# ----------------------------------------------------------------------------
# Every register and SRAM clock pin, with its arrival midway between the
# early and the late derated arrival, as the port budgets count it.
proc registers_at {inputs outputs} {
    set found {}
    foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
                         [get_fanin -to $outputs -startpoints_only -only_cells]] {
        dict set found [get_full_name $cell] 1
    }
    return $found
}
set port_registers [registers_at [get_ports {fb_valid fb_data[*]}] [get_ports {bf_valid bf_data[*]}]]
set other_port_registers [registers_at \
    [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[*]}] \
    [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[*]}]]

set groups {
    sram       {SRAM clock pins                      4.25 4.40}
    sram_out   {SRAM output registers                4.70 4.80}
    partition  {other partition flops                4.45 4.80}
    port       {fb and bf port registers             4.80 5.00}
    scan       {scan chain ends                      4.45 5.00}
    top        {other top flops                      4.45 5.00}
}
set sinks {}
set unclocked {}
set listing [open $report_dir/sinks.txt w]
foreach pin [all_registers -clock_pins -edge_triggered] {
    set cell   [get_cells -of_objects $pin]
    set name   [get_full_name $cell]
    set early  [get_property $pin arrival_min_rise]
    set late   [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        lappend unclocked [get_full_name $pin]
        continue
    }
    if {[get_property $cell ref_name] eq $sram_cell} {
        set group sram
    } elseif {[string match {*_ram*.rdata*} $name]} {
        set group sram_out
    } elseif {[string match {u_partition_*/*} $name]} {
        set group partition
    } elseif {[dict exists $port_registers $name]} {
        set group port
    } elseif {[dict exists $other_port_registers $name]} {
        set group scan
    } else {
        set group top
    }
    set arrival [expr {($early + $late) / 2.0}]
    set clocks [lsort [lmap clock [get_property $pin clocks] { get_name $clock }]]
    lappend sinks [list [get_full_name $pin] $group $arrival $late $clocks]
    puts $listing [format "%-10s %7.3f %7.3f %7.3f %s" $group $early $arrival $late [get_full_name $pin]]
}
close $listing
result [expr {[llength $unclocked] == 0}] \
    "clock sinks: [llength $sinks] clocked, [llength $unclocked] without a clock [lrange $unclocked 0 2]"
if {[llength $sinks] == 0} finish

# ----------------------------------------------------------------------------
# Insertion delay and skew
# ----------------------------------------------------------------------------
# The 5.1 ns insertion limit holds at the slow corner, the 0.8 ns skew at
# every corner. Both are the core clock's: pclk is asynchronous to it and
# has its own short tree, so it is reported alone.
set sinks_all $sinks
set sinks [lmap sink $sinks_all { expr {"clk" in [lindex $sink 4] ? $sink : [continue]} }]
if {[llength $sinks] == 0} {
    result 0 "clock sinks: none on clk"
    finish
}
set by_arrival [lsort -real -index 2 $sinks]
lassign [lindex $by_arrival 0]   first_pin first_group first
lassign [lindex $by_arrival end] last_pin  last_group  last
set latest [lindex [lsort -real -index 3 $sinks] end]
set insertion_text [format "insertion: latest %.3f ns at %s (late arrival %.3f ns)" $last $last_pin [lindex $latest 3]]
if {$corner eq "slow"} {
    result [expr {$last <= 5.1}] "$insertion_text, limit 5.1 ns"
} else {
    note $insertion_text
}
result [expr {$last - $first <= 0.8}] \
    [format "skew of clk: %.3f ns, %.3f ns at %s to %.3f ns at %s, limit 0.8 ns" \
        [expr {$last - $first}] $first $first_pin $last $last_pin]
foreach clock [lsort -unique [concat {*}[lmap sink $sinks_all { lindex $sink 4 }]]] {
    set members [lsort -real -index 2 [lmap sink $sinks_all { expr {$clock in [lindex $sink 4] ? $sink : [continue]} }]]
    note [format "skew of %s alone: %.3f ns over %d sinks, %.3f to %.3f ns" $clock \
        [expr {[lindex $members end 2] - [lindex $members 0 2]}] [llength $members] \
        [lindex $members 0 2] [lindex $members end 2]]
}

# ----------------------------------------------------------------------------
# Arrival windows
# ----------------------------------------------------------------------------
# The windows are slow-corner targets: they are reported, and fail nothing.
dict for {group entry} $groups {
    set low  [lindex $entry end-1]
    set high [lindex $entry end]
    set label [lrange $entry 0 end-2]
    set members [lsearch -all -inline -index 1 $sinks $group]
    if {![llength $members]} {
        note "window $label: no sinks"
        continue
    }
    set outside [lmap sink $members {
        expr {[lindex $sink 2] < $low || [lindex $sink 2] > $high ? $sink : [continue]}
    }]
    set ordered [lsort -real -index 2 $members]
    set examples [lmap sink [lrange [lsort -real -index 2 $outside] 0 1] {
        format "%s %.3f" [lindex $sink 0] [lindex $sink 2]
    }]
    note [format "window %s %.2f to %.2f ns: %d sinks at %.3f to %.3f ns, %d outside %s" \
        $label $low $high [llength $members] [lindex $ordered 0 2] [lindex $ordered end 2] \
        [llength $outside] [join $examples ", "]]
}

# ----------------------------------------------------------------------------
# Clock-path slew
# ----------------------------------------------------------------------------
# Read where the SDC limits the slew on clock paths. Its value must be a
# plain number, so that this check can hold every pin of the trees to it.
set sdc_text [read [set channel [open $sdc_file]]]
close $channel
set limit_lines [regexp -all -inline -line {^\s*set_max_transition\s.*-clock_path.*$} $sdc_text]
if {![llength $limit_lines]} {
    note "clock-path slew: the SDC sets no clock-path limit"
} else {
    set limit ""
    foreach line $limit_lines {
        if {![regexp {set_max_transition\s+(?:-\S+\s+)*?([0-9.]+)\s} $line match value]} {
            result 0 "clock-path slew: limit not read from '[string trim $line]'"
        } elseif {$limit eq "" || $value < $limit} {
            set limit $value
        }
    }
    if {$limit ne ""} {
        set worst 0.0
        set worst_pin ""
        set over {}
        set count 0
        set listing [open $report_dir/clock_slew.rpt w]
        foreach pin [get_pins -hierarchical -filter "is_hierarchical == 0" *] {
            if {![llength [get_property $pin clocks]]} continue
            incr count
            set slew [get_property $pin slew_max]
            if {![string is double -strict $slew]} {
                result 0 "clock-path slew: not read at [get_full_name $pin]"
                continue
            }
            if {$slew > $worst} { set worst $slew; set worst_pin [get_full_name $pin] }
            if {$slew > $limit} {
                lappend over [get_full_name $pin]
                puts $listing [format "%.3f %s" $slew [get_full_name $pin]]
            }
        }
        close $listing
        result [expr {$count > 0 && [llength $over] == 0}] \
            [format "clock-path slew: %d pins, worst %.3f ns at %s, %d over %.3f ns %s" \
                $count $worst $worst_pin [llength $over] $limit [lrange $over 0 2]]
    }
}

# ----------------------------------------------------------------------------
# Port budgets against the neighbours
# ----------------------------------------------------------------------------
# The filterbank and the beamformer are balanced to 5.1 ns at the slow
# corner, which the specification scales to 2.13 ns at the fast one. The
# port budgets are timed again from a clock that arrives there, rather than
# at the block's own mean arrival.
set neighbour_latency [dict get {slow 5.10 fast 2.13} $corner]
set period [get_property [get_clocks clk] period]
create_clock -name neighbour -period $period
set_clock_latency -source $neighbour_latency [get_clocks neighbour]
set_clock_uncertainty -setup 0.25 [get_clocks neighbour]
set_clock_uncertainty -hold  0.05 [get_clocks neighbour]

# The SDC's own port delays stay, since OpenSTA can't remove one with a
# reference pin. The paths are told apart by the neighbour clock, which
# launches at fb_* and captures at bf_* only.
set fb_ports [get_ports {fb_valid fb_data[*]}]
set bf_ports [get_ports {bf_valid bf_data[*]}]
set_input_delay  -clock neighbour -add_delay -max 3.5 $fb_ports
set_input_delay  -clock neighbour -add_delay -min 0.0 $fb_ports
set_output_delay -clock neighbour -add_delay -max 3.1 $bf_ports
set_output_delay -clock neighbour -add_delay -min 0.0 $bf_ports

set listing [open $report_dir/neighbour.rpt w]
foreach {side direction} {fb -from bf -to} {
    foreach {check delay} {setup max hold min} {
        set ends [find_timing_paths $direction [get_clocks neighbour] -path_delay $delay -group_path_count 1 -sort_by_slack]
        if {![llength $ends]} {
            result 0 "neighbour $side $check: no path found"
            continue
        }
        set worst [lindex $ends 0]
        set slack [get_property $worst slack]
        set endpoint [get_full_name [get_property $worst endpoint]]
        set startpoint [get_full_name [get_property $worst startpoint]]
        with_output_to_variable text [list report_checks $direction [get_clocks neighbour] -path_delay $delay -digits 3]
        puts $listing $text
        if {![string is double -strict $slack]} {
            result 0 "neighbour $side $check: slack not read"
        } else {
            result [expr {$slack >= 0}] [format "neighbour %s %s at %.2f ns: worst slack %.3f ns, %s to %s" \
                $side $check $neighbour_latency $slack $startpoint $endpoint]
        }
    }
}
close $listing

finish
