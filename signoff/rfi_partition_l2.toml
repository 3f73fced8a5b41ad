include = "signoff/rfi_partition_l2.limits.toml"
design  = "designs/rfi_partition_l2.json"

[files]
synth = "build/rfi_partition_l2/synth/synth.v"
def   = "build/rfi_partition_l2/layout/final.def"
gds   = "build/rfi_partition_l2/final.gds"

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
reason    = "synthesis moves logic across the weight former's operand, conversion and adder stage registers; the equivalence checker proves the routed netlist equal to the RTL (make LANES=2 equivalence-rfi_partition_l2)"
