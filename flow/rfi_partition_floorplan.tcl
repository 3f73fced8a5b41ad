# ============================================================================
# rfi_partition_floorplan.tcl : partition outline, SRAM strip and pins
# ============================================================================
source flow/setup.tcl

read_verilog $::env(NETLIST)
link_design $design
apply_constraints

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc snap {value step} { expr {floor($value / $step + 1e-9) * $step} }

# ----------------------------------------------------------------------------
# Outline from the measured area
# ----------------------------------------------------------------------------
set cell_area 0.0
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master getName] eq $sram_cell} {
        lappend srams $inst
        set sram_area $area
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
# FLOORPLAN_CELL_AREA stands in for the measured area in trials of the plan.
if {[info exists ::env(FLOORPLAN_CELL_AREA)]} { set cell_area $::env(FLOORPLAN_CELL_AREA) }
set macro_area [expr {[llength $srams] * $sram_area}]

# Utilization counts the cells against the area left free by the SRAM strip,
# which takes no cells. Counting the SRAMs at 63% too would leave about
# 0.27 mm2 of every partition empty.
set sram_width  [expr {[[[lindex $srams 0] getMaster] getWidth] / double($dbu)}]
set sram_height [expr {[[[lindex $srams 0] getMaster] getHeight] / double($dbu)}]
set strip_area  [expr {($sram_west_offset + [llength $srams] * ($sram_width + $sram_gap) - $sram_gap + $sram_halo) \
                       * ($sram_height + $sram_pin_halo + $row_height)}]
set region      [expr {$strip_area + $cell_area / $target_utilization}]

set offset [expr {1.5 * $die_extra_height - $die_extra_width}]
set height [expr {(-$offset + sqrt($offset * $offset + 24.0 * $region)) / 12.0}]
set height [expr {ceil($height / $row_height) * $row_height}]
set width  [expr {ceil($region / $height / $site_width) * $site_width}]

puts [format "Floorplan: cells %.0f um2, SRAMs %.0f um2, outline %.2f x %.2f um (%.3f mm2)" \
    $cell_area $macro_area $width $height [expr {$width * $height / 1e6}]]

# The outline is frozen once it is handed to integration; a later netlist
# keeps it, and the line above shows what its own area would give.
if {[llength $frozen_outline]} {
    lassign $frozen_outline width height
    puts [format "Floorplan: frozen outline %.2f x %.2f um kept" $width $height]
}

# The core stands one row inside the die at the south and north edges, so
# that no supply rail or via stack lies on the outline, and one site inside
# at the west and east edges, which holds the row-end cells' wells and
# implants (they reach up to 0.27 um past a cell's side). Positions in this
# script and the strap offsets still count from the die's corner.
set core_inset_x $site_width
set core_inset_y $row_height
initialize_floorplan -die_area [list 0 0 $width $height] \
    -core_area [list $core_inset_x $core_inset_y [expr {$width - $core_inset_x}] [expr {$height - $core_inset_y}]] \
    -site CoreSite

# Tracks on the cells' own grid: 0.48 um across and 0.42 um along the rows.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# SRAM strip
# ----------------------------------------------------------------------------
# xcov 0, xcov 1 and weight from west to east along the north edge, pins
# facing south into the logic band.
set order {xcov_ram_0 xcov_ram_1 weight_ram}
set strip {}
foreach role $order {
    foreach inst $srams {
        if {[string match "*${role}*" [$inst getName]]} { lappend strip $inst }
    }
}
if {[llength $strip] != [llength $srams]} { error "SRAM roles not found among [llength $srams] macros" }

# The strip reaches into the core's north inset, which place_macro refuses,
# so the SRAMs are placed straight in the database at the same positions.
set sram_y      [snap [expr {$height - $sram_height}] $row_height]
set x           $sram_west_offset
foreach inst $strip {
    $inst setOrient R0
    $inst setLocation [expr {round([snap $x $site_width] * $dbu)}] [expr {round($sram_y * $dbu)}]
    $inst setPlacementStatus FIRM
    set x [expr {$x + $sram_width + $sram_gap}]
}
source flow/register_placement.tcl
foreach inst $strip {
    puts "SRAM [$inst getName]: [place_sram_registers $inst $sram_register_row] read registers at its pins"
}

set strip_west 0.0
set strip_east [expr {$x - $sram_gap + $sram_halo}]
set band_top   [expr {$sram_y - $sram_pin_halo}]

# Rows stop short of the macros. The strip, from the west edge to the
# weight SRAM, takes no cells: its channels would crowd with the input
# registers' wires, and the pin edge keeps room for the pin wires.
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_pin_halo
odb::dbBlockage_create $block [expr {round($strip_west * $dbu)}] [expr {round($band_top * $dbu)}] \
    [expr {round($strip_east * $dbu)}] [expr {round($height * $dbu)}]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Both edges place their pins inside the logic band. The west edge holds,
# from south to north: weights, control and scan; the inverse; clock and
# reset in the middle of the band; the samples. The east edge holds the
# output beats, element 0 to the south.
proc ports {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
    }
    return [lsort -dictionary $names]
}

set west_groups [list \
    weights [ports {wgt_done rbk_req rbk_addr[*] rbk_ack rbk_data[*] cfg_bypass sts_weight_sat sts_out_sat scan_en scan_mode scan_in[*] scan_out[*]}] \
    inverse [ports {inv_valid inv_channel[*] inv_data[*] inv_ok}] \
    clock   [ports {clk rst_n}] \
    samples [ports {smp_valid smp_elem[*] smp_ref[*] smp_channel[*] smp_first smp_last smp_int_first smp_int_last}]]

set band_low  $pin_band_margin
set band_high [expr {$band_top - $pin_band_margin}]
set count 0
foreach {name pins} $west_groups { incr count [llength $pins] }
set pitch [expr {($band_high - $band_low) / $count}]
set y $band_low
foreach {name pins} $west_groups {
    set span [expr {[llength $pins] * $pitch}]
    if {$name eq "clock"} { set span [expr {max($span, 8.0)}] }
    set_io_pin_constraint -pin_names $pins -region [format "left:%.2f-%.2f" $y [expr {$y + $span}]]
    set_io_pin_constraint -pin_names $pins -group -order
    set y [expr {$y + $span}]
}

set east_pins [ports {out_valid out_data[*]}]
set_io_pin_constraint -pin_names $east_pins -region [format "right:%.2f-%.2f" $band_low $band_high]
set_io_pin_constraint -pin_names $east_pins -group -order

place_pins -hor_layers $pin_layers_h -ver_layers $pin_layers_v -corner_avoidance 4

save_stage floorplan
