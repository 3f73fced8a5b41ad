# ============================================================================
# scan_stitch.tcl : scan chains stitched by location
# ============================================================================
# Sourced by place.tcl after global placement. Each entry of scan_chains is
# {input output clock through gated}: the chain takes its share of the scan
# flip-flops of that clock, the nearest to its anchor, runs from the input
# port through them, enters and leaves a hardened block by the pins that
# through names ({instance in out}, or empty), and ends on its output port,
# through an AND with the level's scan_out_enable where gated is 1. With a
# block, the share is split at the block: the first half nearest the input
# port, the second nearest the output.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc port_place {name} {
    centre [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# The clock port behind a register's clock pin, through buffers and gates
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver [$other getInst] } }
        if {$driver eq ""} { return "" }
        set input [$driver findITerm A]
        if {$input eq "NULL"} { set input [$driver findITerm CLK] }
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

proc cut_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            $iterm disconnect
            set used 0
            foreach other [$inst getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set used 1 }
            }
            if {!$used} { odb::dbInst_destroy $inst }
        }
    }
}

proc output_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# Runs the chain from net through the flops in order; returns the net of the last Q.
proc thread {net flops} {
    foreach inst $flops {
        set scan_input [$inst findITerm SCD]
        $scan_input disconnect
        $scan_input connect $net
        set net [output_net [$inst findITerm Q]]
    }
    return $net
}

# The cell that drives a register's clock pin before the tree is built: a
# clock gate, or none for the clock port itself
proc clock_group {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { return [[$other getInst] getName] }
    }
    return ""
}

# Nearest-neighbour walk through the flops from a start place. The walk
# takes every flop of one clock group before it moves to the next, because
# neighbours on different gated trees differ in clock arrival by up to
# 0.28 ns at the fast corner, and hold repair then put a delay cell on
# nearly every such link.
set group_penalty 1e6
proc walk {flops start} {
    set left $flops
    set here $start
    set group ""
    set order {}
    while {[llength $left]} {
        set best 0
        set best_length 1e12
        set index 0
        foreach flop $left {
            set length [distance [lrange $flop 1 2] $here]
            if {[lindex $flop 3] ne $group} { set length [expr {$length + $::group_penalty}] }
            if {$length < $best_length} { set best $index; set best_length $length }
            incr index
        }
        set flop [lindex $left $best]
        lappend order [lindex $flop 0]
        set here [lrange $flop 1 2]
        set group [lindex $flop 3]
        set left [lreplace $left $best $best]
    }
    return $order
}

# Flops by clock port
set by_clock {}
foreach inst [$block getInsts] {
    if {[string match "sg13g2_sdfrb*" [[$inst getMaster] getName]]} {
        set clock_pin [$inst findITerm CLK]
        dict lappend by_clock [clock_port $clock_pin] [list $inst {*}[centre [$inst getBBox]] [clock_group $clock_pin]]
    }
}

set gate_master   [$db findMaster sg13g2_and2_1]
set buffer_master [$db findMaster sg13g2_buf_4]
foreach clock [lsort -unique [lmap chain $scan_chains { lindex $chain 2 }]] {
    set chains [lmap chain $scan_chains { expr {[lindex $chain 2] eq $clock ? $chain : [continue]} }]
    set flops [expr {[dict exists $by_clock $clock] ? [dict get $by_clock $clock] : {}}]
    set share [expr {int(ceil([llength $flops] / double([llength $chains])))}]

    # Each chain's anchor is its block's input pin, else its input port.
    set anchors {}
    foreach chain $chains {
        lassign $chain input output clock through gated
        if {[llength $through]} {
            lassign $through inst_name in_pin out_pin
            lappend anchors [centre [[[$block findInst $inst_name] findITerm $in_pin] getBBox]]
        } else {
            lappend anchors [port_place $input]
        }
    }

    # Greedy by distance, each chain up to its share
    set pairs {}
    foreach flop $flops {
        set index 0
        foreach anchor $anchors {
            lappend pairs [list [distance [lrange $flop 1 2] $anchor] $index $flop]
            incr index
        }
    }
    set members [lrepeat [llength $chains] {}]
    set taken {}
    foreach pair [lsort -real -index 0 $pairs] {
        lassign $pair length index flop
        set inst [lindex $flop 0]
        if {[dict exists $taken $inst] || [llength [lindex $members $index]] >= $share} continue
        dict set taken $inst 1
        lset members $index [concat [lindex $members $index] [list $flop]]
    }

    foreach chain $chains group $members {
        lassign $chain input output clock through gated
        set input_place  [port_place $input]
        set output_place [port_place $output]
        set ordered [walk $group $input_place]

        set net [[$block findBTerm $input] getNet]
        if {[llength $through]} {
            lassign $through inst_name in_pin out_pin
            set half [expr {[llength $ordered] / 2}]
            set block_input [[$block findInst $inst_name] findITerm $in_pin]
            $block_input disconnect
            set net [thread $net [lrange $ordered 0 [expr {$half - 1}]]]
            $block_input connect $net
            set net [output_net [[$block findInst $inst_name] findITerm $out_pin]]
            set net [thread $net [lrange $ordered $half end]]
        } else {
            set net [thread $net $ordered]
        }

        # The output port leaves its tie-off and takes the chain's end.
        set port_net [[$block findBTerm $output] getNet]
        cut_driver $port_net
        if {$gated} {
            set gate [odb::dbInst_create $block $gate_master "scan_out_gate_[string map {[ _ ] {}} $output]"]
            set place [port_place $output]
            $gate setLocation [expr {round([lindex $place 0] * $dbu)}] [expr {round(([lindex $place 1] + $::scan_gate_offset) * $dbu)}]
            $gate setPlacementStatus PLACED
            [$gate findITerm A] connect $net
            [$gate findITerm B] connect [[$block findBTerm $::scan_out_enable] getNet]
            set gate_net [odb::dbNet_create $block "[$gate getName]_net"]
            [$gate findITerm X] connect $gate_net

            # A kept buffer stands between the gate and the port.
            set buffer [odb::dbInst_create $block $buffer_master "[$gate getName]_buffer"]
            $buffer setLocation [expr {round([lindex $place 0] * $dbu)}] [expr {round(([lindex $place 1] + $::scan_gate_offset / 2) * $dbu)}]
            $buffer setPlacementStatus PLACED
            [$buffer findITerm A] connect $gate_net
            [$buffer findITerm X] connect $port_net
            set_dont_touch [get_cells [$buffer getName]]
        } else {
            set last [lindex [$net getITerms] 0]
            foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set last $iterm } }
            set loads [lmap iterm [$net getITerms] { expr {$iterm eq $last ? [continue] : $iterm} }]
            $last disconnect
            foreach iterm $loads { $iterm disconnect; $iterm connect $port_net }
            if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
            $last connect $port_net
        }
        puts "Scan chain $input -> $output: [llength $ordered] flip-flops[expr {[llength $through] ? " through [lindex $through 0]" : ""}]"
    }
}
