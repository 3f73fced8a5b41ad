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
sources.VDD = [["TopMetal2", 1.00, 30.00], ["TopMetal2", 3233.24, 30.00], ["TopMetal2", 1.00, 70.00], ["TopMetal2", 3233.24, 70.00], ["TopMetal2", 1.00, 110.00], ["TopMetal2", 3233.24, 110.00], ["TopMetal2", 1.00, 150.00], ["TopMetal2", 3233.24, 150.00], ["TopMetal2", 1.00, 190.00], ["TopMetal2", 3233.24, 190.00], ["TopMetal2", 1.00, 230.00], ["TopMetal2", 3233.24, 230.00], ["TopMetal2", 1.00, 270.00], ["TopMetal2", 3233.24, 270.00], ["TopMetal2", 1.00, 310.00], ["TopMetal2", 3233.24, 310.00], ["TopMetal2", 1.00, 350.00], ["TopMetal2", 3233.24, 350.00], ["TopMetal2", 1.00, 390.00], ["TopMetal2", 3233.24, 390.00], ["TopMetal2", 1.00, 430.00], ["TopMetal2", 3233.24, 430.00], ["TopMetal2", 1.00, 470.00], ["TopMetal2", 3233.24, 470.00], ["TopMetal2", 1.00, 510.00], ["TopMetal2", 3233.24, 510.00], ["TopMetal2", 1.00, 550.00], ["TopMetal2", 3233.24, 550.00], ["TopMetal2", 1.00, 590.00], ["TopMetal2", 3233.24, 590.00], ["TopMetal2", 1.00, 630.00], ["TopMetal2", 3233.24, 630.00], ["TopMetal2", 1.00, 670.00], ["TopMetal2", 3233.24, 670.00], ["TopMetal2", 1.00, 710.00], ["TopMetal2", 3233.24, 710.00], ["TopMetal2", 1.00, 750.00], ["TopMetal2", 3233.24, 750.00], ["TopMetal2", 1.00, 790.00], ["TopMetal2", 3233.24, 790.00], ["TopMetal2", 1.00, 830.00], ["TopMetal2", 3233.24, 830.00], ["TopMetal2", 1.00, 870.00], ["TopMetal2", 3233.24, 870.00], ["TopMetal2", 1.00, 910.00], ["TopMetal2", 3233.24, 910.00], ["TopMetal2", 1.00, 950.00], ["TopMetal2", 3233.24, 950.00], ["TopMetal2", 1.00, 990.00], ["TopMetal2", 3233.24, 990.00], ["TopMetal2", 1.00, 1030.00], ["TopMetal2", 3233.24, 1030.00], ["TopMetal2", 1.00, 1070.00], ["TopMetal2", 3233.24, 1070.00], ["TopMetal2", 1.00, 1110.00], ["TopMetal2", 3233.24, 1110.00], ["TopMetal2", 1.00, 1150.00], ["TopMetal2", 3233.24, 1150.00], ["TopMetal2", 1.00, 1190.00], ["TopMetal2", 3233.24, 1190.00], ["TopMetal2", 1.00, 1230.00], ["TopMetal2", 3233.24, 1230.00], ["TopMetal2", 1.00, 1270.00], ["TopMetal2", 3233.24, 1270.00], ["TopMetal2", 1.00, 1310.00], ["TopMetal2", 3233.24, 1310.00], ["TopMetal2", 1.00, 1350.00], ["TopMetal2", 3233.24, 1350.00], ["TopMetal2", 1.00, 1390.00], ["TopMetal2", 3233.24, 1390.00], ["TopMetal2", 1.00, 1430.00], ["TopMetal2", 3233.24, 1430.00], ["TopMetal2", 1.00, 1470.00], ["TopMetal2", 3233.24, 1470.00], ["TopMetal2", 1.00, 1510.00], ["TopMetal2", 3233.24, 1510.00], ["TopMetal2", 1.00, 1550.00], ["TopMetal2", 3233.24, 1550.00], ["TopMetal2", 1.00, 1590.00], ["TopMetal2", 3233.24, 1590.00], ["TopMetal2", 1.00, 1630.00], ["TopMetal2", 3233.24, 1630.00], ["TopMetal2", 1.00, 1670.00], ["TopMetal2", 3233.24, 1670.00], ["TopMetal2", 1.00, 1710.00], ["TopMetal2", 3233.24, 1710.00], ["TopMetal2", 1.00, 1750.00], ["TopMetal2", 3233.24, 1750.00], ["TopMetal2", 1.00, 1790.00], ["TopMetal2", 3233.24, 1790.00], ["TopMetal2", 1.00, 1830.00], ["TopMetal2", 3233.24, 1830.00], ["TopMetal2", 1.00, 1870.00], ["TopMetal2", 3233.24, 1870.00], ["TopMetal2", 1.00, 1910.00], ["TopMetal2", 3233.24, 1910.00], ["TopMetal2", 1.00, 1950.00], ["TopMetal2", 3233.24, 1950.00], ["TopMetal2", 1.00, 1990.00], ["TopMetal2", 3233.24, 1990.00], ["TopMetal2", 1.00, 2030.00], ["TopMetal2", 3233.24, 2030.00], ["TopMetal2", 1.00, 2070.00], ["TopMetal2", 3233.24, 2070.00], ["TopMetal2", 1.00, 2110.00], ["TopMetal2", 3233.24, 2110.00], ["TopMetal2", 1.00, 2150.00], ["TopMetal2", 3233.24, 2150.00]]
sources.VSS = [["TopMetal2", 1.00, 10.00], ["TopMetal2", 3233.24, 10.00], ["TopMetal2", 1.00, 50.00], ["TopMetal2", 3233.24, 50.00], ["TopMetal2", 1.00, 90.00], ["TopMetal2", 3233.24, 90.00], ["TopMetal2", 1.00, 130.00], ["TopMetal2", 3233.24, 130.00], ["TopMetal2", 1.00, 170.00], ["TopMetal2", 3233.24, 170.00], ["TopMetal2", 1.00, 210.00], ["TopMetal2", 3233.24, 210.00], ["TopMetal2", 1.00, 250.00], ["TopMetal2", 3233.24, 250.00], ["TopMetal2", 1.00, 290.00], ["TopMetal2", 3233.24, 290.00], ["TopMetal2", 1.00, 330.00], ["TopMetal2", 3233.24, 330.00], ["TopMetal2", 1.00, 370.00], ["TopMetal2", 3233.24, 370.00], ["TopMetal2", 1.00, 410.00], ["TopMetal2", 3233.24, 410.00], ["TopMetal2", 1.00, 450.00], ["TopMetal2", 3233.24, 450.00], ["TopMetal2", 1.00, 490.00], ["TopMetal2", 3233.24, 490.00], ["TopMetal2", 1.00, 530.00], ["TopMetal2", 3233.24, 530.00], ["TopMetal2", 1.00, 570.00], ["TopMetal2", 3233.24, 570.00], ["TopMetal2", 1.00, 610.00], ["TopMetal2", 3233.24, 610.00], ["TopMetal2", 1.00, 650.00], ["TopMetal2", 3233.24, 650.00], ["TopMetal2", 1.00, 690.00], ["TopMetal2", 3233.24, 690.00], ["TopMetal2", 1.00, 730.00], ["TopMetal2", 3233.24, 730.00], ["TopMetal2", 1.00, 770.00], ["TopMetal2", 3233.24, 770.00], ["TopMetal2", 1.00, 810.00], ["TopMetal2", 3233.24, 810.00], ["TopMetal2", 1.00, 850.00], ["TopMetal2", 3233.24, 850.00], ["TopMetal2", 1.00, 890.00], ["TopMetal2", 3233.24, 890.00], ["TopMetal2", 1.00, 930.00], ["TopMetal2", 3233.24, 930.00], ["TopMetal2", 1.00, 970.00], ["TopMetal2", 3233.24, 970.00], ["TopMetal2", 1.00, 1010.00], ["TopMetal2", 3233.24, 1010.00], ["TopMetal2", 1.00, 1050.00], ["TopMetal2", 3233.24, 1050.00], ["TopMetal2", 1.00, 1090.00], ["TopMetal2", 3233.24, 1090.00], ["TopMetal2", 1.00, 1130.00], ["TopMetal2", 3233.24, 1130.00], ["TopMetal2", 1.00, 1170.00], ["TopMetal2", 3233.24, 1170.00], ["TopMetal2", 1.00, 1210.00], ["TopMetal2", 3233.24, 1210.00], ["TopMetal2", 1.00, 1250.00], ["TopMetal2", 3233.24, 1250.00], ["TopMetal2", 1.00, 1290.00], ["TopMetal2", 3233.24, 1290.00], ["TopMetal2", 1.00, 1330.00], ["TopMetal2", 3233.24, 1330.00], ["TopMetal2", 1.00, 1370.00], ["TopMetal2", 3233.24, 1370.00], ["TopMetal2", 1.00, 1410.00], ["TopMetal2", 3233.24, 1410.00], ["TopMetal2", 1.00, 1450.00], ["TopMetal2", 3233.24, 1450.00], ["TopMetal2", 1.00, 1490.00], ["TopMetal2", 3233.24, 1490.00], ["TopMetal2", 1.00, 1530.00], ["TopMetal2", 3233.24, 1530.00], ["TopMetal2", 1.00, 1570.00], ["TopMetal2", 3233.24, 1570.00], ["TopMetal2", 1.00, 1610.00], ["TopMetal2", 3233.24, 1610.00], ["TopMetal2", 1.00, 1650.00], ["TopMetal2", 3233.24, 1650.00], ["TopMetal2", 1.00, 1690.00], ["TopMetal2", 3233.24, 1690.00], ["TopMetal2", 1.00, 1730.00], ["TopMetal2", 3233.24, 1730.00], ["TopMetal2", 1.00, 1770.00], ["TopMetal2", 3233.24, 1770.00], ["TopMetal2", 1.00, 1810.00], ["TopMetal2", 3233.24, 1810.00], ["TopMetal2", 1.00, 1850.00], ["TopMetal2", 3233.24, 1850.00], ["TopMetal2", 1.00, 1890.00], ["TopMetal2", 3233.24, 1890.00], ["TopMetal2", 1.00, 1930.00], ["TopMetal2", 3233.24, 1930.00], ["TopMetal2", 1.00, 1970.00], ["TopMetal2", 3233.24, 1970.00], ["TopMetal2", 1.00, 2010.00], ["TopMetal2", 3233.24, 2010.00], ["TopMetal2", 1.00, 2050.00], ["TopMetal2", 3233.24, 2050.00], ["TopMetal2", 1.00, 2090.00], ["TopMetal2", 3233.24, 2090.00], ["TopMetal2", 1.00, 2130.00], ["TopMetal2", 3233.24, 2130.00], ["TopMetal2", 164.70, 2158.00], ["TopMetal2", 3188.90, 2158.00]]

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
