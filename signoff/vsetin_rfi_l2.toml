include = "signoff/vsetin_rfi_l2.limits.toml"
design  = "designs/vsetin_rfi_l2.json"

[files]
synth = "build/vsetin_rfi_l2/synth/synth.v"
def   = "build/vsetin_rfi_l2/layout/final.def"
gds   = "build/vsetin_rfi_l2/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "rfi_partition"
lef  = "build/rfi_partition_l2/views/rfi_partition_l2.lef"
gds  = "build/rfi_partition_l2/final.gds"
lib  = { slow = "build/rfi_partition_l2/views/rfi_partition_l2_slow.lib", typical = "build/rfi_partition_l2/views/rfi_partition_l2_typ.lib", fast = "build/rfi_partition_l2/views/rfi_partition_l2_fast.lib" }

[[mode]]
name = "func"
sdc  = ["constraints/vsetin_rfi.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vsetin_rfi.sdc"]

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0, "u_partition_*/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched by the layout flow, which runs each chain through the top's flops into its partition"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "asynchronous resets, released through rfi_reset_sync in each domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_bridge.req", "u_regs.ack", "u_regs.busy"]
reason = "request, acknowledge and busy levels of the four-phase APB handshake, each through rfi_sync in the other domain"

[[crossing]]
scheme = "reset"
from   = ["u_core_reset.stage_2"]
reason = "the core's reset state, which the bridge samples through its own rfi_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_bridge.req_addr", "u_apb_bridge.req_wdata", "u_apb_bridge.req_write"]
reason = "request fields held from the request until the acknowledge; the core reads them only once its request synchronizer shows the request"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.rdata", "u_regs.err"]
to     = ["u_apb_bridge.apb_prdata", "u_apb_bridge.apb_pslverr"]
reason = "read data and error held while the acknowledge is up; the bridge loads them only once its acknowledge synchronizer shows the acknowledge"

# Clocks and resets are driven like the data ports.
[[timing.port]]
name    = "clk"
driver  = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name    = "pclk"
driver  = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name    = "rst_n"
driver  = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name    = "presetn"
driver  = "sg13g2_buf_2"
load_ff = 20

# Coverage points that no input reaches
[[coverage.exclude]]
module = "rfi_apb_bridge"
text   = ["state_next = START"]
reason = "the state register is reset to START and loaded only with listed states, so no input reaches the default"

[[coverage.exclude]]
module = "rfi_solver_program"
text   = ["default: begin"]
reason = "the solver's step counter returns to zero after the last listed step, so no input reaches the default"

[[coverage.exclude]]
module = "rfi_fp_add"
text   = ["zero_16[1] & zero_16[0]"]
reason = "the counted word always ends in four set bits, so it is never all zero whatever the operands"
