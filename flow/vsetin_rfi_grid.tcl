# ============================================================================
# vsetin_rfi_grid.tcl : top-level power grid
# ============================================================================
source flow/setup.tcl
load_stage floorplan

# ----------------------------------------------------------------------------
# Supply connections
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# Metal1 rails in the top's own rows, TopMetal1 straps over its own regions
# and TopMetal2 straps over the whole die, which carry power only and are
# fed at both ends by the chip grid.

# The grid counts strap offsets from the core's corner, which is inset from
# the die; the settings give them from the die.
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_strap_width \
    -pitch $tm1_strap_pitch -offset [expr {$tm1_strap_offset - $core_x}]
add_pdn_stripe -grid core -layer TopMetal2 -width $tm2_strap_width \
    -pitch $tm2_strap_pitch -offset [expr {$tm2_strap_offset - $core_y}] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $rail_via_columns
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# Their TopMetal1 straps are their supply pins; TopMetal2 crosses them.
define_pdn_grid -name partition -macro -cells rfi_partition -halo 0
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# Refcov SRAM
# ----------------------------------------------------------------------------
define_pdn_grid -name sram -macro -cells $sram_cell -starts_with POWER -halo 0
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width \
    -pitch $sram_strap_pitch -offset $sram_strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# ----------------------------------------------------------------------------
# TopMetal2 strap ends
# ----------------------------------------------------------------------------
# The chip grid feeds every TopMetal2 strap at the west and east edges. The
# grid generator joins TopMetal1 stubs that no strap of their net crosses
# with a strap of its own between the outermost stubs, so any strap short of
# either edge stops the stage.
set die [$block getDieArea]
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} continue
            if {[$box xMin] > [$die xMin] || [$box xMax] < [$die xMax]} {
                error [format "%s TopMetal2 strap at y = %.2f um spans only x = %.2f to %.2f um" $net \
                    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] [expr {[$box xMin] / double($dbu)}] \
                    [expr {[$box xMax] / double($dbu)}]]
            }
        }
    }
}

save_stage grid
