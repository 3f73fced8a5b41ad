# ============================================================================
# vsetin_rfi_flow.sdc : top-level constraints for synthesis and layout
# ============================================================================
set sdc_mode flow
source constraints/vsetin_rfi.sdc
