# ============================================================================
# settings_rfi_partition.tcl : partition layout settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The outline is the SRAM strip plus the cell area at 63%. Its height h and
# width w follow from the die at 3:2: the die is w + 264 um wide (west strip
# 200 um, east strip 64 um) and 4h + 340 um tall (south band 300 um, three
# channels and the north margin 40 um), so w = 6h + 246.
set target_utilization  0.63
set die_extra_width     264.0
set die_extra_height    340.0
# Outline of release 1.0, width and height in um
set frozen_outline      {2969.76 453.60}
set row_height          3.78
set site_width          0.48

set sram_west_offset    60.0
set sram_gap            20.0
set sram_halo           10.0
set sram_pin_halo       12.0
set sram_register_row   5

set pin_layers_h        {Metal3}
set pin_layers_v        {Metal2}
set pin_band_margin     8.0

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set rail_width          0.44
set top_strap_width     2.2
set top_strap_pitch     75.6
set top_strap_offset    13.6
set sram_strap_width    2.0
set sram_strap_pitch    24.0
set sram_strap_offset   4.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density       0.68
set band_units          {}
set reset_sources       {}
set reset_trunk_source  {}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# A balanced trunk in x: one driver at the clock pin, two branch buffers and
# four taps along the logic band, all on Metal5 under a double-width rule.
set trunk_cell          sg13g2_buf_16
set trunk_taps          4
set tree_max_skew       0.25
set tree_cluster_size   8
set tree_cluster_diameter 60

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set signal_layers       Metal2-Metal5
set clock_layers        Metal4-Metal5
set antenna_margin      10
set input_diode_cell    sg13g2_antennanp

# Detailed routing starts only once global routing ends without overflow.
# Metal5 holds no cell pins, so its reserve for detailed routing is 5%. At
# 15% global routing left one to six gcell edges over capacity at both lane
# counts.
set groute_overflow_limit 0
set layer_adjustments   {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.05}

# Every net is routed again after repair. The incremental route left one
# Metal3 edge a track over beside the clock trunk's middle tap, among the
# repair's new buffers, where the route before repair had none.
set groute_after_repair full

# With the extraction as sign-off's, the routed partition of release 1.0.1
# read 0.106 ns of hold in the flow and 0.104 ns at sign-off, so hold is
# repaired to the 0.05 ns uncertainty and as much again.
set routed_setup_margin 0.1
set routed_hold_margin  0.05
set routed_setup_floor  0.05
set routed_gate_ceiling 0
set fill_cells          {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Synchronizer and reset stages stay out of the chains, and so do the SRAM
# read registers, whose clock gate has no test enable. scan_out is forced
# low while scan_en is low, because a chain may end on a register without a
# reset and the port would then be unknown after reset. scan_mode, which
# the top gates with, is held at 0 for the timing views, and the views
# would then carry no arc to scan_out.
set scan_exclude        {*u_reset_sync* *u_sync* *stage_1* *stage_2* *_ram_*.rdata* *_ram.rdata*}
set scan_gate_offset    30.0
set scan_out_enable     scan_en
set scan_chains         {
    {scan_in[0] scan_out[0] clk {} 1}
    {scan_in[1] scan_out[1] clk {} 1}
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
set port_buffer         sg13g2_buf_4
set place_padding       1
set setup_margin        0.1
set hold_margin         0.05

# ----------------------------------------------------------------------------
# Clock trunk
# ----------------------------------------------------------------------------
# Built from the outline and the clock pin: a root buffer at the pin, then a
# trunk balanced in x along the middle of the logic band, ending in taps at
# one eighth, three eighths, five eighths and seven eighths of the width.
set tap_weight_y        2.0

proc clock_trunk {} {
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set die    [$block getDieArea]
    set width  [expr {[$die xMax] / double($dbu)}]
    set pin    [lindex [[$block findBTerm clk] getBPins] 0]
    set pin_y  [expr {([[$pin getBBox] yMin] + [[$pin getBBox] yMax]) / 2.0 / $dbu}]
    set band_y [expr {round($pin_y / $::row_height) * $::row_height}]

    set taps {}
    foreach k {0 1 2 3} {
        lappend taps [list clock_trunk_tap_$k [expr {(2 * $k + 1) * $width / 8.0}] $band_y {}]
    }
    set west [list clock_trunk_west [expr {$width / 4.0}] $band_y [lrange $taps 0 1]]
    set east [list clock_trunk_east [expr {3.0 * $width / 4.0}] $band_y [lrange $taps 2 3]]
    set middle [list clock_trunk_middle [expr {$width / 2.0}] $band_y [list $west $east]]
    return [list clock_trunk_root 4.0 $band_y [list $middle]]
}

# ----------------------------------------------------------------------------
# Clock balance
# ----------------------------------------------------------------------------
# The partition's flip-flops are clocked about 3.4 ns after its clock pin,
# so that with the top's 1.0 to 1.2 ns they fall at 4.3 to 4.8 ns. Every
# tree is raised to the latest one. The SRAMs are clocked 0.3 ns ahead of
# their registers, the least the specification allows, since at 0.4 ns they
# set the flat skew. The target is set on estimated wires, which read about
# 0.3 ns less than the routed tree.
set clock_target        3.1
set balance_to_latest   1
set tap_offsets         {}
set sram_lead           0.3
set balance_tolerance   0.06
set balance_rounds      4
set balance_share       0.85
set coarse_cell         sg13g2_dlygate4sd3_1
set coarse_delay        0.62
set fine_cell           sg13g2_buf_2
set fine_delay          0.12
