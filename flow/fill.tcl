# ============================================================================
# fill.tcl : filler cells and final timing on extracted wires
# ============================================================================
source flow/setup.tcl
load_stage repair

# Plain fill only: decap cells break rule M1.b beside some cells.
filler_placement $fill_cells
global_connect
check_placement

save_stage final

extract_corners final
report_stage final
