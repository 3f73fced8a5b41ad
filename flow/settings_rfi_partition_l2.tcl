# ============================================================================
# settings_rfi_partition_l2.tcl : two-lane partition layout settings
# ============================================================================
source flow/settings_rfi_partition.tcl

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The outline of release 1.2, width and height in um. It first followed
# from the two-lane netlist's measured area, and the top's die and its pin
# places follow from it.
set frozen_outline      {2838.72 434.70}

# The logic band is 19 um lower than at four lanes, and the 259 west pins
# on every second Metal3 track no longer fit between margins of 8 um.
set pin_band_margin     4.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Placement aims under 90% of the routing capacity. With the frozen outline
# the mended netlist left one Metal3 edge a track over in the xcov lanes.
set place_demand_target 0.9
