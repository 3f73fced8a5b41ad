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
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_strap_width \
    -pitch $tm1_strap_pitch -offset $tm1_strap_offset
add_pdn_stripe -grid core -layer TopMetal2 -width $tm2_strap_width \
    -pitch $tm2_strap_pitch -offset $tm2_strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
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

save_stage grid
