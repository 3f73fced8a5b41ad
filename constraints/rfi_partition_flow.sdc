# ============================================================================
# rfi_partition_flow.sdc : partition constraints for synthesis and layout
# ============================================================================
set sdc_mode flow
source constraints/rfi_partition.sdc
