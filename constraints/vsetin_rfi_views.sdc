# ============================================================================
# vsetin_rfi_views.sdc : top-level constraints for its timing views
# ============================================================================
set sdc_mode views
source constraints/vsetin_rfi.sdc
