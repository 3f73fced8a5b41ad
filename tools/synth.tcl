# ============================================================================
# synth.tcl : gatesyn synthesis of one level, either kit
# ============================================================================
# The make include sets SYNTH_* in the environment; see tools.mk.

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set top       [setting SYNTH_TOP]
set out       [setting SYNTH_OUT]
set threads   [setting SYNTH_THREADS 8]
file mkdir $out

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The cell library comes first because it sets the units; macros follow.
foreach lib [setting SYNTH_LIBS] { read_liberty $lib }
foreach lef [setting SYNTH_LEFS] { read_lef $lef }
set_dont_use [setting SYNTH_DONT_USE]
set_thread_count $threads

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------
# Registers keep their polarity and their names, so that the equivalence
# and RTL checks pair them one to one, also those that are constant or equal
# from reset on.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs [setting SYNTH_RESETS]

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
set files {}
set list [open [setting SYNTH_FILES] r]
foreach line [split [read $list] "\n"] {
    set line [string trim $line]
    if {$line ne ""} { lappend files $line }
}
close $list

# A count by unit keeps every module, which the layout netlist does not.
if {[setting SYNTH_KEEP_HIERARCHY 0]} { set_keep_hierarchy -all }

set options [list -top $top]
foreach dir [setting SYNTH_INCLUDES] { lappend options -include $dir }
foreach box [setting SYNTH_BLACKBOXES] { lappend options -blackbox $box }
read_rtl {*}$options {*}$files
link_design

# ----------------------------------------------------------------------------
# Constraints and build
# ----------------------------------------------------------------------------
set ::sdc_mode flow
read_sdc -read_dir [setting SYNTH_SDC_DIR /opt/signoff] [setting SYNTH_SDC]

# Goal and effort by level from the make include. The default is speed,
# since the balanced goal at medium effort left ripple adders in the FP
# units, 1.1 ns short at the slow corner.
synthesize -effort [setting SYNTH_EFFORT 2] -goal [setting SYNTH_GOAL speed] -stages $out/stages

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
report_results               > $out/results.txt
report_estimate              > $out/estimate.txt
report_cell_usage -flat      > $out/cells.txt
report_cell_usage            > $out/units.txt
report_checks -path_count 20 > $out/paths.txt
write_netlist $out/synth.v
