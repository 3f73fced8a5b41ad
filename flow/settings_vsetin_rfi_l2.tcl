# ============================================================================
# settings_vsetin_rfi_l2.tcl : two-lane top-level layout settings
# ============================================================================
# The two-lane top takes the four-lane settings. Its outline follows from
# the partition's, which the floorplan script reads from the abstract.
source flow/settings_vsetin_rfi.tcl

# Placement aims under 85% of the routing capacity. At 90% global routing
# left one track over beside partition 0's west pins, where the partition
# tap's subtree stands among the copy registers and their hold cells; at
# 85% it ends without overflow.
set place_demand_target 0.85
set groute_overflow_limit 0
