# ============================================================================
# vsetin_rfi.sdc : top-level constraints by mode
# ============================================================================
# The mode comes from SIGNOFF_MODE (func, shift) or from sdc_mode, which the
# flow SDC sets to flow and the view SDC to views. Both of those time the
# functional clocks with scan_en and scan_mode left free.

if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::sdc_mode]} {
    set mode $::sdc_mode
} else {
    set mode func
}

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# clk and pclk are asynchronous. Their only crossings are bounded below.
set clk_period  [dict get {func 7.843 flow 7.843 views 7.843 shift 40.0} $mode]
set pclk_period [dict get {func 20.0  flow 20.0  views 20.0  shift 40.0} $mode]

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 0.25 [get_clocks {clk pclk}]
set_clock_uncertainty -hold  0.05 [get_clocks {clk pclk}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# func holds the scan controls low and shift holds them high. The flow and
# view modes hold scan_mode low and leave scan_en free, so that hold repair
# sees the shift paths at the functional clock.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports {scan_mode scan_en}]
} elseif {$mode eq "func"} {
    set_case_analysis 0 [get_ports {scan_mode scan_en}]
} else {
    set_case_analysis 0 [get_ports scan_mode]
}

# ----------------------------------------------------------------------------
# Derates, drivers and loads
# ----------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The views leave the driver out, because the timing model would count it
# into every arc. The sky130 reference names its own driver.
set driver [expr {[info exists ::sdc_driver] ? $::sdc_driver : {sg13g2_buf_2 X}}]
if {$mode ne "views"} {
    set_driving_cell -lib_cell [lindex $driver 0] -pin [lindex $driver 1] [all_inputs]
}
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# Transitions stay within the cells' characterized points: 1.26 ns on data
# and 0.40 ns on the clock trees, both derived in the specification.
set_max_transition 1.26 [current_design]
set_max_transition -clock_path 0.40 [get_clocks {clk pclk}]

# Repair works on estimated wires, which come out up to 5% light against the
# extracted ones, so the flow holds itself to 270 fF of the cells' 300.
if {$mode eq "flow"} {
    set_max_capacitance 0.27 [current_design]
}

# ----------------------------------------------------------------------------
# Filterbank, west edge
# ----------------------------------------------------------------------------
set core_outside [at_mean_arrival clk]
set fb_ports [get_ports {fb_valid fb_data[*]}]
set_input_delay {*}$core_outside -max 3.5 $fb_ports
set_input_delay {*}$core_outside -min 0.0 $fb_ports

# ----------------------------------------------------------------------------
# Beamformer, east edge
# ----------------------------------------------------------------------------
set bf_ports [get_ports {bf_valid bf_data[*]}]
set_output_delay {*}$core_outside -max 3.1 $bf_ports
set_output_delay {*}$core_outside -min 0.0 $bf_ports

# ----------------------------------------------------------------------------
# APB3, south edge
# ----------------------------------------------------------------------------
set apb_outside [at_mean_arrival pclk]
set apb_input_ports  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_output_ports [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay  {*}$apb_outside -max 9.0 $apb_input_ports
set_input_delay  {*}$apb_outside -min 0.0 $apb_input_ports
set_output_delay {*}$apb_outside -max 8.0 $apb_output_ports
set_output_delay {*}$apb_outside -min 0.0 $apb_output_ports

# ----------------------------------------------------------------------------
# Scan, south edge
# ----------------------------------------------------------------------------
# Chains 0 to 7 shift on clk and chain 8 on pclk. The controls are held by
# case analysis in both timed modes and are timed on clk in the others.
set scan_core_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set scan_controls     [get_ports {scan_en scan_mode}]
set_input_delay  {*}$core_outside -max 9.0 [concat $scan_core_inputs $scan_controls]
set_input_delay  {*}$core_outside -min 0.0 [concat $scan_core_inputs $scan_controls]
set_output_delay {*}$core_outside -max 8.0 $scan_core_outputs
set_output_delay {*}$core_outside -min 0.0 $scan_core_outputs
set_input_delay  {*}$apb_outside  -max 9.0 [get_ports {scan_in[8]}]
set_input_delay  {*}$apb_outside  -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb_outside  -max 8.0 [get_ports {scan_out[8]}]
set_output_delay {*}$apb_outside  -min 0.0 [get_ports {scan_out[8]}]

# The library times SCD against the clock whatever SCE holds. In func mode
# scan_en is held low, so no scan input reaches a register through SCD.
if {$mode eq "func"} {
    set_false_path -from [concat $scan_core_inputs [get_ports {scan_in[8]}]]
}

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# rst_n and presetn assert asynchronously and are released through their
# reset synchronizers; in shift mode they reach the domains directly. The
# bound keeps the assertion within one core cycle, and the release is timed
# from the synchronizers' last stage.
set_max_delay -ignore_clock_latency 6.0 -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# In shift mode scan_mode hands both resets straight to every flop, through
# the partitions too, and the tester holds them high while it shifts.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports {rst_n presetn}]
}

# ----------------------------------------------------------------------------
# Flow mode
# ----------------------------------------------------------------------------
# With scan_en free the scan budgets of 9 and 8 ns would be timed against
# the 7.843 ns clock, which no sign-off mode does: shift times them at 40 ns.
# The flow therefore keeps only their hold checks.
if {$mode in {flow views}} {
    set_false_path -setup -from [concat $scan_core_inputs $scan_controls [get_ports {scan_in[8]}]]
    set_false_path -setup -to [concat $scan_core_outputs [get_ports {scan_out[8]}]]
}

# In func mode scan_en is low, so the scan inputs reach only scan flops' SI
# pins, which the flops do not take. Their setup is timed in shift mode.
if {$mode eq "func"} {
    set_false_path -setup -from [concat $scan_core_inputs [get_ports {scan_in[8]}]]
}

# ----------------------------------------------------------------------------
# APB handshake between pclk and clk
# ----------------------------------------------------------------------------
# Synthesis that keeps every module, for the count by unit, names these
# cells by module path (u_regs/ack for u_regs.ack).
if {[info exists ::env(SYNTH_KEEP_HIERARCHY)] && $::env(SYNTH_KEEP_HIERARCHY) ni {"" 0}} {
    set separator /
    set core_cells   [get_cells -filter "is_hierarchical == false" {u_regs/* u_regs/*/*}]
    set bridge_cells [get_cells -filter "is_hierarchical == false" {u_apb_bridge/* u_apb_bridge/*/*}]
} else {
    set separator .
    set core_cells   [get_cells {u_regs.*}]
    set bridge_cells [get_cells {u_apb_bridge.*}]
}

# The request and its address, data and direction are held from the request
# until the acknowledge is seen. The core samples the request through a
# two-stage synchronizer and reads the fields only after that, so each path
# from these registers gets one core period less margin, with no hold check.
set request_cells [get_cells u_apb_bridge${separator}req*]
set request_sync  [get_pins u_regs${separator}u_req_sync${separator}stage_1*/D]
set core_readers  [get_pins -of_objects $core_cells -filter "direction == input"]
set_max_delay -ignore_clock_latency 7.0 -from $request_cells -to [concat $request_sync $core_readers]
set_false_path -hold -from $request_cells -to [get_clocks clk]

# The acknowledge, busy and error levels and the read data are held until
# the request falls. The bridge samples the levels through its synchronizers
# and takes the error and the data only once the acknowledge is seen.
set response_cells [get_cells "u_regs${separator}ack* u_regs${separator}busy* u_regs${separator}err* u_regs${separator}rdata*"]
set bridge_inputs  [get_pins -of_objects $bridge_cells -filter "direction == input"]
set_max_delay -ignore_clock_latency 7.0 -from $response_cells -to $bridge_inputs
set_false_path -hold -from $response_cells -to $bridge_inputs

# The core's reset state reaches the bridge through its own synchronizer.
set core_state      [get_cells u_core_reset${separator}stage_2*]
set core_state_sync [get_cells u_apb_bridge${separator}u_core_reset_sync${separator}stage_1*]
set_max_delay -ignore_clock_latency 7.0 -from $core_state -to $core_state_sync
set_false_path -hold -from $core_state -to $core_state_sync
