# ============================================================================
# vsetin_rfi_floorplan.tcl : die, partition stack, refcov SRAM and pins
# ============================================================================
source flow/setup.tcl

read_verilog $::env(NETLIST)
link_design $design
apply_constraints

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc snap {value step} { expr {floor($value / $step + 1e-9) * $step} }
proc to_dbu {value} { expr {round($value * $::dbu)} }

# ----------------------------------------------------------------------------
# Die from the partition's abstract
# ----------------------------------------------------------------------------
set stack [lsort -command compare_name [partitions]]
if {[llength $stack] != 4} { error "expected four partitions, found [llength $stack]" }
set partition_master [[lindex $stack 0] getMaster]
set partition_width  [expr {[$partition_master getWidth] / double($dbu)}]
set partition_height [expr {[$partition_master getHeight] / double($dbu)}]

set pitch  [expr {ceil(($partition_height + $channel) / $row_height) * $row_height}]
set width  [expr {ceil(($west_strip + $partition_width + $east_strip) / $site_width) * $site_width}]
set height [expr {ceil(($south_band + 4 * $pitch - $channel + $north_margin) / $row_height) * $row_height}]

puts [format "Floorplan: partition %.2f x %.2f um, die %.2f x %.2f um (%.3f mm2, %.2f:1)" \
    $partition_width $partition_height $width $height [expr {$width * $height / 1e6}] [expr {$width / $height}]]

# Core inset as in the partition: one row at the south and north edges keeps
# the rails and their via stacks inside the die, and one site at the west
# and east edges keeps the row-end wells and implants (up to 0.27 um past a
# cell) inside. Positions below still count from the die's corner.
set core_inset_x $site_width
set core_inset_y $row_height
initialize_floorplan -die_area [list 0 0 $width $height] \
    -core_area [list $core_inset_x $core_inset_y [expr {$width - $core_inset_x}] [expr {$height - $core_inset_y}]] \
    -site CoreSite

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Partition stack
# ----------------------------------------------------------------------------
# Partition p sits at y = south band + p pitches, all in R0, so that each
# takes its inputs from the west strip and gives its outputs to the east.
set stack_x [snap $west_strip $site_width]
set rows {}
foreach inst $stack {
    set index [string index [$inst getName] end]
    set y [snap [expr {$south_band + $index * $pitch}] $row_height]
    place_macro -macro_name [$inst getName] -location [list $stack_x $y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    lappend rows [list $index $y [expr {$y + $partition_height}]]
}
set stack_bottom [lindex $rows 0 1]
set stack_top    [lindex $rows end 2]
set stack_east   [expr {$stack_x + $partition_width}]

# ----------------------------------------------------------------------------
# Refcov SRAM
# ----------------------------------------------------------------------------
# On the north side of the south band, pins facing south over the rows of
# its interface registers, at the east end of the band: there it is clear
# of the APB pins and of the wires that run from the west strip into the
# band.
set sram [lindex [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq $sram_cell ? $inst : [continue]} }] 0]
set sram_height [expr {[[$sram getMaster] getHeight] / double($dbu)}]
set sram_width  [expr {[[$sram getMaster] getWidth] / double($dbu)}]
set sram_y [snap [expr {$stack_bottom - $channel - $sram_height}] $row_height]
set sram_x [expr {$width - $sram_east_margin - $sram_width}]
place_macro -macro_name [$sram getName] -location [list [snap $sram_x $site_width] $sram_y] -orientation R0 -exact
$sram setPlacementStatus FIRM
source flow/register_placement.tcl
puts "SRAM [$sram getName]: [place_sram_registers $sram $sram_register_row] read registers at its pins"

cut_rows -halo_width_x $partition_halo -halo_width_y $partition_halo

# Channels between partitions carry neither cells nor wires: no signal
# crosses a partition, and a channel's few tracks would only draw the long
# west-to-east routes that belong in the south band.
set tech [ord::get_db_tech]
foreach lower [lrange $rows 0 end-1] upper [lrange $rows 1 end] {
    set box [list [to_dbu $stack_x] [to_dbu [lindex $lower 2]] [to_dbu $stack_east] [to_dbu [lindex $upper 1]]]
    odb::dbBlockage_create $block {*}$box
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
        odb::dbObstruction_create $block [$tech findLayer $layer] {*}$box
    }
}
odb::dbBlockage_create $block [to_dbu $stack_x] [to_dbu $stack_top] [to_dbu $stack_east] [to_dbu $height]

# The SRAM keeps a halo; its read registers sit in the rows below it.
odb::dbBlockage_create $block [to_dbu [expr {$sram_x - $sram_halo}]] [to_dbu [expr {$sram_y - $sram_pin_halo}]] \
    [to_dbu [expr {$sram_x + $sram_width + $sram_halo}]] [to_dbu [expr {$sram_y + $sram_height + $sram_halo}]]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# West: partition p's sixteen-bit elements beside partition p, the clock,
# reset, valid and the reference samples in the middle of the stack. East:
# partition p's 24-bit output elements beside it, the valid in the middle.
# South: APB west of the scan ports.
proc bits {bus low high} {
    set names {}
    for {set bit $low} {$bit <= $high} {incr bit} { lappend names "${bus}\[$bit\]" }
    return $names
}

set middle [expr {($stack_bottom + $stack_top) / 2.0}]
foreach row $rows {
    lassign $row index low high
    set low  [expr {$low + 8.0}]
    set high [expr {$high - 8.0}]
    set fb   [bits fb_data [expr {64 * $index}] [expr {64 * $index + 63}]]
    set bf   [bits bf_data [expr {96 * $index}] [expr {96 * $index + 95}]]
    if {$index == 1} { set high [expr {$high - 50.0}] }
    if {$index == 2} { set low  [expr {$low + 50.0}] }
    set_io_pin_constraint -pin_names $fb -region [format "left:%.2f-%.2f" $low $high]
    set_io_pin_constraint -pin_names $fb -group -order
    set_io_pin_constraint -pin_names $bf -region [format "right:%.2f-%.2f" $low $high]
    set_io_pin_constraint -pin_names $bf -group -order
}

set centre [concat {clk rst_n fb_valid} [bits fb_data 256 319]]
set_io_pin_constraint -pin_names $centre -region [format "left:%.2f-%.2f" [expr {$middle - 45.0}] [expr {$middle + 45.0}]]
set_io_pin_constraint -pin_names $centre -group -order
set_io_pin_constraint -pin_names {bf_valid} -region [format "right:%.2f-%.2f" [expr {$middle - 10.0}] [expr {$middle + 10.0}]]

set apb  [concat {pclk presetn apb_psel apb_penable apb_pwrite apb_pready apb_pslverr} \
    [bits apb_paddr 0 11] [bits apb_pwdata 0 31] [bits apb_prdata 0 31]]
set scan [concat {scan_en scan_mode} [bits scan_in 0 8] [bits scan_out 0 8]]
set_io_pin_constraint -pin_names $apb  -region [format "bottom:%.2f-%.2f" 150.0 [expr {$width / 2.0}]]
set_io_pin_constraint -pin_names $scan -region [format "bottom:%.2f-%.2f" [expr {$width / 2.0 + 50.0}] [expr {$width - 150.0}]]

# The TopMetal1 straps drop via stacks to the rails, also to the first rail
# one row inside the south edge, so the south pins keep clear of each strap;
# that leaves the south interfaces their regions but no fixed order.
set excluded {}
for {set x $tm1_strap_offset} {$x < $width} {set x [expr {$x + $tm1_strap_pitch}]} {
    lappend excluded -exclude [format "bottom:%.2f-%.2f" [expr {$x - 4.0}] [expr {$x + $tm1_strap_width + 4.0}]]
}

# A level with a pin file keeps the pins of the release that the file was
# read from, so that a new layout moves no pin of the chip's interface.
set pin_file flow/pins_$::env(LEVEL).tcl
if {[file exists $pin_file]} {
    source $pin_file
    puts "Pins: placed from $pin_file"
} else {
    place_pins -hor_layers $pin_layers_h -ver_layers $pin_layers_v -corner_avoidance 10 {*}$excluded
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------
# The filterbank registers stand in the west strip beside their pins and
# the beamformer registers in the east strip beside theirs, so that the
# strips keep their own logic and their wires run straight to the pins.
puts "Port registers: [place_port_registers fb_* $fb_register_x $fb_register_columns] filterbank"
puts "Port registers: [place_port_registers bf_* [expr {$stack_east + $bf_register_offset}] $bf_register_columns] beamformer"

save_stage floorplan
