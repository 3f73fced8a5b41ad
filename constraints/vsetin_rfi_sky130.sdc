# ============================================================================
# vsetin_rfi_sky130.sdc : constraints of the sky130 reference synthesis
# ============================================================================
set sdc_mode   flow
set sdc_driver {sky130_fd_sc_hd__buf_2 X}
source constraints/vsetin_rfi.sdc
