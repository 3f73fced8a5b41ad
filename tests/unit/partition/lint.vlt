`verilator_config
// The package carries constants for the whole block
lint_off -rule UNUSEDPARAM -file "*/rfi_pkg.sv"
// Kit cell and SRAM models are not ours to lint
lint_off -file "*/libs.ref/*"
