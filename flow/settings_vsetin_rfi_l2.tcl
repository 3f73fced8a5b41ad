# ============================================================================
# settings_vsetin_rfi_l2.tcl : two-lane top-level layout settings
# ============================================================================
# The two-lane top takes the four-lane settings. Its outline follows from
# the partition's, which the floorplan script reads from the abstract.
source flow/settings_vsetin_rfi.tcl

# Placement aims under 85% of the routing capacity. At 90% global routing
# left one track over beside partition 0's west pins, where the partition
# tap's subtree stands among the copy registers and their hold cells; at
# 85% it ended without overflow.
set place_demand_target 0.85

# With release 1.2's pins and the mended netlist global routing keeps one
# track over on one edge atop the band among the solver's registers, as at
# four lanes, and at 80% of the capacity the gcells there grew fuller
# (115%). Detailed routing starts with that one edge, as at four lanes.
set groute_overflow_limit 1
