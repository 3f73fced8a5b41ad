# ============================================================================
# clock_tree.tcl : clock trunk, leaf trees, post-tree repair
# ============================================================================
source flow/setup.tcl
load_stage place

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------
# The level's settings give the trunk as nested nodes {name x y children};
# a node without children is a tap, and every clock sink goes to the tap
# nearest to it. Trunk buffers are placed by hand and fixed, the trunk nets
# take a double-width rule on Metal4 and Metal5, and the tree builder then
# builds a tree below each tap and each clock gate.
set root_net [$block findNet [get_full_name [get_nets -of_objects [get_ports clk]]]]
set trunk_master [$db findMaster $trunk_cell]
set trunk_nets {}
set trunk_nodes {}
set taps {}

proc trunk_node {node input} {
    lassign $node name x y children
    set cell [odb::dbInst_create $::block $::trunk_master $name]
    $cell setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $input
    lappend ::trunk_nodes $name
    set net [odb::dbNet_create $::block ${name}_net]
    $net setSigType CLOCK
    [$cell findITerm X] connect $net
    if {[llength $children] == 0} {
        lappend ::taps [list $net $x $y]
    } else {
        lappend ::trunk_nets [$net getName]
        foreach child $children { trunk_node $child $net }
    }
}

set sinks {}
foreach iterm [$root_net getITerms] { lappend sinks $iterm }
trunk_node [clock_trunk] $root_net
lappend trunk_nets [$root_net getName]

foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    set best ""
    set best_distance 1e12
    foreach tap $taps {
        lassign $tap net tap_x tap_y
        set distance [expr {abs($x - $tap_x) + $tap_weight_y * abs($y - $tap_y)}]
        if {$distance < $best_distance} { set best $net; set best_distance $distance }
    }
    $iterm disconnect
    $iterm connect $best
}
puts "Trunk: [llength $taps] taps for [llength $sinks] sinks"

# Each SRAM clock pin and each clock gate gets a buffer of its own beside
# it, on its tap's input, outside the leaf trees, so that it can be set
# apart from the registers of the tap: the SRAMs ahead of their registers,
# the gates earlier by their own delay and tree. Where the clock port itself
# is the tap, as for pclk, the buffer stands at the port instead, because
# the port's driver would otherwise carry the wire to a gate far inside.
proc own_driver {pin name} {
    set tap_net [$pin getNet]
    foreach iterm [$tap_net getITerms] {
        if {[$iterm isOutputSignal]} { set tap_net [[[$iterm getInst] findITerm A] getNet] }
    }
    lassign [$pin getAvgXY] found x y
    foreach bterm [$tap_net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
    }
    set driver [odb::dbInst_create $::block $::trunk_master $name]
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
    [$driver findITerm A] connect $tap_net
    set net [odb::dbNet_create $::block ${name}_net]
    $net setSigType CLOCK
    [$driver findITerm X] connect $net
    $pin disconnect
    $pin connect $net
    return $driver
}

set sram_drivers {}
set gate_drivers {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $sram_cell} {
        lappend sram_drivers [own_driver [$inst findITerm A_CLK] clock_sram_[llength $sram_drivers]]
    } elseif {[string match "sg13g2_*lgcp_*" $master] && [[$inst findITerm CLK] getNet] ne "NULL"} {
        lappend gate_drivers [own_driver [$inst findITerm CLK] clock_gate_[llength $gate_drivers]]
    }
}

# The trunk nets keep the fanout limit: their own drivers are grouped
# under hub buffers, eight to a hub, placed at the middle of their group,
# and the hubs again under hubs until the net's fanout fits.
set fanout_limit 8
proc group_under_hubs {net loads name} {
    set sum_x 0
    set sum_y 0
    foreach iterm $loads {
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
    }
    set hub [odb::dbInst_create $::block $::trunk_master $name]
    $hub setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
    $hub setPlacementStatus PLACED
    [$hub findITerm A] connect $net
    set hub_net [odb::dbNet_create $::block ${name}_net]
    $hub_net setSigType CLOCK
    [$hub findITerm X] connect $hub_net
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $hub_net
    }
    return [$hub findITerm A]
}

foreach name $trunk_nets {
    set net [$block findNet $name]
    set own {}
    set others 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[string match "clock_sram_*" [[$iterm getInst] getName]] || [string match "clock_gate_*" [[$iterm getInst] getName]]} {
            lappend own $iterm
        } else {
            incr others
        }
    }
    if {[llength $own] && $others >= $fanout_limit} {
        error "trunk net $name has $others branches, which leave no room for its own drivers"
    }
    set level 0
    while {$others + [llength $own] > $fanout_limit} {
        set own [lsort -command {apply {{a b} {
            expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]}
        }}} $own]
        set hubs {}
        for {set first 0} {$first < [llength $own]} {incr first $fanout_limit} {
            set group [lrange $own $first [expr {$first + $fanout_limit - 1}]]
            lappend hubs [group_under_hubs $net $group ${name}_hub_${level}_[llength $hubs]]
        }
        set own $hubs
        incr level
    }
}

create_ndr -name clock_trunk -width {Metal4:Metal5 *2} -spacing {Metal4:Metal5 *2}
foreach name $trunk_nets { assign_ndr -ndr clock_trunk -net $name }

detailed_placement
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $trunk_cell && [string match "clock_trunk*" [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}

# ----------------------------------------------------------------------------
# Leaf trees
# ----------------------------------------------------------------------------
set leaf_nets [lmap tap $taps { [lindex $tap 0] getName }]

# Every other clock gets a root buffer at its port and a tree of the
# builder's own below it; its gates' own drivers stay on the port's net.
set other_roots {}
foreach clock [all_clocks] {
    set port_net [$block findNet [get_full_name [get_nets -of_objects [lindex [get_property $clock sources] 0]]]]
    if {$port_net eq $root_net} continue
    set name clock_[get_name $clock]_root
    set root [odb::dbInst_create $block $trunk_master $name]
    set pin [[lindex [[lindex [$port_net getBTerms] 0] getBPins] 0] getBBox]
    $root setLocation [$pin xMin] [expr {[$pin yMax] + round(2 * $row_height * $dbu)}]
    $root setPlacementStatus PLACED
    set tree_net [odb::dbNet_create $block ${name}_net]
    $tree_net setSigType CLOCK
    foreach iterm [$port_net getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ni $gate_drivers} {
            $iterm disconnect
            $iterm connect $tree_net
        }
    }
    [$root findITerm A] connect $port_net
    [$root findITerm X] connect $tree_net
    lappend leaf_nets ${name}_net
    dict set other_roots [get_name $clock] [list $port_net $root $tree_net]
}
foreach inst [$block getInsts] {
    if {[string match "sg13g2_*lgcp_*" [[$inst getMaster] getName]]} {
        lappend leaf_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}

clock_tree_synthesis -clk_nets $leaf_nets \
    -sink_clustering_size $tree_cluster_size \
    -sink_clustering_max_diameter $tree_cluster_diameter \
    -max_skew $tree_max_skew

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------
# The leaf trees are balanced each on its own, so their means differ by the
# gates' delay and the taps' loads. Each tree whose registers come early is
# delayed at its root by delay cells and buffers until its mean latency at
# the slow corner reaches the level's target, and the SRAM clocks are set
# sram_lead ahead of it. Delay that a whole subtree lacks is first put on
# the trunk, where it is common to the paths inside that subtree.
set clock_tree_built 1
apply_constraints
set_propagated_clock [all_clocks]

proc clock_input {inst} {
    foreach name {A CLK} {
        set pin [$inst findITerm $name]
        if {$pin ne "NULL"} { return $pin }
    }
    error "no clock input on [$inst getName]"
}

proc pin_latency {name} {
    with_output_to_variable text [list report_arrival -scene $::balance_corner -digits 6 [get_pins $name]]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { error "no clk arrival at $name" }
    expr {($early + $late) / 2.0}
}

proc tree_of {iterm roots} {
    set net [$iterm getNet]
    while {![dict exists $roots [$net getName]]} {
        set driver ""
        foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver [$other getInst] } }
        if {$driver eq ""} { return "" }
        set net [[clock_input $driver] getNet]
    }
    return [$net getName]
}

proc tree_means {roots {clock clk}} {
    estimate_parasitics -placement
    set found [::clock_arrival::sinks $clock]
    set corner [lindex [dict keys $found] 0]
    foreach key [dict keys $found] { if {[string match *slow* $key]} { set corner $key } }
    set sums {}
    dict for {pin latency} [dict get $found $corner] {
        set iterm [$::block findITerm [get_full_name $pin]]
        if {$iterm eq "NULL"} continue
        set root [tree_of $iterm $roots]
        if {$root eq ""} continue
        dict lappend sums $root $latency
    }
    dict map {root values} $sums { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }
}

# A chain of delay cells and buffers from NET to LOADS, placed at PLACE.
proc delay_chain {net loads place deficit} {
    lassign $place x y

    # Each round fills most of the deficit, so that the chain closes in on
    # the target from below.
    set deficit [expr {$deficit * $::balance_share}]
    set cells {}
    while {$deficit > $::coarse_delay + $::fine_delay / 2} {
        lappend cells $::coarse_cell
        set deficit [expr {$deficit - $::coarse_delay}]
    }
    while {$deficit > $::fine_delay / 2} {
        lappend cells $::fine_cell
        set deficit [expr {$deficit - $::fine_delay}]
    }
    foreach cell $cells {
        set name clock_delay_[incr ::delay_count]
        set inst [odb::dbInst_create $::block [$::db findMaster $cell] $name]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $net
        set net [odb::dbNet_create $::block ${name}_net]
        $net setSigType CLOCK
        [$inst findITerm X] connect $net
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    return [llength $cells]
}

proc chain_before {iterm deficit} {
    lassign [$iterm getAvgXY] found x y
    delay_chain [$iterm getNet] [list $iterm] [list $x $y] $deficit
}

set delay_count 0
set balance_corner slow
set tap_roots {}
foreach tap $taps { dict set tap_roots [[lindex $tap 0] getName] 1 }
set gate_roots {}
foreach name [lrange $leaf_nets [llength $taps] end] { dict set gate_roots $name 1 }
set all_roots [dict merge $tap_roots $gate_roots]

# Delay that every tree below a trunk node still lacks goes in once, at
# that node's input, so that it lies on the common path of every transfer
# between those trees and the derates cancel on it. The nodes are visited
# from the root down; a SRAM counts with its earlier target.
proc ancestors {net} {
    set found {}
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq ""} { return $found }
        lappend found [$driver getName]
        set net [[clock_input $driver] getNet]
    }
}

proc sram_pin {driver} {
    foreach iterm [[[$driver findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal]} { return $iterm }
    }
}

# A tap named in the level's tap_offsets aims that much after the target.
proc root_target {root} {
    foreach {pattern offset} $::tap_offsets {
        if {[string match ${pattern}_net $root]} { return [expr {$::clock_target + $offset}] }
    }
    return $::clock_target
}

proc deficits {roots} {
    set found {}
    dict for {root mean} [tree_means $roots] {
        dict set found $root [list [expr {[root_target $root] - $mean}] [ancestors [$::block findNet $root]]]
    }
    foreach driver $::sram_drivers {
        set pin [sram_pin $driver]
        set latency [pin_latency "[[$pin getInst] getName]/[[$pin getMTerm] getName]"]
        dict set found [$driver getName] [list [expr {$::clock_target - $::sram_lead - $latency}] [ancestors [$pin getNet]]]
    }
    return $found
}

# Gate trees and SRAMs hang on a node's output beside its trunk branches,
# and the deepest gate tree sets the node's common delay. What the branches
# still lack in common goes on a chain of their own with a trunk buffer at
# its end, so that paths between the taps below share it too.
proc branch_chain {node} {
    set inst [$::block findInst $node]
    set out [[$inst findITerm X] getNet]
    set branches {}
    set others 0
    foreach iterm [$out getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[[$iterm getInst] getName] in $::trunk_nodes} { lappend branches $iterm } else { incr others }
    }
    if {![llength $branches] || !$others} { return 0 }
    set names [lmap iterm $branches { [$iterm getInst] getName }]
    set below {}
    dict for {name entry} [deficits $::all_roots] {
        lassign $entry deficit path
        foreach branch $names { if {$branch in $path} { lappend below $deficit; break } }
    }
    set deficit [tcl::mathfunc::min {*}$below]
    if {$deficit < $::balance_tolerance} { return 0 }
    set box [$inst getBBox]
    set driver [odb::dbInst_create $::block $::trunk_master ${node}_branch]
    $driver setLocation [$box xMin] [$box yMax]
    $driver setPlacementStatus PLACED
    lappend ::trunk_nodes ${node}_branch
    set net [odb::dbNet_create $::block ${node}_branch_net]
    $net setSigType CLOCK
    [$driver findITerm A] connect $out
    [$driver findITerm X] connect $net
    foreach iterm $branches {
        $iterm disconnect
        $iterm connect $net
    }
    assign_ndr -ndr clock_trunk -net ${node}_branch_net
    set cells [chain_before [$driver findITerm A] $deficit]
    puts [format "Balance: %.3f ns common to the %d branches of %s, %d cells" $deficit [llength $branches] $node $cells]
    return [expr {$cells + 1}]
}

# Taps that hold a copy of an alike block are balanced by the block's pin
# further down, not by their mean, which mixes the pin with the registers
# beside it.
set alike_roots {}
set alike_pins {}
if {[info exists alike_blocks]} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $alike_blocks} continue
        set pin [$inst findITerm $alike_clock_pin]
        lappend alike_pins $pin
        lappend alike_roots [tree_of $pin $tap_roots]
    }
}

set added 0
foreach node $trunk_nodes {
    set below {}
    dict for {name entry} [deficits $all_roots] {
        lassign $entry deficit path
        if {$node in $path} { lappend below [list $name $deficit] }
    }
    if {![llength $below]} continue
    if {[llength $below] == 1 && [lindex $below 0 0] in $alike_roots} continue
    lassign [lindex [lsort -real -index 1 $below] 0] limit deficit
    if {$deficit < $balance_tolerance} continue
    set cells [chain_before [[$block findInst $node] findITerm A] $deficit]
    puts [format "Balance: %.3f ns common to the %d trees below %s, %d cells, set by %s" $deficit [llength $below] $node $cells $limit]
    incr added $cells
    incr added [branch_chain $node]
}
puts "Balance: $added cells on the trunk"

# A tap's chain stands before the tap's buffer, a gate's before its own
# driver. Trees are raised to the target, or where the level's settings ask
# for it, to the latest tree if that is later.
foreach {label roots} [list taps $tap_roots gates $gate_roots] {
    for {set round 0} {$round < $balance_rounds} {incr round} {
        set means [tree_means $all_roots]
        set goal $clock_target
        if {$balance_to_latest} { set goal [expr {max($goal, [tcl::mathfunc::max {*}[dict values $means]])}] }
        set added 0
        dict for {root mean} $means {
            if {![dict exists $roots $root] || $root in $alike_roots} continue
            set deficit [expr {$goal + [root_target $root] - $clock_target - $mean}]
            if {$deficit < $balance_tolerance} continue
            set net [$block findNet $root]
            set driver ""
            set loads {}
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                } else {
                    lappend loads $iterm
                }
            }
            if {$label eq "taps"} {
                incr added [chain_before [$driver findITerm A] $deficit]
            } else {
                set gate_driver [[[clock_input $driver] getNet] getITerms]
                set gate_driver [lindex [lmap iterm $gate_driver { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }] 0]
                incr added [chain_before [$gate_driver findITerm A] $deficit]
            }
        }
        set values [dict values $means]
        set sorted [lsort -real -stride 2 -index 1 $means]
        puts "Balance $label $round: earliest [lrange $sorted 0 1], latest [lrange $sorted end-1 end]"
        puts [format "Balance %s %d: trees %.3f to %.3f ns, %d cells added" $label $round \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $added]
        if {$added == 0} break
    }
}

# Copies of one hardened block are one design, so their clock pins are set
# alike_pin_delay after the latest copy's pin, each by a chain that drives
# the pin alone beside its tap. The registers on the tap stay at the tap's
# time, since they are among the top's latest sinks.
for {set round 0} {$round < $balance_rounds && [llength $alike_pins] > 1} {incr round} {
    estimate_parasitics -placement
    set arrivals {}
    foreach pin $alike_pins {
        dict set arrivals $pin [pin_latency "[[$pin getInst] getName]/$alike_clock_pin"]
    }
    if {$round == 0} {
        set alike_goal [expr {[tcl::mathfunc::max {*}[dict values $arrivals]] + $alike_pin_delay}]
    }
    set added 0
    dict for {pin arrival} $arrivals {
        set deficit [expr {$alike_goal - $arrival}]
        puts [format "Balance block %s: %.3f ns, %.3f ns short" [[$pin getInst] getName] $arrival $deficit]
        if {$deficit < $balance_tolerance} continue
        set tap ""
        foreach iterm [[$pin getNet] getITerms] { if {[$iterm isOutputSignal]} { set tap [$iterm getInst] } }
        lassign [[$tap findITerm X] getAvgXY] found x y
        incr added [delay_chain [$pin getNet] [list $pin] [list $x $y] $deficit]
    }
    if {$added == 0} break
}

for {set round 0} {$round < $balance_rounds} {incr round} {
    estimate_parasitics -placement
    set added 0
    foreach driver $sram_drivers {
        set pin [lindex [lmap iterm [[[$driver findITerm X] getNet] getITerms] { expr {[$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "A_CLK" ? $iterm : [continue]} }] 0]
        set name "[[$pin getInst] getName]/A_CLK"
        set latency [pin_latency $name]
        set deficit [expr {$goal - $sram_lead - $latency}]
        puts [format "Balance SRAM %s: %.3f ns" $name $latency]
        if {$deficit > $balance_tolerance} { incr added [chain_before [$driver findITerm A] $deficit] }
    }
    if {$added == 0} break
}

# Every other clock is balanced to its own latest tree: its root buffer's
# tree and each of its gates' trees.
dict for {clock_name parts} $other_roots {
    lassign $parts port_net root tree_net
    set roots [dict create [$tree_net getName] 1]
    foreach driver $gate_drivers {
        if {[[[$driver findITerm A] getNet] getName] ne [$port_net getName]} continue
        set gate [[lindex [lmap iterm [[[$driver findITerm X] getNet] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0] getInst]
        dict set roots [[[$gate findITerm GCLK] getNet] getName] $driver
    }
    for {set round 0} {$round < $balance_rounds} {incr round} {
        set means [tree_means $roots $clock_name]
        if {![dict size $means]} break
        set latest [tcl::mathfunc::max {*}[dict values $means]]
        set added 0
        dict for {name mean} $means {
            set deficit [expr {$latest - $mean}]
            if {$deficit < $balance_tolerance} continue
            set driver [expr {$name eq [$tree_net getName] ? $root : [dict get $roots $name]}]
            incr added [chain_before [$driver findITerm A] $deficit]
        }
        puts [format "Balance %s %d: trees %.3f to %.3f ns, %d cells added" $clock_name $round \
            [tcl::mathfunc::min {*}[dict values $means]] $latest $added]
        if {$added == 0} break
    }
}

detailed_placement

# ----------------------------------------------------------------------------
# Repair behind the tree
# ----------------------------------------------------------------------------
# Port budgets follow the tree, so the constraints are read again with the
# tree built and balanced. Setup repair leaves the tree as it is balanced.
apply_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
apply_neighbours

# Hold repair chains two delay cells on each beamformer output, where one
# meets both corners, and the east strip then overflows. Each port that
# misses hold against the neighbour gets one delay cell after its register
# first, which leaves the repair little to add there.
if {[info exists port_delay_cell]} {
    set count 0
    foreach port [get_ports $port_delay_ports] {
        set path [find_timing_paths -to $port -path_delay min]
        if {$path eq "" || [get_property $path slack] >= $hold_margin} continue
        set register [get_property [get_property $path startpoint] instance]
        set output [get_pins -of_objects $register -filter "direction == output"]
        insert_buffer -net [get_full_name [get_nets -of_objects $output]] -buffer_cell $port_delay_cell \
            -buffer_name port_delay -net_name port_delay
        incr count
    }
    detailed_placement
    estimate_parasitics -placement
    puts "Port delays: $count cells"
}

repair_rules -slew_margin 10 -cap_margin 10
repair_setup $setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

report_clock_skew > $stage_dir/cts_skew.rpt
report_stage cts
save_stage cts
