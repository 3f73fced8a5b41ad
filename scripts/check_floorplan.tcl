# ============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ============================================================================
# openroad -exit scripts/check_floorplan.tcl with LEVEL, DEF and, for the
# top, BLOCK_LEF set. Prints one line per check and exits 1 on any failure.

set level    $::env(LEVEL)
set role     [regsub {_l2$} $level ""]
set def_file $::env(DEF)
set platform $::env(PLATFORM_DIR)
set sram_cell RM_IHPSG13_1P_512x64_c2_bm_bist

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/${sram_cell}.lef
if {$role eq "vsetin_rfi"} { read_lef $::env(BLOCK_LEF) }
read_def $def_file
source flow/settings_${level}.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set failures 0

proc result {name ok text} {
    global failures
    if {$ok} {
        puts [format "PASS  %-22s %s" $name $text]
    } else {
        puts [format "FAIL  %-22s %s" $name $text]
        incr failures
    }
}

proc um {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------
set die  [$block getDieArea]
set core [$block getCoreArea]
set die_w [um [expr {[$die xMax] - [$die xMin]}]]
set die_h [um [expr {[$die yMax] - [$die yMin]}]]
set core_area [expr {[um [expr {[$core xMax] - [$core xMin]}]] * [um [expr {[$core yMax] - [$core yMin]}]]}]

set cell_area  0.0
set macro_area 0.0
set macros {}
set blocks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master getName] eq $sram_cell} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getName] eq "rfi_partition"} {
        lappend blocks $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {![string match "*fill*" [$master getName]] && ![string match "*decap*" [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
# Utilization counts cells against the core left free by hard blockages
# (the SRAM strip), as the floorplan sizes it.
set blocked 0.0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} { continue }
    set box [$blockage getBBox]
    set blocked [expr {$blocked + [um [expr {[$box xMax] - [$box xMin]}]] * [um [expr {[$box yMax] - [$box yMin]}]]}]
}
set utilization [expr {$cell_area / ($core_area - $blocked)}]

if {$role eq "rfi_partition"} {
    set least [expr {$target_utilization - 0.02}]
    set most  [expr {$target_utilization + 0.22}]
    result utilization [expr {$utilization >= $least && $utilization <= $most}] \
        [format "%.3f of the free core (floorplan target %.2f, placed at most %.2f)" $utilization $target_utilization $most]
    result sram_count [expr {[llength $macros] == 3}] "[llength $macros] SRAMs"
} else {
    result outline_ratio [expr {abs($die_w / $die_h - 1.5) < 0.02}] \
        [format "%.1f x %.1f um, ratio %.3f (3:2)" $die_w $die_h [expr {$die_w / $die_h}]]
    result partitions [expr {[llength $blocks] == 4}] "[llength $blocks] partition instances"
    result sram_count [expr {[llength $macros] == 1}] "[llength $macros] SRAM"
    set ys {}
    foreach inst $blocks { lappend ys [um [lindex [$inst getLocation] 1]] }
    set ys [lsort -real $ys]
    set widest 0.0
    for {set i 1} {$i < [llength $ys]} {incr i} {
        set master [[lindex $blocks 0] getMaster]
        set gap [expr {[lindex $ys $i] - [lindex $ys [expr {$i - 1}]] - [um [$master getHeight]]}]
        if {$gap > $widest} { set widest $gap }
    }
    result channel_width [expr {$widest <= 40.0 && [llength $ys] == 4}] [format "widest channel %.1f um (at most 40)" $widest]
}

# ----------------------------------------------------------------------------
# Macros: orientation, placement status and keep-outs
# ----------------------------------------------------------------------------
foreach inst [concat $macros $blocks] {
    set name [$inst getName]
    result "orient $name" [expr {[$inst getOrient] eq "R0"}] "[$inst getOrient], R0 wanted (pins facing south)"
    result "placed $name" [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] [$inst getPlacementStatus]
}
foreach inst $macros {
    set box [$inst getBBox]
    set covered 0
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {[$area xMin] <= [$box xMin] && [$area xMax] >= [$box xMax] &&
            [$area yMin] <= [$box yMin] && [$area yMax] >= [$box yMax]} { set covered 1 }
    }
    set halo [$inst getHalo]
    result "keepout [$inst getName]" [expr {$covered || $halo ne "NULL"}] \
        [expr {$covered ? "placement blockage over the macro and its halo" : ($halo ne "NULL" ? "halo" : "none")}]
}

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------
if {$role eq "rfi_partition"} {
    set sides {out_* east * west}
} else {
    set sides {fb_* west bf_* east clk west rst_n west apb_* south scan_* south pclk south presetn south}
}
set wrong {}
set counted 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} { continue }
    set want ""
    foreach {pattern side} $sides {
        if {[string match $pattern $name]} { set want $side; break }
    }
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} { lappend wrong "$name unplaced"; continue }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set edge [expr {2 * $dbu}]
    set side [expr {$x <= [$die xMin] + $edge ? "west" : ($x >= [$die xMax] - $edge ? "east" :
                   ($y <= [$die yMin] + $edge ? "south" : ($y >= [$die yMax] - $edge ? "north" : "inside")))}]
    incr counted
    if {$side ne $want} { lappend wrong "$name on $side, not $want" }
}
result pin_sides [expr {[llength $wrong] == 0 && $counted > 0}] \
    "[expr {$counted - [llength $wrong]}] of $counted signal pins on their edge [lrange $wrong 0 4]"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
# The routed wires are held to the limit by the sign-off routing check; this
# one holds the flow's own setting to it.
set top_signal [lindex [split $signal_layers -] end]
set limit [expr {$role eq "rfi_partition" ? "Metal5" : "TopMetal1"}]
set order {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
result signal_layers [expr {[lsearch $order $top_signal] <= [lsearch $order $limit]}] \
    "flow routes signals up to $top_signal (limit $limit)"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set flops 0
set scan_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match "sg13g2_dfrbp*" $master] || [string match "sg13g2_sdfrbp*" $master]} { incr flops }
    if {[string match "sg13g2_sdfrbp*" $master]} { incr scan_flops }
}
if {[info exists ::env(SCAN_STITCHED)] && $::env(SCAN_STITCHED)} {
    set chain_inputs [expr {$role eq "rfi_partition" ? 2 : 9}]
    set driven 0
    for {set i 0} {$i < $chain_inputs} {incr i} {
        set bterm [$block findBTerm "scan_in\[$i\]"]
        if {$bterm ne "NULL" && [$bterm getNet] ne "NULL" && [llength [[$bterm getNet] getITerms]] > 0} { incr driven }
    }
    result scan_chains [expr {$driven == $chain_inputs}] "$driven of $chain_inputs chain inputs reach a flop"
}
result scan_flops [expr {$flops > 0 && $scan_flops * 100 >= $flops * 95}] \
    "$scan_flops of $flops flops are scan flops"

if {$failures} {
    puts "check_floorplan: $failures failed"
    exit 1
}
puts "check_floorplan: all passed"
