# ============================================================================
# sram_registers.tcl : SRAM read registers placed along the pin edge
# ============================================================================
# Sourced by the floorplans once the SRAMs are placed. The macro's clock to
# output leaves under 0.7 ns of the cycle, so each read register stands
# just below its A_DOUT pin, in two staggered rows, and is fixed there
# before global placement.
proc place_sram_registers {sram rows_below} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set row   [expr {round($::row_height * $dbu)}]
    set site  [expr {round($::site_width * $dbu)}]
    set edge  [[$sram getBBox] yMin]
    set orients {}
    foreach placement_row [$block getRows] {
        dict set orients [[$placement_row getBBox] yMin] [$placement_row getOrient]
    }
    set placed 0
    foreach iterm [$sram getITerms] {
        if {![string match "A_DOUT*" [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        regexp {\[([0-9]+)\]} [[$iterm getMTerm] getName] -> bit
        lassign [$iterm getAvgXY] found x y
        foreach load [$net getITerms] {
            if {$load eq $iterm || ![$load isInputSignal]} continue
            set inst [$load getInst]
            if {[[$inst getMaster] getType] ne "CORE" || ![[$inst getMaster] isSequential]} continue
            set width [[$inst getMaster] getWidth]
            set level [expr {$rows_below + ($bit % 2)}]
            set left  [expr {(($x - $width / 2) / $site) * $site}]
            set bottom [expr {($edge / $row - $level) * $row}]
            $inst setOrient [dict get $orients $bottom]
            $inst setLocation $left $bottom
            $inst setPlacementStatus FIRM
            incr placed
        }
    }
    return $placed
}
