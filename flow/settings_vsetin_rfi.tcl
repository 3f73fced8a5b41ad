# ============================================================================
# settings_vsetin_rfi.tcl : top-level layout settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The die is the stack of four partitions with the south band below it, the
# west strip beside it and the east strip after it. Strips of 120 and 30 um
# overflowed global routing with the references, the inverse and the
# readback running up and down the west strip; strips of 170 and 62 um with
# a band of 283.5 um still overflowed on 3,275 tracks. The band of 300 um
# gives 6.99 mm2 with the partition's outline.
set row_height          3.78
set site_width          0.48
set south_band          300.0
set west_strip          200.0
set east_strip          64.0
set channel             10.0
set north_margin        10.0

set sram_east_margin    120.0
set sram_halo           10.0
set sram_pin_halo       12.0
set sram_register_row   5
set partition_halo      2.0

# Port register columns in the strips
set fb_register_x       4.0
set fb_register_columns 4
set bf_register_offset  4.0
set bf_register_columns 2
set register_column_pitch 19.2

set pin_layers_h        {Metal3}
set pin_layers_v        {Metal2}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# TopMetal2 carries about 0.5 W, fed at both ends of each strap. With straps
# of width w at pitch p per net the drop at the middle of a strap is
# I R / 8 = (0.42 A p / H) (0.011 ohm L / w) / 8, which is 8 mV (0.7 %) for
# w = 4 um and p = 40 um on a die of 3.2 x 2.2 mm.
set rail_width          0.44
set tm1_strap_width     2.2
set tm1_strap_pitch     75.6
set tm1_strap_offset    13.6
set tm2_strap_width     4.0
set tm2_strap_pitch     40.0
set tm2_strap_offset    10.0
set sram_strap_width    2.0
set sram_strap_pitch    24.0
set sram_strap_offset   4.0

# Each Metal1 rail meets a TopMetal1 strap through a stack of 2.2 um pads on
# Metal2 to Metal5. Beside the partitions' west pins these took the tracks
# that global routing lacked, so the stacks keep to two cuts in a row.
set rail_via_columns    2

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Synchronizer stages and the refcov SRAM's read registers, whose clock gate
# has no test enable, stay out of the chains.
set scan_exclude        {*stage_1* *stage_2* *_ram.rdata*}
# Chains 2p and 2p+1 run from the south edge through partition p and back;
# chain 8 holds the pclk domain. scan_out is forced low outside shift.
set scan_chains {}
foreach partition {0 1 2 3} {
    foreach pin {0 1} {
        set chain [expr {2 * $partition + $pin}]
        lappend scan_chains [list "scan_in\[$chain\]" "scan_out\[$chain\]" clk \
            [list u_partition_$partition "scan_in\[$pin\]" "scan_out\[$pin\]"] 1]
    }
}
lappend scan_chains {scan_in[8] scan_out[8] pclk {} 1}

# The scan_out gates stand this far inside the die from their pins, clear
# of the edge rail's via stacks.
set scan_gate_offset    30.0
set scan_out_enable     scan_mode

# ----------------------------------------------------------------------------
# Placement and repair
# ----------------------------------------------------------------------------
# The first sign-off of the routed top read 0.8 ns worse setup than the
# flow's estimate, so the top keeps a wider setup margin. Hold is repaired
# to 0.05 ns: with the extraction as sign-off's, the routed top of release
# 1.0.1 read 0.201 ns of hold in the flow and 0.177 ns at sign-off.
#
# Placement aims under 90% of the routing capacity, to leave room for
# repair. At 85% the four-lane partitions' taps moved and their SRAMs were
# clocked 0.1 ns earlier, which broke the flat skew (0.851 ns).
#
# At a density of 0.60 the refcov spilled from the band into the east strip
# beside the beamformer registers and crossed their routes; at 0.70 it
# keeps to the band. The solver, the refcov, the registers, the APB
# bridge and the sequencer are held to the south band for global placement.
# Left free, the placer drew the refcov or the solver into the west strip in
# one layout and not in the next, after changes elsewhere as small as the
# partition's timing view, and the strip then overflowed by up to 1,741
# edges (runs/derivative_l2).
set place_density       0.70
set place_demand_target 0.9
set band_units          {u_solver u_refcov u_regs u_apb_bridge u_sequencer}
set place_padding       1
set port_buffer         sg13g2_buf_4
set setup_margin        0.3
set reset_sources       {u_core_reset.stage_2$_DFF_PN0_ u_apb_reset.stage_2$_DFF_PN0_}
set reset_trunk_source  {u_core_reset.stage_2$_DFF_PN0_}
set reset_trunk_offset  8.0
set hold_margin         0.05
set neighbour_constraints constraints/vsetin_rfi_neighbours.sdc
set port_delay_cell     sg13g2_dlygate4sd3_1
set port_delay_ports    {bf_valid bf_data[*]}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
set trunk_cell          sg13g2_buf_16
set tap_weight_y        1.0
set tree_max_skew       0.25
set tree_cluster_size   8
set tree_cluster_diameter 60

# The root sits at the clock pin in the middle of the stack. One branch runs
# up and down the west strip with a tap beside each partition's clock pin;
# the other runs along the south band to the east strip and up it.
proc clock_trunk {} {
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set die    [$block getDieArea]
    set width  [expr {[$die xMax] / double($dbu)}]
    set pin    [lindex [[$block findBTerm clk] getBPins] 0]
    set root_y [expr {([[$pin getBBox] yMin] + [[$pin getBBox] yMax]) / 2.0 / $dbu}]
    set west_x [expr {$::west_strip / 2.0}]
    set east_x [expr {$width - $::east_strip / 2.0}]
    set south_y [expr {$::south_band / 2.0}]

    # Partition taps at their clock pins, filterbank taps beside the port
    # register columns
    set west_taps {}
    set fb_taps {}
    set east_taps {}
    set fb_x [expr {$::fb_register_x + $::fb_register_columns * $::register_column_pitch / 2.0}]
    foreach inst [lsort -command compare_name [partitions]] {
        set clock [$inst findITerm clk]
        lassign [$clock getAvgXY] found x y
        set x [expr {$x / double($dbu) - $::partition_tap_inset}]
        set y [expr {$y / double($dbu)}]
        set index [string index [$inst getName] end]
        lappend west_taps [list clock_trunk_partition_$index $x $y {}]
        lappend fb_taps [list clock_trunk_fb_$index $fb_x $y {}]
        lappend east_taps [list clock_trunk_east_$index $east_x $y {}]
    }

    # The band's branch is repeated every quarter of the die's width, since
    # one buffer over the whole band left 0.5 ns of slew at its far taps.
    set next [list clock_trunk_east [expr {$width - $::east_strip / 2.0}] $south_y $east_taps]
    foreach k {3 2 1} {
        set tap [list clock_trunk_south_$k [expr {(2 * $k + 1) * $width / 8.0}] $south_y {}]
        set next [list clock_trunk_south_repeater_$k [expr {$k * $width / 4.0}] $south_y [list $tap $next]]
    }
    set tap [list clock_trunk_south_0 [expr {$width / 8.0}] $south_y {}]
    set south [list clock_trunk_south $west_x $south_y [list $tap $next]]
    lappend west_taps [list clock_trunk_fb $fb_x $root_y $fb_taps]
    set west [list clock_trunk_west $west_x $root_y $west_taps]
    return [list clock_trunk_root 4.0 $root_y [list $west $south]]
}

proc partitions {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "rfi_partition"} { lappend found $inst }
    }
    return $found
}

proc compare_name {a b} { string compare [$a getName] [$b getName] }

# ----------------------------------------------------------------------------
# Clock balance
# ----------------------------------------------------------------------------
# The top's own trees are balanced to the target alone, set on estimated
# wires; routed, their mean comes about 0.15 ns later. A partition tap holds
# the partition's clock pin and the copy registers beside it, and the tree
# builder sets it by the partition's latest flop, which lies about 0.17 ns
# after the partition's mean. The partition taps aim 0.37 ns later than the
# top's trees. The four partitions' clock pins are then set alike, 0.12 ns
# after the latest of them, by chains that leave the copy registers at the
# tap's time, which puts the partitions' SRAM clock pins at the start of
# their window of 4.25 to 4.40 ns. The filterbank and beamformer port
# registers belong in 4.8 to 5.0 ns, because both neighbours are balanced to
# 5.1 ns. The filterbank taps aim 0.28 ns after the target. The east
# strip's taps come out about 0.3 ns later than they aim once routed, so
# they aim only 0.09 ns after it. The SRAM leads its registers by 0.3 ns.
set clock_target        4.45
set balance_to_latest   0
set tap_offsets         {clock_trunk_partition_* 0.37 clock_trunk_fb_* 0.28 clock_trunk_east_* 0.09}
set partition_tap_inset 10.0
set alike_blocks        {rfi_partition}
set alike_clock_pin     clk
set alike_pin_delay     0.12
set sram_lead           0.3
set balance_tolerance   0.06
set balance_rounds      4
set balance_share       0.85
set coarse_cell         sg13g2_dlygate4sd3_1
set coarse_delay        0.62
set fine_cell           sg13g2_buf_2
set fine_delay          0.12

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set signal_layers       Metal2-TopMetal1
set clock_layers        Metal4-Metal5

# Metal4, Metal5 and TopMetal1 hold no cell pins, so their reserve for
# detailed routing is 5%. Metal2 and Metal3 keep 75% and 80% of theirs: at
# 70% and 75% global routing left one track over on one or two edges, at
# the west pins, in the east strip or atop the band, while detailed routing
# of such a top ended clean within four rounds. Every net is routed again
# after repair, since the incremental route left the overflow around
# repair's new cells.
set layer_adjustments   {Metal2 0.25 Metal3 0.2 Metal4 0.05 Metal5 0.05 TopMetal1 0.05}
set groute_after_repair full

# Detailed routing starts only once global routing ends within the limit.
# The four-lane top keeps one track over on one edge atop the band, among
# the solver's rebuffered nets. Placement under 85% of the capacity moved
# the edge beside partition 0's clock pin, clock nets on Metal2 to Metal5
# then cleared it but moved the partition taps and broke the flat skew
# (0.918 ns), and padding the clock cells moved it back atop the band.
set groute_overflow_limit 1
set antenna_margin      10

# The routed design is repaired once more on extracted wires scaled as
# sign-off scales them. Before the scaling, sign-off read a register path
# 0.45 ns worse than the flow, and hold 0.25 ns worse at the fast corner;
# after it, setup still read up to 0.25 ns worse at sign-off on the refcov
# bank paths.
set routed_setup_margin 0.35
set routed_hold_margin  0.05
set routed_setup_floor  0.05

# Gated trees whose routed mean lies above this lose cells of their own
# delay chain before the routed repair.
set routed_gate_ceiling 4.85

set fill_cells          {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
