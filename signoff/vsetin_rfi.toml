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

# The chip grid feeds both ends of every TopMetal2 strap (flow/power_sources.py
# lists them from the grid's DEF).
[power]
sources.VDD = [["TopMetal2", 1.00, 30.00], ["TopMetal2", 3273.08, 30.00], ["TopMetal2", 1.00, 70.00], ["TopMetal2", 3273.08, 70.00], ["TopMetal2", 1.00, 110.00], ["TopMetal2", 3273.08, 110.00], ["TopMetal2", 1.00, 150.00], ["TopMetal2", 3273.08, 150.00], ["TopMetal2", 1.00, 190.00], ["TopMetal2", 3273.08, 190.00], ["TopMetal2", 1.00, 230.00], ["TopMetal2", 3273.08, 230.00], ["TopMetal2", 1.00, 270.00], ["TopMetal2", 3273.08, 270.00], ["TopMetal2", 1.00, 310.00], ["TopMetal2", 3273.08, 310.00], ["TopMetal2", 1.00, 350.00], ["TopMetal2", 3273.08, 350.00], ["TopMetal2", 1.00, 390.00], ["TopMetal2", 3273.08, 390.00], ["TopMetal2", 1.00, 430.00], ["TopMetal2", 3273.08, 430.00], ["TopMetal2", 1.00, 470.00], ["TopMetal2", 3273.08, 470.00], ["TopMetal2", 1.00, 510.00], ["TopMetal2", 3273.08, 510.00], ["TopMetal2", 1.00, 550.00], ["TopMetal2", 3273.08, 550.00], ["TopMetal2", 1.00, 590.00], ["TopMetal2", 3273.08, 590.00], ["TopMetal2", 1.00, 630.00], ["TopMetal2", 3273.08, 630.00], ["TopMetal2", 1.00, 670.00], ["TopMetal2", 3273.08, 670.00], ["TopMetal2", 1.00, 710.00], ["TopMetal2", 3273.08, 710.00], ["TopMetal2", 1.00, 750.00], ["TopMetal2", 3273.08, 750.00], ["TopMetal2", 1.00, 790.00], ["TopMetal2", 3273.08, 790.00], ["TopMetal2", 1.00, 830.00], ["TopMetal2", 3273.08, 830.00], ["TopMetal2", 1.00, 870.00], ["TopMetal2", 3273.08, 870.00], ["TopMetal2", 1.00, 910.00], ["TopMetal2", 3273.08, 910.00], ["TopMetal2", 1.00, 950.00], ["TopMetal2", 3273.08, 950.00], ["TopMetal2", 1.00, 990.00], ["TopMetal2", 3273.08, 990.00], ["TopMetal2", 1.00, 1030.00], ["TopMetal2", 3273.08, 1030.00], ["TopMetal2", 1.00, 1070.00], ["TopMetal2", 3273.08, 1070.00], ["TopMetal2", 1.00, 1110.00], ["TopMetal2", 3273.08, 1110.00], ["TopMetal2", 1.00, 1150.00], ["TopMetal2", 3273.08, 1150.00], ["TopMetal2", 1.00, 1190.00], ["TopMetal2", 3273.08, 1190.00], ["TopMetal2", 1.00, 1230.00], ["TopMetal2", 3273.08, 1230.00], ["TopMetal2", 1.00, 1270.00], ["TopMetal2", 3273.08, 1270.00], ["TopMetal2", 1.00, 1310.00], ["TopMetal2", 3273.08, 1310.00], ["TopMetal2", 1.00, 1350.00], ["TopMetal2", 3273.08, 1350.00], ["TopMetal2", 1.00, 1390.00], ["TopMetal2", 3273.08, 1390.00], ["TopMetal2", 1.00, 1430.00], ["TopMetal2", 3273.08, 1430.00], ["TopMetal2", 1.00, 1470.00], ["TopMetal2", 3273.08, 1470.00], ["TopMetal2", 1.00, 1510.00], ["TopMetal2", 3273.08, 1510.00], ["TopMetal2", 1.00, 1550.00], ["TopMetal2", 3273.08, 1550.00], ["TopMetal2", 1.00, 1590.00], ["TopMetal2", 3273.08, 1590.00], ["TopMetal2", 1.00, 1630.00], ["TopMetal2", 3273.08, 1630.00], ["TopMetal2", 1.00, 1670.00], ["TopMetal2", 3273.08, 1670.00], ["TopMetal2", 1.00, 1710.00], ["TopMetal2", 3273.08, 1710.00], ["TopMetal2", 1.00, 1750.00], ["TopMetal2", 3273.08, 1750.00], ["TopMetal2", 1.00, 1790.00], ["TopMetal2", 3273.08, 1790.00], ["TopMetal2", 1.00, 1830.00], ["TopMetal2", 3273.08, 1830.00], ["TopMetal2", 1.00, 1870.00], ["TopMetal2", 3273.08, 1870.00], ["TopMetal2", 1.00, 1910.00], ["TopMetal2", 3273.08, 1910.00], ["TopMetal2", 1.00, 1950.00], ["TopMetal2", 3273.08, 1950.00], ["TopMetal2", 1.00, 1990.00], ["TopMetal2", 3273.08, 1990.00], ["TopMetal2", 1.00, 2030.00], ["TopMetal2", 3273.08, 2030.00], ["TopMetal2", 1.00, 2070.00], ["TopMetal2", 3273.08, 2070.00], ["TopMetal2", 1.00, 2110.00], ["TopMetal2", 3273.08, 2110.00], ["TopMetal2", 1.00, 2150.00], ["TopMetal2", 3273.08, 2150.00], ["TopMetal2", 1.00, 2190.00], ["TopMetal2", 3273.08, 2190.00]]
sources.VSS = [["TopMetal2", 1.00, 10.00], ["TopMetal2", 3273.08, 10.00], ["TopMetal2", 1.00, 50.00], ["TopMetal2", 3273.08, 50.00], ["TopMetal2", 1.00, 90.00], ["TopMetal2", 3273.08, 90.00], ["TopMetal2", 1.00, 130.00], ["TopMetal2", 3273.08, 130.00], ["TopMetal2", 1.00, 170.00], ["TopMetal2", 3273.08, 170.00], ["TopMetal2", 1.00, 210.00], ["TopMetal2", 3273.08, 210.00], ["TopMetal2", 1.00, 250.00], ["TopMetal2", 3273.08, 250.00], ["TopMetal2", 1.00, 290.00], ["TopMetal2", 3273.08, 290.00], ["TopMetal2", 1.00, 330.00], ["TopMetal2", 3273.08, 330.00], ["TopMetal2", 1.00, 370.00], ["TopMetal2", 3273.08, 370.00], ["TopMetal2", 1.00, 410.00], ["TopMetal2", 3273.08, 410.00], ["TopMetal2", 1.00, 450.00], ["TopMetal2", 3273.08, 450.00], ["TopMetal2", 1.00, 490.00], ["TopMetal2", 3273.08, 490.00], ["TopMetal2", 1.00, 530.00], ["TopMetal2", 3273.08, 530.00], ["TopMetal2", 1.00, 570.00], ["TopMetal2", 3273.08, 570.00], ["TopMetal2", 1.00, 610.00], ["TopMetal2", 3273.08, 610.00], ["TopMetal2", 1.00, 650.00], ["TopMetal2", 3273.08, 650.00], ["TopMetal2", 1.00, 690.00], ["TopMetal2", 3273.08, 690.00], ["TopMetal2", 1.00, 730.00], ["TopMetal2", 3273.08, 730.00], ["TopMetal2", 1.00, 770.00], ["TopMetal2", 3273.08, 770.00], ["TopMetal2", 1.00, 810.00], ["TopMetal2", 3273.08, 810.00], ["TopMetal2", 1.00, 850.00], ["TopMetal2", 3273.08, 850.00], ["TopMetal2", 1.00, 890.00], ["TopMetal2", 3273.08, 890.00], ["TopMetal2", 1.00, 930.00], ["TopMetal2", 3273.08, 930.00], ["TopMetal2", 1.00, 970.00], ["TopMetal2", 3273.08, 970.00], ["TopMetal2", 1.00, 1010.00], ["TopMetal2", 3273.08, 1010.00], ["TopMetal2", 1.00, 1050.00], ["TopMetal2", 3273.08, 1050.00], ["TopMetal2", 1.00, 1090.00], ["TopMetal2", 3273.08, 1090.00], ["TopMetal2", 1.00, 1130.00], ["TopMetal2", 3273.08, 1130.00], ["TopMetal2", 1.00, 1170.00], ["TopMetal2", 3273.08, 1170.00], ["TopMetal2", 1.00, 1210.00], ["TopMetal2", 3273.08, 1210.00], ["TopMetal2", 1.00, 1250.00], ["TopMetal2", 3273.08, 1250.00], ["TopMetal2", 1.00, 1290.00], ["TopMetal2", 3273.08, 1290.00], ["TopMetal2", 1.00, 1330.00], ["TopMetal2", 3273.08, 1330.00], ["TopMetal2", 1.00, 1370.00], ["TopMetal2", 3273.08, 1370.00], ["TopMetal2", 1.00, 1410.00], ["TopMetal2", 3273.08, 1410.00], ["TopMetal2", 1.00, 1450.00], ["TopMetal2", 3273.08, 1450.00], ["TopMetal2", 1.00, 1490.00], ["TopMetal2", 3273.08, 1490.00], ["TopMetal2", 1.00, 1530.00], ["TopMetal2", 3273.08, 1530.00], ["TopMetal2", 1.00, 1570.00], ["TopMetal2", 3273.08, 1570.00], ["TopMetal2", 1.00, 1610.00], ["TopMetal2", 3273.08, 1610.00], ["TopMetal2", 1.00, 1650.00], ["TopMetal2", 3273.08, 1650.00], ["TopMetal2", 1.00, 1690.00], ["TopMetal2", 3273.08, 1690.00], ["TopMetal2", 1.00, 1730.00], ["TopMetal2", 3273.08, 1730.00], ["TopMetal2", 1.00, 1770.00], ["TopMetal2", 3273.08, 1770.00], ["TopMetal2", 1.00, 1810.00], ["TopMetal2", 3273.08, 1810.00], ["TopMetal2", 1.00, 1850.00], ["TopMetal2", 3273.08, 1850.00], ["TopMetal2", 1.00, 1890.00], ["TopMetal2", 3273.08, 1890.00], ["TopMetal2", 1.00, 1930.00], ["TopMetal2", 3273.08, 1930.00], ["TopMetal2", 1.00, 1970.00], ["TopMetal2", 3273.08, 1970.00], ["TopMetal2", 1.00, 2010.00], ["TopMetal2", 3273.08, 2010.00], ["TopMetal2", 1.00, 2050.00], ["TopMetal2", 3273.08, 2050.00], ["TopMetal2", 1.00, 2090.00], ["TopMetal2", 3273.08, 2090.00], ["TopMetal2", 1.00, 2130.00], ["TopMetal2", 3273.08, 2130.00], ["TopMetal2", 1.00, 2170.00], ["TopMetal2", 3273.08, 2170.00]]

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
