# ============================================================================
# settings_vsetin_rfi_l2.tcl : two-lane top-level layout settings
# ============================================================================
# The two-lane top takes the four-lane settings. Its outline follows from
# the partition's, which the floorplan script reads from the abstract.
source flow/settings_vsetin_rfi.tcl

# The two-lane top's global route ends without overflow.
set groute_overflow_limit 0
