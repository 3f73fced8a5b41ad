# ============================================================================
# rfi_partition.sdc : partition constraints by mode
# ============================================================================
# The mode comes from SIGNOFF_MODE (func, shift) or from sdc_mode, which the
# flow SDC sets to flow and the view SDC to views. Both of those time the
# functional clock with scan_en and scan_mode left free.

if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::sdc_mode]} {
    set mode $::sdc_mode
} else {
    set mode func
}

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
set clk_period [dict get {func 7.843 flow 7.843 views 7.843 shift 40.0} $mode]

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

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
# into every arc and the top drives these pins with its own cells.
if {$mode ne "views"} {
    set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# Transitions stay within the cells' characterized points: 1.26 ns on data
# and 0.40 ns on the clock trees, both derived in the specification.
set_max_transition 1.26 [current_design]
set_max_transition -clock_path 0.40 [get_clocks clk]

# Repair works on estimated wires, which come out up to 5% light against the
# extracted ones, so the flow holds itself to 270 fF of the cells' 300.
if {$mode eq "flow"} {
    set_max_capacitance 0.27 [current_design]
}

# ----------------------------------------------------------------------------
# West edge inputs
# ----------------------------------------------------------------------------
# The top drives every input from a register in the west strip beside these
# pins, clocked 0.2 to 0.5 ns after the partition's flops. Its clock to
# output, a wire of up to 200 um and one buffer take about 1.5 ns, so 2.5 ns covers
# the later clock with margin.
set outside [at_mean_arrival clk]

set sample_ports      [get_ports {smp_valid smp_elem[*] smp_ref[*] smp_channel[*] smp_first smp_last smp_int_first smp_int_last}]
set inverse_ports     [get_ports {inv_valid inv_channel[*] inv_data[*] inv_ok}]
set weight_ports      [get_ports {rbk_req rbk_addr[*]}]
set control_ports     [get_ports {cfg_bypass}]
set scan_input_ports  [get_ports {scan_en scan_mode scan_in[*]}]

set_input_delay {*}$outside -max 2.5 [concat $sample_ports $inverse_ports $weight_ports $control_ports $scan_input_ports]
set_input_delay {*}$outside -min 0.3 [concat $sample_ports $inverse_ports $weight_ports $control_ports $scan_input_ports]

# The synchronized core reset comes from the top's reset synchronizer at the
# clock root, up to 1 mm away, so it gets the longest budget.
set_input_delay {*}$outside -max 3.0 [get_ports rst_n]
set_input_delay {*}$outside -min 0.3 [get_ports rst_n]

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------
# out_* go to the east strip registers, the weight and status outputs to
# registers of the west strip. Each leaves a register, and the top's
# registers are clocked up to 0.5 ns later, which the negative minimum holds.
set result_ports      [get_ports {out_valid out_data[*]}]
set status_ports      [get_ports {wgt_done rbk_ack rbk_data[*] sts_weight_sat sts_out_sat}]
set scan_output_ports [get_ports {scan_out[*]}]

set_output_delay {*}$outside -max 2.5  [concat $result_ports $status_ports $scan_output_ports]
set_output_delay {*}$outside -min -0.5 [concat $result_ports $status_ports $scan_output_ports]
