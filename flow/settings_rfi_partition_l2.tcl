# ============================================================================
# settings_rfi_partition_l2.tcl : two-lane partition layout settings
# ============================================================================
source flow/settings_rfi_partition.tcl

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The outline follows from the two-lane netlist's measured area.
set frozen_outline      {}

# The logic band is 19 um lower than at four lanes, and the 259 west pins
# on every second Metal3 track no longer fit between margins of 8 um.
set pin_band_margin     4.0

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Detailed routing starts only once global routing ends without overflow.
# The two-lane logic band is 19 um lower with nearly the same wiring, and
# global routing left one track over on six gcell edges, all in the weight
# former. Metal5 holds no cell pins, so its reserve for detailed routing
# drops from 15% to 5%, which routed clean globally.
set groute_overflow_limit 0
set layer_adjustments   {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.05}
