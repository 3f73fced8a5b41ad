# ============================================================================
# rfi_partition_views.sdc : partition constraints for its timing views
# ============================================================================
set sdc_mode views
source constraints/rfi_partition.sdc
