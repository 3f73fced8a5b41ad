include = "signoff/vsetin_rfi.limits.toml"
design  = "design.json"

[files]
synth = "build/vsetin_rfi/synth/synth.v"
def   = "build/vsetin_rfi/layout/final.def"
gds   = "build/vsetin_rfi/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "rfi_partition"
lef  = "build/rfi_partition/views/rfi_partition.lef"
gds  = "build/rfi_partition/final.gds"
lib  = { slow = "build/rfi_partition/views/rfi_partition_slow.lib", typical = "build/rfi_partition/views/rfi_partition_typ.lib", fast = "build/rfi_partition/views/rfi_partition_fast.lib" }

[[mode]]
name = "func"
sdc  = ["constraints/vsetin_rfi.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vsetin_rfi.sdc"]

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched by the layout flow"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "asynchronous resets, released through rfi_reset_sync in each domain"

[[crossing]]
scheme = "other"
from   = ["rst_n", "presetn"]
modes  = ["shift"]
reason = "in shift mode scan_mode hands each reset pin straight to its domain"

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
