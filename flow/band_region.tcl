# ============================================================================
# band_region.tcl : south band region for global placement
# ============================================================================
# Sourced by place.tcl where band_units is set. The units named there, with
# the logic that feeds them, are held to the south band for global
# placement alone, in an exclusive region, so that the band's logic stays
# out of the strips and the strips' logic out of the band. The region is
# taken away again before repair and legalization, so that buffers added
# later go wherever their nets need them.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Band: the core below the lowest partition and its channel, SRAM included
set band_top [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" && [[$inst getMaster] getName] ne $sram_cell} {
        set band_top [expr {min($band_top, [[$inst getBBox] yMin])}]
    }
}
set band_top [expr {$band_top - round($channel * $dbu)}]
set core [$block getCoreArea]

# Named registers of the band's units
array set in_band {}
set queue {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$inst getPlacementStatus] in {FIRM LOCKED}} continue
    set name [string map {\\ ""} [$inst getName]]
    foreach unit $band_units {
        if {[string match "${unit}.*" $name]} {
            set in_band($inst) 1
            lappend queue $inst
            break
        }
    }
}
set named [llength $queue]

# Logic cells that drive a band cell join the band, breadth-first back from
# the named registers. Wide nets (reset, scan enable, clock gate enables)
# are never crossed, nor is a named register of another unit.
set wide_net 48
array set crossed {}
set head 0
while {$head < [llength $queue]} {
    set inst [lindex $queue $head]
    incr head
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [info exists crossed($net)] || [$net getSigType] ne "SIGNAL"} continue
        set crossed($net) 1
        set terms [$net getITerms]
        if {[llength $terms] > $wide_net} continue
        foreach term $terms {
            if {[$term getIoType] ne "OUTPUT"} continue
            set other [$term getInst]
            if {[info exists in_band($other)] || [[$other getMaster] getType] ne "CORE"} continue
            if {[$other getPlacementStatus] in {FIRM LOCKED} || [[$other getMaster] isSequential]} continue
            set in_band($other) 1
            lappend queue $other
        }
    }
}

set region [odb::dbRegion_create $block band]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [$core xMin] [$core yMin] [$core xMax] $band_top
set group [odb::dbGroup_create $region band]
foreach inst [array names in_band] { $group addInst $inst }
puts "Band region: [array size in_band] cells ($named named registers of $band_units) held below y [format %.2f [expr {$band_top / double($dbu)}]] um"
