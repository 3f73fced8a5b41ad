# ============================================================================
# scan_stitch.tcl : scan chains stitched by location
# ============================================================================
# Sourced by place.tcl after global placement. Each chain of scan_chains
# runs from its input port through a share of the scan flip-flops and back
# to its output port: out along the south half of its band in rising x,
# home along the north half in falling x, so both ends lie at the west edge.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc place_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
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

set flops {}
foreach inst [$block getInsts] {
    if {[string match "sg13g2_sdfrb*" [[$inst getMaster] getName]]} {
        lappend flops [list $inst {*}[place_of $inst]]
    }
}

set chain_count [llength $scan_chains]
if {$chain_count > 0 && [llength $flops] > 0} {
    set flops [lsort -real -index 2 $flops]
    set share [expr {int(ceil([llength $flops] / double($chain_count)))}]
    set index 0
    foreach chain $scan_chains {
        lassign $chain input output
        set band [lrange $flops [expr {$index * $share}] [expr {($index + 1) * $share - 1}]]
        incr index
        set half [expr {[llength $band] / 2}]
        set outward [lsort -real -index 1 [lrange $band 0 [expr {$half - 1}]]]
        set homeward [lsort -real -decreasing -index 1 [lrange $band $half end]]

        set previous [[$block findBTerm $input] getNet]
        foreach entry [concat $outward $homeward] {
            set inst [lindex $entry 0]
            set scan_input [$inst findITerm SCD]
            $scan_input disconnect
            $scan_input connect $previous
            set previous [[$inst findITerm Q] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
                [$inst findITerm Q] connect $previous
            }
        }

        # The output port leaves its tie-off and takes the chain's last flop.
        set port_net [[$block findBTerm $output] getNet]
        cut_driver $port_net
        set last [[lindex [concat $outward $homeward] end 0] findITerm Q]
        set last_net [$last getNet]
        $last disconnect
        foreach iterm [$last_net getITerms] { if {$iterm ne $last} { $iterm disconnect; $iterm connect $port_net } }
        foreach bterm [$last_net getBTerms] { error "chain end [$last getName] already drives a port" }
        odb::dbNet_destroy $last_net
        $last connect $port_net
        puts "Scan chain $input -> $output: [llength $band] flip-flops"
    }
}
