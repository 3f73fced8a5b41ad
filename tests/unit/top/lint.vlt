// ============================================================================
// lint.vlt : lint waivers for the kit models
// ============================================================================
`verilator_config
// The kit cell and macro models are not ours to clean
lint_off -file "*/libs.ref/*"
lint_off -rule SPECIFYIGN -file "*/libs.ref/*"
// Every unit imports the package, and no unit uses all of its constants
lint_off -rule UNUSEDPARAM -file "*/rfi_pkg.sv"
// Concurrent assertions sample rst_n in disable iff, which is not a flop
lint_off -rule SYNCASYNCNET -file "*rtl/*"
