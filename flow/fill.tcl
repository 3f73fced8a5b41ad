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

extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $stage_dir/final.spef
foreach corner $corners { read_spef -corner $corner $stage_dir/final.spef }
report_stage final
