# ============================================================================
# check_flow.tcl : routed level's constraints, macros, supplies and wires
# ============================================================================
# Run by check_flow.py with LEVEL, DEF, PLATFORM_DIR, SDC, SIGNOFF_MODE and,
# for the top, BLOCK_LEF and BLOCK_LIB. Each check prints its failing items
# as "CHECK name FAIL item text" and ends on "CHECK name DONE text".

set level    $::env(LEVEL)
set platform $::env(PLATFORM_DIR)
set sram_cell RM_IHPSG13_1P_512x64_c2_bm_bist
set layout_checks [expr {[info exists ::env(LAYOUT_CHECKS)] && $::env(LAYOUT_CHECKS)}]

proc failed {check item text} { puts "CHECK $check FAIL $item $text" }
proc done {check text} { puts "CHECK $check DONE $text" }

# ----------------------------------------------------------------------------
# Kit, level and timing views
# ----------------------------------------------------------------------------
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/${sram_cell}.lef
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/${sram_cell}_slow_1p08V_125C.lib
if {[info exists ::env(BLOCK_LEF)] && $::env(BLOCK_LEF) ne ""} {
    read_lef $::env(BLOCK_LEF)
    read_liberty $::env(BLOCK_LIB)
}
read_def $::env(DEF)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

# ----------------------------------------------------------------------------
# Constraints that match nothing
# ----------------------------------------------------------------------------
# The routed DEF holds the clock trees, so the SDC is read as after them.
# Its warnings are caught as text, because read_sdc only warns on a name
# that matches no object.
set clock_tree_built 1
sta::redirect_string_begin
set sdc_error [catch {read_sdc $::env(SDC)} message]
set sdc_text [sta::redirect_string_end]
if {$sdc_error} { failed flow_unmatched read_sdc [string map {\n " "} $message] }
set mode $::env(SIGNOFF_MODE)
foreach line [split $sdc_text \n] {
    if {[string trim $line] eq ""} continue
    set item sdc
    regexp {'([^']*)'} $line -> item
    failed flow_unmatched $item [string trim $line]
}
done flow_unmatched "[file tail $::env(SDC)] in $mode mode"

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------
# The timer lists an endpoint that only false-path startpoints reach (scan
# inputs in func mode) as unconstrained. Such an endpoint passes when it
# holds a constant or every startpoint behind it has an arrival, because
# then only an exception of the SDC takes its check away. Inputs without a
# delay and unclocked registers are listed only to find the startpoints
# with no arrival.
set_propagated_clock [all_clocks]
with_output_to_variable setup_text {
    check_setup -verbose -unconstrained_endpoints -no_input_delay -no_clock
}
set section ""
set counted 0
set listed  0
set endpoints {}
set untimed   {}
foreach line [split $setup_text \n] {
    if {[regexp {There (?:are|is) (\d+) (.*)\.$} $line -> count what]} {
        set section [expr {[string match "unconstrained endpoint*" $what] ? "endpoints" : "untimed"}]
        incr counted $count
    } elseif {$section ne "" && [regexp {^\s+(\S+)\s*$} $line -> name]} {
        if {$section eq "endpoints"} {
            lappend endpoints $name
        } else {
            lappend untimed $name [regsub {/[^/]*$} $name {}]
        }
        incr listed
    } elseif {[string trim $line] ne ""} {
        failed flow_unconstrained check_setup [string trim $line]
    }
}
if {$listed != $counted} {
    failed flow_unconstrained check_setup "counted $counted pins and listed $listed"
}

set excepted 0
foreach name $endpoints {
    set pin [get_pins -quiet $name]
    if {$pin ne "" && [sta::pin_sim_logic_value $pin] in {0 1}} {
        incr excepted
        continue
    }
    set starts {}
    if {$pin ne ""} { set starts [get_fanin -to $pin -startpoints_only -flat] }
    set timed [expr {[llength $starts] > 0}]
    foreach start $starts {
        set start [get_full_name $start]
        if {$start in $untimed || [regsub {/[^/]*$} $start {}] in $untimed} { set timed 0 }
    }
    if {$timed} {
        incr excepted
    } else {
        failed flow_unconstrained $name "no required time in $mode mode"
    }
}
set checked [expr {[llength [all_registers -data_pins]] + [llength [all_outputs]]}]
done flow_unconstrained "$checked register inputs and outputs in $mode mode, $excepted cut by exceptions"

if {!$layout_checks} { exit }

# ----------------------------------------------------------------------------
# Macros: inside the die, on the grid, apart
# ----------------------------------------------------------------------------
set die  [$block getDieArea]
set grid [$tech getManufacturingGrid]
set row  [lindex [$block getRows] 0]
set site_width  [[$row getSite] getWidth]
set row_height  [[$row getSite] getHeight]
lassign [$row getOrigin] row_x row_y

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    lassign [$inst getLocation] x y
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        failed flow_macros $name "not placed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        failed flow_macros $name "outside the die"
    }
    if {$x % $grid || $y % $grid} {
        failed flow_macros $name "origin ($x, $y) off the manufacturing grid of $grid"
    }
    if {($x - $row_x) % $site_width || ($y - $row_y) % $row_height} {
        failed flow_macros $name "origin ($x, $y) off the site and row grid"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set one [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set other [[lindex $macros $j] getBBox]
        if {[$one xMin] < [$other xMax] && [$other xMin] < [$one xMax] &&
            [$one yMin] < [$other yMax] && [$other yMin] < [$one yMax]} {
            failed flow_macros [[lindex $macros $i] getName] "overlaps [[lindex $macros $j] getName]"
        }
    }
}
done flow_macros "[llength $macros] macros"

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------
set pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        incr pins
        set net [$iterm getNet]
        set pin [$inst getName]/[[$iterm getMTerm] getName]
        if {$net eq "NULL"} {
            failed flow_supply $pin "on no net"
        } elseif {[$net getSigType] ni {POWER GROUND}} {
            failed flow_supply $pin "on signal net [$net getName]"
        }
    }
}
done flow_supply "$pins supply pins"

# ----------------------------------------------------------------------------
# Signal routing
# ----------------------------------------------------------------------------
# A net with two or more terminals and no wire is unrouted. Supply nets are
# special wiring and are left to the supply check.
set nets 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    incr nets
    if {[$net getWire] eq "NULL"} { failed flow_unrouted [$net getName] "has no routing" }
}
done flow_unrouted "$nets signal nets"
