# Release 1.0.1: the supply ECO on the routed database of release 1.0, with
# the same limits and the release's checks, and the frozen parts of release
# 1.0 held to its routed layout.
include = "signoff/rfi_partition.limits.toml"
name    = "rfi_partition-eco"
design  = "designs/rfi_partition.json"

[files]
synth = "build/rfi_partition/synth/synth.v"
def   = "build/rfi_partition/eco/final.def"
gds   = "build/rfi_partition/eco/final.gds"

# Only supply shapes change, and the signal nets that a new supply shape
# meets are routed again; cells, netlist, pins and outline stay as released.
[frozen]
start  = "build/rfi_partition/layout/final.def"
keep   = ["netlist", "placement", "base_layers", "pin_order", "outline", "clock_tree"]
reason = "metal-only ECO of release 1.0: supply straps, pins and edge via stacks brought inside the outline"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc  = ["constraints/rfi_partition.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rfi_partition.sdc"]

# Every input is registered at the west edge and every output leaves a
# register. The top drives the inputs from registers in the west strip,
# clocked 0.2 to 0.5 ns after the partition's flops, through 120 um of wire
# and one buffer, and captures the outputs in its west and east strips.
[[timing.port]]
name      = "*"
input_ns  = [0.3, 2.5]
output_ns = [0.0, 2.5]
driver    = "sg13g2_buf_2"
load_ff   = 20

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched by the layout flow"

# Coverage points that no input reaches
[[coverage.exclude]]
module = "rfi_fp_add"
text   = ["zero_16[1] & zero_16[0]"]
reason = "the counted word always ends in four set bits, so it is never all zero whatever the operands"

[[retimed]]
registers = ["u_weight_former.*"]
reason    = "synthesis moves logic across the weight former's operand, conversion and adder stage registers; the equivalence checker proves the routed netlist equal to the RTL (make equivalence-rfi_partition)"
