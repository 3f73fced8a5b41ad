# ============================================================================
# vsetin_rfi_neighbours.sdc : port budgets against the neighbours, for layout
# ============================================================================
# The filterbank and the beamformer are clocked at 5.1 ns (slow) and 2.13 ns
# (fast), later than this block's mean arrival, so hold repair against the
# mean leaves bf hold short at the beamformer. The flow reads this file on
# top of the flow constraints once the tree is built and the wires are
# estimated or extracted, and repairs bf hold and fb setup against the
# neighbours. The reference is the top's latest register, whose late arrival
# scales between the corners as the neighbours' does, and the offset is
# that of the corner needing more. The margin covers the reconvergence
# credit at the reference (up to 0.06 ns) and the movement of the port
# paths between layouts.
set neighbour_arrival {slow 5.10 fast 2.13}
set neighbour_margin  0.1

set arrival {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    if {[get_property [get_property $pin instance] is_macro]} continue
    foreach corner $::corners {
        if {![dict exists $neighbour_arrival $corner]} continue
        with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
        if {[regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
            dict set arrival [get_full_name $pin] $corner $late
        }
    }
}
set first [lindex $::corners 0]
set latest [dict map {pin times} $arrival { dict get $times $first }]
set reference [lindex [lsort -real -decreasing -stride 2 -index 1 $latest] 0]
set offset -1e9
dict for {corner time} [dict get $arrival $reference] {
    set offset [expr {max($offset, [dict get $neighbour_arrival $corner] - $time)}]
}

set neighbour [list -clock clk -reference_pin [get_pins $reference]]
set_output_delay {*}$neighbour -min [expr {-$offset - $neighbour_margin}] [get_ports {bf_valid bf_data[*]}]
set_input_delay  {*}$neighbour -max [expr {3.5 + $offset + $neighbour_margin}] [get_ports {fb_valid fb_data[*]}]
puts [format "Neighbours: reference %s, offset %.3f ns" $reference $offset]
