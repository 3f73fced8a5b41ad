# ============================================================================
# register_placement.tcl : SRAM and port registers placed by their pins
# ============================================================================
# Sourced by the floorplans once macros and pins are placed.

# The macro's clock to output leaves under 0.7 ns of the cycle, so each read
# register stands just below its A_DOUT pin, in two staggered rows, and is
# fixed there before global placement.
proc place_sram_registers {sram rows_below} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set row   [expr {round($::row_height * $dbu)}]
    set site  [expr {round($::site_width * $dbu)}]
    set edge  [[$sram getBBox] yMin]
    set orients [row_orients]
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

proc row_orients {} {
    set orients {}
    foreach placement_row [[ord::get_db_block] getRows] {
        dict set orients [[$placement_row getBBox] yMin] [$placement_row getOrient]
    }
    return $orients
}

# Each port register of the ports that match pattern stands in the row
# nearest its pin, in one of columns side by side from x_start, taken in
# turn by bit, and is fixed there. The column pitch leaves room for the
# scan twin and its padding. A register is the flip-flop that drives
# an output port or that an input port drives.
proc place_port_registers {pattern x_start columns} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set row   [expr {round($::row_height * $dbu)}]
    set site  [expr {round($::site_width * $dbu)}]
    set orients [row_orients]
    set used {}
    set placed 0
    set turn 0
    foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        set net [$bterm getNet]
        set register ""
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$master isSequential] && [[$iterm getMTerm] getName] in {D Q}} { set register [$iterm getInst] }
        }
        if {$register eq "" || [$register getPlacementStatus] eq "FIRM"} continue
        set pin [[lindex [$bterm getBPins] 0] getBBox]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set column [expr {$turn % $columns}]
        incr turn
        set x [expr {int(($x_start + $column * $::register_column_pitch) * $dbu / $site) * $site}]
        set bottom [expr {($y / $row) * $row}]
        while {[dict exists $used $column,$bottom]} { incr bottom $row }
        dict set used $column,$bottom 1
        $register setOrient [dict get $orients $bottom]
        $register setLocation [expr {round($x)}] $bottom
        $register setPlacementStatus FIRM
        incr placed
    }
    return $placed
}
