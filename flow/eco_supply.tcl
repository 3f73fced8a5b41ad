# ============================================================================
# eco_supply.tcl : supply metal brought inside the outline
# ============================================================================
# Metal-only change of the routed release database. The rows run to the
# die's south and north edges, so the outermost Metal1 rails (VSS) lie on
# the outline, and the grid stage centred its Metal1 to TopMetal1 via
# stacks on them: the stacks, their Metal5 patches and the TopMetal1 straps
# that enclose them stood up to 0.63 um outside the die. Each such stack is
# drawn again on the rail's inner half, with a Metal5 plate that carries
# the TopVia1 cuts clear of the edge, and the straps and pins end at the
# outline. Cells, signal wires and the netlist stay as released.
source flow/setup.tcl

read_def $::env(RELEASE_DEF)
set clock_tree_built 1
apply_constraints
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]
set die_x0 [$die xMin]
set die_y0 [$die yMin]
set die_x1 [$die xMax]
set die_y1 [$die yMax]

proc layer {name} { return [$::tech findLayer $name] }

proc outside {box} {
    expr {[$box xMin] < $::die_x0 || [$box yMin] < $::die_y0 ||
          [$box xMax] > $::die_x1 || [$box yMax] > $::die_y1}
}

proc via_name {sbox} {
    set via [$sbox getBlockVia]
    if {$via ne "NULL"} { return [$via getName] }
    return [[$sbox getTechVia] getName]
}

proc cut_layer {sbox} {
    foreach box [$sbox getViaBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] eq "CUT"} { return [$layer getName] }
    }
    error "via [via_name $sbox] has no cut"
}

# ----------------------------------------------------------------------------
# Edge via cells
# ----------------------------------------------------------------------------
# Five 0.19 um cuts in a row, as in the grid stage's stacks, with 0.05 um
# end enclosure along the rail and 0.005 to 0.015 um across it, so that a
# cut row fits the rail's inner 0.22 um.
proc edge_via {name bottom cut top bottom_y top_y} {
    set via [$::block findVia $name]
    if {$via ne "NULL"} { return $via }
    set via [odb::dbVia_create $::block $name]
    set params [odb::dbViaParams]
    $params setBottomLayer [layer $bottom]
    $params setCutLayer [layer $cut]
    $params setTopLayer [layer $top]
    $params setXCutSize 190
    $params setYCutSize 190
    $params setXCutSpacing 220
    $params setYCutSpacing 220
    $params setNumCutRows 1
    $params setNumCutCols 5
    $params setXBottomEnclosure 50
    $params setYBottomEnclosure $bottom_y
    $params setXTopEnclosure 50
    $params setYTopEnclosure $top_y
    $via setViaParams $params
    return $via
}

set edge_vias [list \
    [edge_via edge_via1 Metal1 Via1 Metal2 15 5] \
    [edge_via edge_via2 Metal2 Via2 Metal3 5 5] \
    [edge_via edge_via3 Metal3 Via3 Metal4 5 5] \
    [edge_via edge_via4 Metal4 Via4 Metal5 5 5]]
set top_via [$block findVia via5_6_2200_440_1_2_840_840]
if {$top_via eq "NULL"} { error "no TopVia1 array of the grid stage in the database" }

# Offsets from the outline, in database units: the cut row's centre on the
# rail's inner half, the TopVia1 pair with its 0.42 um TopMetal1 enclosure
# just inside the edge, and the Metal5 plate that joins them.
set cut_row_offset  110
set top_via_offset  630
set plate_near      10
set plate_far       940
set plate_half      965

# ----------------------------------------------------------------------------
# Supply shapes outside the die
# ----------------------------------------------------------------------------
set stack_layers {Via1 Via2 Via3 Via4 TopVia1}
set changes {}

foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
        set stacks {}
        foreach sbox [$swire getWires] {
            if {![outside $sbox]} continue
            set side [expr {[$sbox yMin] < $die_y0 ? "south" : ([$sbox yMax] > $die_y1 ? "north" : "side")}]
            if {[$sbox isVia]} {
                set cut_name [cut_layer $sbox]
                if {$cut_name ni $stack_layers || $side eq "side"} {
                    error "$net_name: via [via_name $sbox] at [$sbox getViaXY] outside the die is not an edge stack"
                }
                dict lappend stacks "$side [$sbox xCenter]" $cut_name
                odb::dbSBox_destroy $sbox
                continue
            }
            set layer_name [[$sbox getTechLayer] getName]
            set shape [$sbox getWireShapeType]
            if {$layer_name eq "Metal5" && $shape eq "DRCFILL"} {
                dict lappend stacks "$side [$sbox xCenter]" Metal5
                odb::dbSBox_destroy $sbox
                continue
            }
            # Followpin rails lie on the outline like the cells' own rails,
            # which are base layers, so they stay.
            if {$layer_name eq "Metal1" && $shape eq "FOLLOWPIN"} continue
            if {$layer_name ni {TopMetal1 TopMetal2} || $shape ne "STRIPE"} {
                error "$net_name: $layer_name $shape shape outside the die is not a strap"
            }
            set x0 [expr {max([$sbox xMin], $die_x0)}]
            set y0 [expr {max([$sbox yMin], $die_y0)}]
            set x1 [expr {min([$sbox xMax], $die_x1)}]
            set y1 [expr {min([$sbox yMax], $die_y1)}]
            lappend changes "$net_name $layer_name strap [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] -> $x0 $y0 $x1 $y1"
            odb::dbSBox_destroy $sbox
            odb::dbSBox_create $swire [layer $layer_name] $x0 $y0 $x1 $y1 STRIPE
        }

        # New stacks, each a complete Via1 to TopVia1 set
        dict for {key parts} $stacks {
            lassign $key side x
            foreach part [concat $stack_layers Metal5] {
                if {$part ni $parts} { error "$net_name: edge stack at x = $x, $side, lacks $part" }
            }
            if {$side eq "south"} {
                set row_y   [expr {$die_y0 + $cut_row_offset}]
                set via_y   [expr {$die_y0 + $top_via_offset}]
                set plate_0 [expr {$die_y0 + $plate_near}]
                set plate_1 [expr {$die_y0 + $plate_far}]
            } else {
                set row_y   [expr {$die_y1 - $cut_row_offset}]
                set via_y   [expr {$die_y1 - $top_via_offset}]
                set plate_0 [expr {$die_y1 - $plate_far}]
                set plate_1 [expr {$die_y1 - $plate_near}]
            }
            foreach via $edge_vias { odb::dbSBox_create $swire $via $x $row_y STRIPE }
            odb::dbSBox_create $swire [layer Metal5] [expr {$x - $plate_half}] $plate_0 [expr {$x + $plate_half}] $plate_1 STRIPE
            odb::dbSBox_create $swire $top_via $x $via_y STRIPE
            lappend changes "$net_name edge stack $side x $x"
        }
    }
}

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------
proc clip_pins {net_name} {
    foreach bterm [[$::block findNet $net_name] getBTerms] {
        foreach bpin [$bterm getBPins] {
            set boxes {}
            set clipped 0
            foreach box [$bpin getBoxes] {
                set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
                if {[outside $box]} {
                    set x0 [expr {max($x0, $::die_x0)}]; set y0 [expr {max($y0, $::die_y0)}]
                    set x1 [expr {min($x1, $::die_x1)}]; set y1 [expr {min($y1, $::die_y1)}]
                    incr clipped
                }
                lappend boxes [list [$box getTechLayer] $x0 $y0 $x1 $y1]
            }
            if {!$clipped} continue
            set status [$bpin getPlacementStatus]
            odb::dbBPin_destroy $bpin
            set bpin [odb::dbBPin_create $bterm]
            foreach box $boxes { odb::dbBox_create $bpin {*}$box }
            $bpin setPlacementStatus $status
            lappend ::changes "$net_name pin: $clipped shapes clipped"
        }
    }
}
clip_pins VDD
clip_pins VSS

# ----------------------------------------------------------------------------
# TopMetal2 straps short of the side edges
# ----------------------------------------------------------------------------
# The grid stage adds a TopMetal2 strap where blocks cut the TopMetal1
# straps short, here the top's VSS strap north of the last partition, and
# ends it at the outermost straps it joins. Carried to the west and east
# edges, it is fed by the chip grid like the others, and it takes a TopVia2
# at each strap of its net that it newly crosses.
proc strap_vias {swire y} {
    set found {}
    foreach sbox [$swire getWires] {
        if {![$sbox isVia] || [cut_layer $sbox] ne "TopVia2"} continue
        lassign [$sbox getViaXY] x via_y
        if {$via_y == $y} { dict set found $x [$sbox getBlockVia] }
    }
    return $found
}

foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "TopMetal2"} continue
            if {[$sbox xMin] == $die_x0 && [$sbox xMax] == $die_x1} continue
            set old [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            lassign $old x0 y0 x1 y1
            set y [expr {($y0 + $y1) / 2}]
            set vias [strap_vias $swire $y]
            if {![dict size $vias]} { error "$net_name: TopMetal2 strap at y = $y has no TopVia2" }
            set via [lindex [dict values $vias] 0]
            odb::dbSBox_destroy $sbox
            odb::dbSBox_create $swire [layer TopMetal2] $die_x0 $y0 $die_x1 $y1 STRIPE
            lappend changes "$net_name TopMetal2 strap $old -> $die_x0 $y0 $die_x1 $y1"

            foreach strap [$swire getWires] {
                if {[$strap isVia] || [[$strap getTechLayer] getName] ne "TopMetal1"} continue
                set x [$strap xCenter]
                if {$x > $x0 && $x < $x1} continue
                if {[dict exists $vias $x] || [$strap yMin] > $y0 - 1000 || [$strap yMax] < $y1 + 1000} continue
                odb::dbSBox_create $swire $via $x $y STRIPE
                lappend changes "$net_name TopVia2 at $x $y"
            }

            foreach bterm [$net getBTerms] {
                foreach bpin [$bterm getBPins] {
                    set boxes {}
                    set matched 0
                    foreach box [$bpin getBoxes] {
                        set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                        if {[[$box getTechLayer] getName] eq "TopMetal2" && $shape eq $old} {
                            set shape [list $die_x0 $y0 $die_x1 $y1]
                            incr matched
                        }
                        lappend boxes [list [$box getTechLayer] {*}$shape]
                    }
                    if {!$matched} continue
                    set status [$bpin getPlacementStatus]
                    odb::dbBPin_destroy $bpin
                    set bpin [odb::dbBPin_create $bterm]
                    foreach box $boxes { odb::dbBox_create $bpin {*}$box }
                    $bpin setPlacementStatus $status
                    lappend changes "$net_name TopMetal2 pin carried to the side edges"
                }
            }
        }
    }
}

puts "ECO: [llength $changes] supply changes"
set file [open $stage_dir/changes.txt w]
foreach change $changes { puts $file $change }
close $file

# ----------------------------------------------------------------------------
# Signal wires in the way
# ----------------------------------------------------------------------------
# The new Metal5 plates and the taller cut rows can meet signal wires that
# run along the edge rows. The router's own check over both edge bands names
# them, and only those nets are routed again.
set band 3000
proc band_violations {tag} {
    set nets {}
    set count 0
    foreach {side y0 y1} [list south $::die_y0 [expr {$::die_y0 + $::band}]                                north [expr {$::die_y1 - $::band}] $::die_y1] {
        set report $::stage_dir/eco_${tag}_$side.rpt
        drt::check_drc -output_file $report -box [list $::die_x0 $y0 $::die_x1 $y1]
        set file [open $report]
        set text [read $file]
        close $file
        incr count [regexp -all {violation type:} $text]
        foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
            set name [string map {\\ {}} $name]
            if {$name ni {VDD VSS} && $name ni $nets} { lappend nets $name }
        }
    }
    return [list $count $nets]
}

lassign [band_violations before] count rerouted
puts "ECO: $count violations at the edges, [llength $rerouted] signal nets to route again: $rerouted"
set file [open $stage_dir/rerouted.txt w]
foreach name $rerouted { puts $file $name }
close $file

if {[llength $rerouted]} {
    global_route -start_incremental
    foreach name $rerouted {
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "no net $name" }
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    detailed_route -output_drc $stage_dir/eco_drc.rpt \
        -bottom_routing_layer [lindex [split $signal_layers -] 0] \
        -top_routing_layer [lindex [split $signal_layers -] 1]
}

lassign [band_violations after] count left
if {$count} { error "ECO: $count violations left at the edges ($left)" }
check_antennas -report_file $stage_dir/eco_antenna.rpt

# ----------------------------------------------------------------------------
# Supply shapes left outside
# ----------------------------------------------------------------------------
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {![outside $sbox]} continue
            if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "Metal1" && [$sbox getWireShapeType] eq "FOLLOWPIN"} continue
            error "$net_name: shape at [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] still outside the die"
        }
    }
}

save_stage final
extract_corners final
report_stage final
