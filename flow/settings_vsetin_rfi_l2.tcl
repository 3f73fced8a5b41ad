# ============================================================================
# settings_vsetin_rfi_l2.tcl : two-lane top-level layout settings
# ============================================================================
source flow/settings_vsetin_rfi.tcl
