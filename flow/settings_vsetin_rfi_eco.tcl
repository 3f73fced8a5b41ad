# ============================================================================
# settings_vsetin_rfi_eco.tcl : weight hold ECO settings
# ============================================================================
source flow/settings_vsetin_rfi.tcl

# ----------------------------------------------------------------------------
# New cells
# ----------------------------------------------------------------------------
set eco_flop            sg13g2_sdfrbpq_1
set eco_long_buffer     sg13g2_buf_4

# A new clock, reset or scan enable sink joins the nearest leaf of its tree
# that stays within the fanout limit of 8 with it.
set eco_leaf_loads      8
