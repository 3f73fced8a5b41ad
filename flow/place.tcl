# ============================================================================
# place.tcl : port buffers, global and detailed placement, repair
# ============================================================================
source flow/setup.tcl
load_stage scan

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -routability_driven -density $place_density \
    -pad_left $place_padding -pad_right $place_padding

# Chains are stitched by location once the cells have their places.
source flow/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
repair_tie_fanout -separation 2 sg13g2_tielo/L_LO
repair_tie_fanout -separation 2 sg13g2_tiehi/L_HI

# Reset trees
# Setup repair strung rebuffer chains of 60 cells along the core reset,
# which spans the die, and then missed recovery at the strips. The reset
# nets, through the buffers and the scan bypass mux, keep the buffer tree
# that design repair has just built.
proc buffer_tree {net} {
    set nets [list $net]
    set found {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        lappend found $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {![string match {sg13g2_buf_*} $master] && !([string match {sg13g2_mux2_*} $master] && $pin ne "S")} continue
            lappend nets [[$inst findITerm X] getNet]
        }
    }
    return $found
}
foreach source $reset_sources {
    set register [[ord::get_db_block] findInst $source]
    set nets {}
    foreach iterm [[[$register findITerm Q] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set output [lindex [lmap pin [[$iterm getInst] getITerms] { expr {[$pin isOutputSignal] ? $pin : [continue]} }] 0]
        lappend nets {*}[buffer_tree [$output getNet]]
    }
    set_dont_touch [get_nets [lmap net $nets { $net getName }]]
    puts "Reset tree of $source: [llength $nets] nets held"
}

detailed_placement
repair_setup $setup_margin
detailed_placement
check_placement

report_stage place
save_stage place
