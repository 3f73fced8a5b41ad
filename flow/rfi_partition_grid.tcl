# ============================================================================
# rfi_partition_grid.tcl : partition power grid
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
# Metal1 rails joined straight to TopMetal1 straps, which are the
# partition's supply pins; the top joins them from TopMetal2.

# The grid counts strap offsets from the core's corner, which is inset from
# the die; the settings give them from the die.
set core   [[ord::get_db_block] getCoreArea]
set core_x [expr {[$core xMin] / double([[ord::get_db_block] getDbUnitsPerMicron])}]

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width \
    -pitch $top_strap_pitch -offset [expr {$top_strap_offset - $core_x}] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------
# The SRAMs bring VDD!, VDDARRAY! and VSS! upright on Metal4. Metal5 straps
# across each macro pick them up and join the TopMetal1 straps above. The
# periphery supply VDD! covers only the south 39 um of the macro, so the
# pitch keeps two VDD straps there.
define_pdn_grid -name sram -macro -cells $sram_cell -starts_with POWER -halo 0
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width \
    -pitch $sram_strap_pitch -offset $sram_strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage grid
