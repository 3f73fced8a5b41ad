.. ============================================================================
.. integration.rst : notes for chip integration
.. ============================================================================

===============================
vsetin-rfi integration notes
===============================

1 Hand-off views
================

The block is delivered as a hardened top level, ``vsetin_rfi``, that contains
four copies of the hardened partition ``rfi_partition``. ``make handoff``
collects the views of each level from the layout and view targets into
``build/handoff/LEVEL/``, with a manifest that gives the sha256 of each file,
the commit and whether the work tree was clean. The views of each level and
the check that reads each one are listed below.

============ ===================== ==============================================
view         file                  checked by
============ ===================== ==============================================
GDS          LEVEL.gds             sign-off of the level (deck DRC and LVS)
LEF abstract LEVEL.lef             partition: sign-off of the top; top: none
Liberty      LEVEL_CORNER.lib      partition: sign-off timing of the top;
                                   top: none
netlist      LEVEL.v               own checks (scan shift, reset, flat timing)
                                   and the SDC read-back
SPEF         LEVEL_CORNER.spef     SDC read-back
SDC          LEVEL_MODE_CORNER.sdc SDC read-back
============ ===================== ==============================================

CORNER is slow, typ or fast and MODE is func or shift. Each Liberty view is
written in a session of its own for its corner, from an SDC without driving
cells, so the fast view carries fast clock-to-output delays. Each corner's
SPEF is sign-off's own extraction of the level at that corner, on which
the signed-off slack was read, so ``make handoff`` needs the level's
sign-off run in the build folder.
The top's GDS contains the partition's GDS by reference.

The top is laid out and signed off with the partition as a macro: its
abstract for placement and routing, its Liberty view of each corner for
timing and its GDS for DRC and LVS. The flat timing check (``make
flat-timing``) times the top with the partition's netlist and SPEF instead.

From release 1.2 the partition places an antenna diode (sg13g2_antennanp)
beside each of its 229 inputs. In the partition of run 35 the diode stays on
the pin's net on 228 of them, and the abstract gives its diffusion area on
the pin (ANTENNADIFFAREA 2.0154 um2). On scan_mode a buffer stands between
the pin and its diode, so that pin carries no diffusion area. The abstracts
of both levels now give each input's gate area (ANTENNAGATEAREA) on the
layer of its pin, Metal3 on the partition and Metal2 or Metal3 on the top
(flow/abstract_antenna.py), so that a router counts the gate from the pin
up as sign-off does. The abstracts of release 1.1 gave it on the layer
where the level's own wiring joins the gate, Metal2 to TopMetal1, and no
diffusion area on any input.

Each SDC stands alone, so it reads no other file and no environment
variable. It holds the clocks, the case analysis of its mode, derates,
drivers, loads and the exceptions with their reasons. Each port delay is
the budget of section 3 plus the clock arrival of the final layout at that
corner, taken at the register nearest the mean arrival, early for ``-min``
and late for ``-max``. flow/handoff_sdc.tcl writes the files from the
constraints that the sign-off reads.

``make handoff-check`` reads each SDC back on the level's netlist and the
hand-off SPEF of its corner, the top with the partition's Liberty views, and
holds the worst slack of each kind of path (registers, outputs, recovery and
removal) to the last whole sign-off run within 5 ps. With the layout flow's
own extraction as the hand-off SPEF it failed in run 29 by up to 87 ps (the
top's recovery at the slow corner), so the hand-off now carries sign-off's
extraction, and the SDC's clock arrival is read on it too. Since release
1.1 the read-back also times the reset ports' recovery, which the
constraints bound with set_max_delay. For release 1.3.1 all 90 figures of
both levels, modes and corners agreed within 0.4 ps (run 35, ``make
signoff`` at commit 8d1054d). In runs 32 and 33 (releases 1.1 and 1.2) they
agreed within 0.5 ps.

2 Clocks and resets
===================

``clk`` enters on the west edge in the middle of the partition stack and
``pclk`` on the south edge. The two clocks are asynchronous, and the only
crossings inside the block are the APB handshake and the reset-state flags.
The filterbank and the beamformer must be balanced to a core clock insertion
of 5.1 ns at the slow corner (vsetin-rfi block specification, section 7.3).
The data registers of the ports stand behind their own clock gates. Their
clock arrival in run 35, midway between early and late, is listed below.

============================ ============== ==============
registers                    slow (ns)      fast (ns)
============================ ============== ==============
fb_data registers (320)      4.408 to 4.483 1.866 to 1.901
fb_valid register            4.725          1.994
bf_data registers (384)      4.697 to 4.855 2.097 to 2.181
bf_valid register            4.853          2.166
latest clk sink of the block 4.987          2.181
============================ ============== ==============

At the slow corner the filterbank's port registers are clocked 0.13 to
0.16 ns earlier than in run 33 (release 1.2), and the beamformer's up to
0.11 ns earlier. The trees of the filterbank's gates come earlier than the
flat check's window of 4.8 to 5.0 ns, and those of the beamformer's fall
within it, except that of bf_data[95:0] at 4.70 ns.
Because of those gates, a simulation of the RTL must drive fb_* from a
flop on clk or away from its rising edge: values assigned in the same
time step as the rising edge race the gated clock of the port register.

The project's flat check times fb_* and bf_* against a neighbour clock at
5.1 ns (slow) and 2.13 ns (fast), with the port budgets below and minimum
delays of 0 ns. Its func-mode results in run 35 are listed below.

========= ============= =============
check     slow (ns)     fast (ns)
========= ============= =============
fb setup  +1.764        +3.179
fb hold   +1.276        +0.453
bf setup  +2.467        +3.511
bf hold   +0.827        +0.446
========= ============= =============

Every slack is positive, the smallest being bf hold at +0.446 ns at the
fast corner, on the path from u_output_stage.g_port[0].data_q[34] to
bf_data[34]. The clock arrival at the port registers moves by up to 0.2 ns
from one layout to the next, and by more when the clock gating changes, so
a chip that takes a later release must read these figures again. The port
budgets below are met at sign-off with the block's own clock arrival.

2.1 Reset synchronization
-------------------------

``rst_n`` and ``presetn`` are active low. Each asserts asynchronously and is
released through a two-flop synchronizer (``rfi_reset_sync``) clocked by its
own domain's clock. The core reset is retimed once more inside each
partition, so that all four partitions leave reset in the same cycle. The
release of each internal reset, counted in rising edges of its clock after
the pin rises, is listed below.

======= ===== ============================================ =======
reset   clock path to the registers                        release
======= ===== ============================================ =======
rst_n   clk   u_core_reset (stage_1, stage_2) to the top   edge 2
              core registers
rst_n   clk   then reset_retimed_n in each partition       edge 3
presetn pclk  u_apb_reset (stage_1, stage_2) to the APB    edge 2
              bridge
======= ===== ============================================ =======

A pin that rises within the setup window of an edge can add one edge to
these figures. A falling pin clears the synchronizer and, through it, the
registers of its domain without waiting for a clock, because the
synchronizer flops and the partition retiming register take the pin as
their asynchronous reset. ``rst_n`` clears the core registers, and
``presetn`` clears only the APB state machine, the request and the bridge's
copy of the read data (vsetin-rfi interface specification, section 4). The
bridge learns that the core has left reset through
``u_apb_bridge.u_core_reset_sync``, a two-flop synchronizer on pclk.

2.2 Reset length and order
--------------------------

Each reset must be held low for at least 160 ns (vsetin-rfi interface
specification, section 4.3). No order is required between the two. Either
can be applied alone, and both can be applied together or released in
either order. An APB access whose setup phase falls within a few pclk cycles
of a release can end with PSLVERR, and the interface specification lists
the outcome for each case. After power-up both resets must be asserted
before the block is used, because the registers take their start values
only from a reset.

2.3 Resets in scan mode
-----------------------

``scan_mode`` selects the reset source of each domain, as listed below.

============= ============================================ =====================
scan_mode     core registers                               APB registers
============= ============================================ =====================
0             rst_n through u_core_reset and the           presetn through
              partitions' retiming register                u_apb_reset
1             rst_n directly                               presetn directly
============= ============================================ =====================

With scan_mode high the tester drives the asynchronous resets of both
domains from the pins, and it must hold ``rst_n`` and ``presetn`` high
while it shifts. scan_mode must be low in functional operation, because a
reset released with scan_mode high reaches the registers asynchronously to
their clock.

3 Port timing
=============

The port budgets below are the specification's and are counted from the
mean clock arrival at the block's port registers.

============== ======== =============== ===============
ports          clock    input delay     output delay
============== ======== =============== ===============
fb_*           clk      3.5 ns          none
bf_*           clk      none            3.1 ns
apb_*          pclk     9.0 ns          8.0 ns
scan_*         clk      9.0 ns          8.0 ns
============== ======== =============== ===============

Inputs are taken as driven by sg13g2_buf_2 and outputs load 20 fF.

Each port delay of a hand-off SDC is the budget plus the clock arrival at
the register nearest the mean arrival of the clock's registers, late for
``-max`` and early for ``-min`` (section 1). The arrivals of run 35 are
listed below.

===== ====== ========= ========= ========== =========
clock corner registers mean (ns) early (ns) late (ns)
===== ====== ========= ========= ========== =========
clk   slow   4624      4.6396    4.4076     4.8716
clk   typ    4624      2.9569    2.8090     3.1047
clk   fast   4624      2.0313    1.9297     2.1329
pclk  slow   94        0.7086    0.6788     0.7503
pclk  typ    94        0.4529    0.4336     0.4793
pclk  fast   94        0.3029    0.2886     0.3190
===== ====== ========= ========= ========== =========

For example, the func-mode SDC of the slow corner gives fb_* an input delay
of 3.5 + 4.8716 = 8.3716 ns for ``-max`` and 4.4076 ns for ``-min``.

4 Pins
======

The top's die is 3234.24 x 2162.16 um (6.993 mm2), with its origin at the
south-west corner. The four partitions are placed in orientation R0 at
x = 199.68 um, with u_partition_0 to u_partition_3 at y = 298.62, 763.56,
1228.50 and 1693.44 um. The signal pins stand on the west, east and south
edges and none on the north edge. Pins on the west and east edges are Metal3
shapes 0.72 um deep and 0.20 um wide, and pins on the south edge are Metal2
shapes 0.20 um wide and 0.72 um deep. The supply pins, VDD and VSS, are
TopMetal2 straps that end on the west and east edges (section 5).

The port groups of the top are listed below, read from the final DEF of
run 35 (release 1.3.1) and checked against its LEF abstract. Spans are pin
centres, in y on the west and east edges and in x on the south edge.

.. table generated: top-pins
   by scripts/integration_tables.py from build/vsetin_rfi/layout/final.def, build/vsetin_rfi/views/vsetin_rfi.lef

================ ==== ===== ====== ========= ======= ========== ==============
ports            pins edge  layer  from (um) to (um) pitch (um) order
================ ==== ===== ====== ========= ======= ========== ==============
fb_data[63:0]    64   west  Metal3 569.94    622.86  0.84       bit 0 to north
fb_data[127:64]  64   west  Metal3 900.90    953.82  0.84       bit 0 to north
clk              1    west  Metal3 1194.90   1194.90 none       single
rst_n            1    west  Metal3 1195.74   1195.74 none       single
fb_valid         1    west  Metal3 1196.58   1196.58 none       single
fb_data[319:256] 64   west  Metal3 1197.42   1250.34 0.84       bit 0 to north
fb_data[191:128] 64   west  Metal3 1354.50   1407.42 0.84       bit 0 to north
fb_data[255:192] 64   west  Metal3 1818.18   1871.10 0.84       bit 0 to north
bf_data[95:0]    96   east  Metal3 425.46    505.26  0.84       bit 0 to north
bf_data[191:96]  96   east  Metal3 881.58    961.38  0.84       bit 0 to north
bf_valid         1    east  Metal3 1213.38   1213.38 none       single
bf_data[287:192] 96   east  Metal3 1349.46   1429.26 0.84       bit 0 to north
bf_data[383:288] 96   east  Metal3 1807.26   1887.06 0.84       bit 0 to north
apb_* (81)       81   south Metal2 150.24    247.20  0.96       mixed
pclk             1    south Metal2 248.16    248.16  none       single
presetn          1    south Metal2 249.12    249.12  none       single
scan_in[7:0]     8    south Metal2 1668.00   1684.32 0.96       bit 0 to east
scan_mode        1    south Metal2 1685.28   1685.28 none       single
scan_out[8:0]    9    south Metal2 1700.64   1716.00 0.96       mixed
scan_en          1    south Metal2 1875.36   1875.36 none       single
scan_in[8]       1    south Metal2 3077.28   3077.28 none       single
================ ==== ===== ====== ========= ======= ========== ==============

The elements of partition p (``fb_data[64p+63:64p]`` and
``bf_data[96p+95:96p]``) stand beside that partition. The reference samples
(``fb_data[319:256]``) stand in the middle of the stack with ``clk``,
``rst_n`` and ``fb_valid``, and ``bf_valid`` stands opposite them. The south
pins keep their regions but not an order, because they are placed clear of
the TopMetal1 straps. The APB pins are therefore not in bit order, and the
LEF abstract gives the place of each one. ``scan_in[8]`` stands apart from
the other scan pins, near the east end of the scan region.

The top's signal pins are placed from a pin file, flow/pins_vsetin_rfi.tcl
(flow/pins_vsetin_rfi_l2.tcl at two lanes), which scripts/pin_file.py wrote
from the routed DEF of release 1.3's top at commit c6235b0. Release 1.3
kept release 1.2's pins, so every pin of both tops stands where it stood in
releases 1.2 and 1.3, and the table above is unchanged. The partition's
pins are placed by the pin placer and may move along their edges with a
new layout, which the chip does not see. The moves from release 1.0.1 to
1.1 are listed in the vsetin-rfi integration notes of release 1.1, section
4. The groups that the layout of release 1.2 moved against release 1.1 are
listed below.

==================== ========================= =========================
ports                release 1.1 (um)          release 1.2 (um)
==================== ========================= =========================
fb_data[63:0]        427.14 to 480.06          569.94 to 622.86
fb_data[127:64]      879.06 to 931.98          900.90 to 953.82
clk, rst_n, fb_valid 1211.70, 1212.54, 1213.38 1194.90, 1195.74, 1196.58
fb_data[319:256]     1214.22 to 1267.14        1197.42 to 1250.34
fb_data[191:128]     1352.82 to 1405.74        1354.50 to 1407.42
fb_data[255:192]     1819.86 to 1872.78        1818.18 to 1871.10
bf_data[95:0]        432.18 to 511.98          425.46 to 505.26
bf_data[191:96]      888.30 to 968.10          881.58 to 961.38
bf_data[287:192]     1351.98 to 1431.78        1349.46 to 1429.26
bf_data[383:288]     1814.82 to 1894.62        1807.26 to 1887.06
apb_* (81)           150.24 to 256.80          150.24 to 247.20
pclk, presetn        228.00, 228.96            248.16, 249.12
scan_out[8:0]        1744.80 to 1770.72        1700.64 to 1716.00
==================== ========================= =========================

The chip connects to no partition pin. As the top of run 35 uses it, the
partition's abstract is 2969.76 x 453.60 um, with its inputs on the west
edge and its outputs on the east edge. Its pin groups are listed below, in
y from the partition's south edge.

.. table generated: partition-pins
   by scripts/integration_tables.py from build/rfi_partition/views/rfi_partition.lef

=========== ==== ==== ====== ========= ======= ==========
ports       pins edge layer  from (um) to (um) pitch (um)
=========== ==== ==== ====== ========= ======= ==========
cfg_bypass  1    west Metal3 11.34     11.34   none
rbk_* (36)  36   west Metal3 12.18     41.58   0.84
scan_* (6)  6    west Metal3 42.42     46.62   0.84
sts_* (2)   2    west Metal3 47.46     48.30   0.84
wgt_done    1    west Metal3 49.14     49.14   none
inv_* (72)  72   west Metal3 54.18     113.82  0.84
clk         1    west Metal3 114.66    114.66  none
rst_n       1    west Metal3 115.50    115.50  none
smp_* (139) 139  west Metal3 122.22    238.14  0.84
out_* (97)  97   east Metal3 109.62    190.26  0.84
=========== ==== ==== ====== ========= ======= ==========

The pin tables of this section, the strap tables of section 5 and the SRAM
instance table of section 7 are generated by ``scripts/integration_tables.py``
from the final DEF, LEF abstracts and netlists named in the comment above
each table. The script fails if a pin of the DEF differs from the abstract,
a pin is off the die edge, a supply net has no strap, the netlists do not
hold 13 SRAMs or a test pin of an SRAM is not tied.

5 Power
=======

The top's supply pins, VDD and VSS, are horizontal TopMetal2 straps that
carry power only. The power grid settings of the top give them a width of
4 um, a pitch of 40 um for each net and an offset of 10 um. The straps in
the final DEF and the LEF abstract of run 35 are listed below, with their
centres in y.

.. table generated: top-straps
   by scripts/integration_tables.py from build/vsetin_rfi/layout/final.def, build/vsetin_rfi/views/vsetin_rfi.lef

=== ========= ============ ========== ====== ========== ========= ========== =================
net layer     direction    width (um) straps first (um) last (um) pitch (um) runs from-to (um)
=== ========= ============ ========== ====== ========== ========= ========== =================
VDD TopMetal2 west to east 4.00       54     30.00      2150.00   40.00      0.00 to 3234.24
VSS TopMetal2 west to east 4.00       54     10.00      2130.00   40.00      0.00 to 3234.24
=== ========= ============ ========== ====== ========== ========= ========== =================

The chip grid must feed both ends of each strap, on TopMetal2 at the west
edge (x = 0) and at the east edge (x = 3234.24 um). The abstract obstructs
every layer up to TopMetal2 over the whole die, so the straps can be
reached only at their ends. A strap fed at one end only sees about four
times the drop at its far end that sign-off assumed at its middle.

The supply pins hold nothing else. No shape of either level, on any
layer, reaches past its die: both cores stand one row inside the south and
north edges and one site inside the west and east edges, so the outermost
rails and the row-end cells' wells and implants stay inside.
``make outline`` reads an empty table from both GDS files of run 35. The
chip may abut the block on every layer.

The partition's supply pins are vertical TopMetal1 straps, which the top's
TopMetal2 straps cross and join. They are listed below in the partition's
coordinates and end at its outline.

.. table generated: partition-straps
   by scripts/integration_tables.py from build/rfi_partition/views/rfi_partition.lef

=== ========= ============== ========== ====== ========== ========= ========== =================
net layer     direction      width (um) straps first (um) last (um) pitch (um) runs from-to (um)
=== ========= ============== ========== ====== ========== ========= ========== =================
VDD TopMetal1 south to north 2.20       39     51.40      2924.20   75.60      0.00 to 453.60
VSS TopMetal1 south to north 2.20       40     13.60      2962.00   75.60      0.00 to 453.60
=== ========= ============== ========== ====== ========== ========= ========== =================

The static IR drop limit is 3% of a rail, shared as 1.5% for the top and
1.5% for the partition, because the drops add (vsetin-rfi block
specification, section 7.2). Sign-off holds each level to 1.5%. It measures
the top from ideal supplies at the strap ends and the partition from ideal
supplies at its TopMetal1 pins, so the 3% covers the block from the strap
ends to its cells. The drop in the chip grid up to the strap ends is not
part of it and must be budgeted at chip level. Run 35 read 0.396% for the
top and 0.083% for the partition (run 33: 0.448% and 0.134%).

6 Test
======

6.1 Modes and rules
-------------------

Scan uses ``scan_en``, ``scan_mode``, ``scan_in[8:0]`` and
``scan_out[8:0]``. The constraints time two modes, func (scan_mode = 0,
scan_en = 0) and shift (scan_mode = 1, scan_en = 1), with both clocks at
25 MHz in shift (vsetin-rfi block specification, section 6). Capture runs
with scan_mode high and scan_en low and is not a mode of its own. The rules
below apply to the chip's test controller.

* scan_mode must be held high for the whole of a scan test, through shift
  and capture, because it bypasses the reset synchronizers (section 2.3).
  scan_out is low whenever scan_mode is low, through an AND gate beside
  each scan_out pin. The partition's scan_out pins are gated in the same
  way.
* scan_en drives the scan enable of every scan flop and the test enable of
  the clock gates (other than the SRAM capture gates) directly, without
  scan_mode. It must be held low in functional operation.
* rst_n and presetn must be held high while the chains shift.

6.2 Chains
----------

Chains 0 to 7 hold the core domain, two through each partition, and chain 8
holds the pclk domain. Each chain holds the flops of one clock, because the
stitch groups flops by the clock port behind their clock pin. A core chain
runs from its scan_in pin through the top flops nearest that pin, through
one partition chain, through a second group of top flops and an AND gate to
its scan_out pin. The chains of the final netlists of run 35 are listed
below, with the lengths that ``scripts/scan_shift.py`` reported.

===== ===== ============ ============= ============================= ========= ========= ======
chain clock scan-in      scan-out      partition chain               top flops partition length
                                                                               flops
===== ===== ============ ============= ============================= ========= ========= ======
0     clk   scan_in[0]   scan_out[0]   u_partition_0, scan_in[0]     570       2794      3364
1     clk   scan_in[1]   scan_out[1]   u_partition_0, scan_in[1]     570       2795      3365
2     clk   scan_in[2]   scan_out[2]   u_partition_1, scan_in[0]     570       2794      3364
3     clk   scan_in[3]   scan_out[3]   u_partition_1, scan_in[1]     570       2795      3365
4     clk   scan_in[4]   scan_out[4]   u_partition_2, scan_in[0]     570       2794      3364
5     clk   scan_in[5]   scan_out[5]   u_partition_2, scan_in[1]     570       2795      3365
6     clk   scan_in[6]   scan_out[6]   u_partition_3, scan_in[0]     570       2794      3364
7     clk   scan_in[7]   scan_out[7]   u_partition_3, scan_in[1]     566       2795      3361
8     pclk  scan_in[8]   scan_out[8]   none                          86        0         86
===== ===== ============ ============= ============================= ========= ========= ======

``scripts/scan_shift.py`` was run as ``make scan-shift`` runs it, on the
final netlists of run 35. It follows each chain from its scan_in port into
the scan data input (SCD) of a scan flop and on from that flop's Q, through
buffers, hold delay cells and the scan_out AND gate, and fails on an inversion, a fork, a loop or a wrong
scan_out port. Where a chain enters a partition's scan_in pin, it adds the
length of that partition chain, traced the same way in the partition's
netlist, and resumes at the matching scan_out pin. All 4,642 scan flops of
the top and all 5,589 of the partition are on a chain. The script then
shifted a 96-bit pattern through every chain of both levels in a four-state
simulation of the netlists, with no wrong bit.

6.3 Flops outside the chains
----------------------------

The flops that stay plain, counted in the final netlists of run 35, are
listed below.

========== ======================================== ===== ==========================================
level      flops                                    count reason
========== ======================================== ===== ==========================================
top        stage_1 and stage_2 of u_core_reset,     12    Synchronizer stages. The first stage
           u_apb_reset, u_apb_bridge.u_ack_sync,          samples a signal of the other clock or a
           u_apb_bridge.u_busy_sync,                      reset pin, so its capture is not
           u_apb_bridge.u_core_reset_sync and             predictable.
           u_regs.u_req_sync
top        u_refcov.u_refcov_ram.rdata[63:0]        64    SRAM read registers. Their clock gate
                                                          opens only after a read and its test
                                                          enable is tied low, so they receive no
                                                          shift clock.
partition  u_xcov_ram_0.rdata[63:0],                176   SRAM read registers, as above. Bits
           u_xcov_ram_1.rdata[63:0],                      63:48 of the weight SRAM's output are
           u_weight_ram.rdata[47:0]                       unused and were removed in synthesis.
========== ======================================== ===== ==========================================

The SRAM arrays and their read registers are therefore not covered by the
chains, and the macros' BIST ports are tied off (section 7), so the chip
has no test access to the memories.

7 Memories
==========

Each of the 13 memories is a RM_IHPSG13_1P_512x64_c2_bm_bist macro inside
``rfi_sram_512x64``. The macro has a single port, so its test pins are the
A_BIST port and A_DLY, and it has no B_DLY. The pins outside the functional
port and their ties in ``rtl/ihp/rfi_sram_512x64.sv`` are listed below, with
the functions that the kit's datasheet of the macro gives (Macro Interface
Signal List).

================================== ========================================== =========
pins                               function                                   tied to
================================== ========================================== =========
A_BIST_EN                          selects the BIST port in place of the A    0
                                   port
A_BIST_CLK                         BIST clock                                 0
A_BIST_MEN, A_BIST_WEN, A_BIST_REN BIST memory, write and read enables        0
A_BIST_ADDR, A_BIST_DIN, A_BIST_BM BIST address, data and bit mask            0
A_DLY                              internal timing adjustment, to be tied to  1
                                   1 by the kit's recommendation
A_BM[63:0]                         bit mask of the A port                     all 1
================================== ========================================== =========

Every SRAM instance in the final netlists of both levels of run 35 is
listed below, with the value that reaches each pin group from its tie
cells. The twelve partition instances come from the one partition netlist
that each u_partition_p instantiates.

.. table generated: srams
   by scripts/integration_tables.py from build/vsetin_rfi/layout/final.v, build/rfi_partition/layout/final.v

================================== ========= ========= ========================= ==================== ===== ==== ============ =========
instance                           level     A_BIST_EN A_BIST_CLK, MEN, WEN, REN A_BIST_ADDR, DIN, BM A_DLY A_BM tie cells    reachable
================================== ========= ========= ========================= ==================== ===== ==== ============ =========
u_refcov.u_refcov_ram.u_macro      top       0         0                         0                    1     1    tiehi, tielo no
u_partition_0/u_weight_ram.u_macro partition 0         0                         0                    1     1    tiehi, tielo no
u_partition_0/u_xcov_ram_0.u_macro partition 0         0                         0                    1     1    tiehi, tielo no
u_partition_0/u_xcov_ram_1.u_macro partition 0         0                         0                    1     1    tiehi, tielo no
u_partition_1/u_weight_ram.u_macro partition 0         0                         0                    1     1    tiehi, tielo no
u_partition_1/u_xcov_ram_0.u_macro partition 0         0                         0                    1     1    tiehi, tielo no
u_partition_1/u_xcov_ram_1.u_macro partition 0         0                         0                    1     1    tiehi, tielo no
u_partition_2/u_weight_ram.u_macro partition 0         0                         0                    1     1    tiehi, tielo no
u_partition_2/u_xcov_ram_0.u_macro partition 0         0                         0                    1     1    tiehi, tielo no
u_partition_2/u_xcov_ram_1.u_macro partition 0         0                         0                    1     1    tiehi, tielo no
u_partition_3/u_weight_ram.u_macro partition 0         0                         0                    1     1    tiehi, tielo no
u_partition_3/u_xcov_ram_0.u_macro partition 0         0                         0                    1     1    tiehi, tielo no
u_partition_3/u_xcov_ram_1.u_macro partition 0         0                         0                    1     1    tiehi, tielo no
================================== ========= ========= ========================= ==================== ===== ==== ============ =========

No test pin of any SRAM can be reached from a port, because every one is
tied. A memory test from the chip would need a change of the RTL.

8 Two-lane derivative
=====================

The two-lane derivative is built from the same RTL with two lanes in each
partition (vsetin-rfi block specification, section 9). Its levels are
``rfi_partition_l2`` and ``vsetin_rfi_l2``, built with ``make LANES=2``.
The top again contains four partitions and has the ports of the four-lane
block, and both levels keep the module names ``rfi_partition`` and
``vsetin_rfi``. The resets, the test rules and the SRAM ties of sections 2,
6 and 7 hold for the derivative as well. Figures of those sections that
depend on the layout, such as clock arrivals and chain lengths, are the
four-lane block's, and the derivative's own are given in this section.

The figures of this section were read from run 35, which laid out and
signed off both two-lane levels for release 1.3.1 from commit 8d1054d.

8.1 Hand-off views
------------------

``make LANES=2 handoff`` collects the views of section 1 for both two-lane
levels into ``build/handoff_l2/LEVEL/``, with a manifest of its own. The
cells carry the four-lane module names, so the views of the two lane counts
must never be read into one library. ``make LANES=2 handoff-check`` reads
each SDC back as section 1 describes. In run 35 all 90 figures of both
levels, modes and corners agreed with the sign-off runs within 0.5 ps. The
abstracts give the input gate areas as section 1 describes. In the two-lane
partition of run 35 the diode of scan_mode also stays on the pin's net,
with no buffer between, so its abstract gives the diffusion area
(ANTENNADIFFAREA 2.0154 um2) on all 229 inputs.

8.2 Port timing
---------------

Both lane counts read the same constraints, so the port budgets, drivers
and loads of section 3 hold for the derivative. Each port delay of a
two-lane hand-off SDC is the budget plus the clock arrival at the register
nearest the mean arrival of the clock's registers, late for ``-max`` and
early for ``-min``. The arrivals of run 35 are listed below.

===== ====== ========= ========= ========== =========
clock corner registers mean (ns) early (ns) late (ns)
===== ====== ========= ========= ========== =========
clk   slow   4629      4.6448    4.4126     4.8771
clk   typ    4629      2.9648    2.8165     3.1130
clk   fast   4629      2.0396    1.9376     2.1416
pclk  slow   94        0.7276    0.7048     0.7789
pclk  typ    94        0.4693    0.4481     0.4953
pclk  fast   94        0.3150    0.3000     0.3315
===== ====== ========= ========= ========== =========

For example, the func-mode SDC of the slow corner gives fb_* an input delay
of 3.5 + 4.8771 = 8.3771 ns for ``-max`` and 4.4126 ns for ``-min``.

The clock arrival at the port registers in run 35, midway between early
and late, is listed below. The insertion limit is 5.1 ns at the slow corner
(vsetin-rfi block specification, section 7.3).

============================ ============== ==============
registers                    slow (ns)      fast (ns)
============================ ============== ==============
fb_data registers (320)      4.409 to 4.530 1.870 to 1.920
fb_valid register            4.851          2.052
bf_data registers (384)      4.668 to 4.799 2.090 to 2.153
bf_valid register            4.886          2.193
latest clk sink of the block 4.909          2.194
============================ ============== ==============

The flat check times fb_* and bf_* against a neighbour clock at 5.1 ns
(slow) and 2.13 ns (fast), as section 2 describes. Its func-mode results
in run 35 are listed below.

========= ============= =============
check     slow (ns)     fast (ns)
========= ============= =============
fb setup  +1.744        +3.179
fb hold   +1.245        +0.437
bf setup  +2.582        +3.557
bf hold   +0.813        +0.441
========= ============= =============

Every slack is positive, the smallest being fb hold at +0.437 ns at the
fast corner, on the path from fb_valid to the enable (GATE) of the clock
gate u_input_stage.g_port[0].u_gate.u_cell.

8.3 Pins
--------

The two-lane top's die is 3102.72 x 2086.56 um (6.474 mm2), with its
origin at the south-west corner. The four partitions are placed in
orientation R0 at x = 199.68 um, with u_partition_0 to u_partition_3 at
y = 298.62, 744.66, 1190.70 and 1636.74 um. The pin layers and shapes are
those of section 4. The port groups of the top are listed below, read from
the final DEF of run 35 and checked against its LEF abstract.

.. table generated: top-pins
   by scripts/integration_tables.py from build/vsetin_rfi_l2/layout/final.def, build/vsetin_rfi_l2/views/vsetin_rfi_l2.lef

================ ==== ===== ====== ========= ======= ========== ==============
ports            pins edge  layer  from (um) to (um) pitch (um) order
================ ==== ===== ====== ========= ======= ========== ==============
fb_data[63:0]    64   west  Metal3 574.14    627.06  0.84       bit 0 to north
fb_data[127:64]  64   west  Metal3 887.46    940.38  0.84       bit 0 to north
clk              1    west  Metal3 1153.74   1153.74 none       single
rst_n            1    west  Metal3 1154.58   1154.58 none       single
fb_valid         1    west  Metal3 1155.42   1155.42 none       single
fb_data[319:256] 64   west  Metal3 1156.26   1209.18 0.84       bit 0 to north
fb_data[191:128] 64   west  Metal3 1307.46   1360.38 0.84       bit 0 to north
fb_data[255:192] 64   west  Metal3 1755.18   1808.10 0.84       bit 0 to north
bf_data[95:0]    96   east  Metal3 464.10    543.90  0.84       bit 0 to north
bf_data[191:96]  96   east  Metal3 912.66    992.46  0.84       bit 0 to north
bf_valid         1    east  Metal3 1175.58   1175.58 none       single
bf_data[287:192] 96   east  Metal3 1360.38   1440.18 0.84       bit 0 to north
bf_data[383:288] 96   east  Metal3 1792.98   1872.78 0.84       bit 0 to north
apb_* (81)       81   south Metal2 150.24    247.20  0.96       mixed
pclk             1    south Metal2 248.16    248.16  none       single
presetn          1    south Metal2 249.12    249.12  none       single
scan_in[8:0]     9    south Metal2 1607.52   1616.16 0.96       bit 0 to east
scan_mode        1    south Metal2 1615.20   1615.20 none       single
scan_out[8:0]    9    south Metal2 1635.36   1649.76 0.96       bit 0 to east
scan_en          1    south Metal2 1875.36   1875.36 none       single
================ ==== ===== ====== ========= ======= ========== ==============

Unlike the four-lane top, ``scan_in[8]`` stands with the other scan
inputs, just east of ``scan_mode``, and the scan outputs stand in bit
order. The partition's abstract is 2838.72 x 434.70 um, with the pin
groups below, in y from the partition's south edge.

.. table generated: partition-pins
   by scripts/integration_tables.py from build/rfi_partition_l2/views/rfi_partition_l2.lef

=========== ==== ==== ====== ========= ======= ==========
ports       pins edge layer  from (um) to (um) pitch (um)
=========== ==== ==== ====== ========= ======= ==========
cfg_bypass  1    west Metal3 5.46      5.46    none
rbk_* (36)  36   west Metal3 6.30      35.70   0.84
scan_* (6)  6    west Metal3 36.54     40.74   0.84
sts_* (2)   2    west Metal3 41.58     42.42   0.84
wgt_done    1    west Metal3 43.26     43.26   none
inv_* (72)  72   west Metal3 44.94     104.58  0.84
clk         1    west Metal3 105.42    105.42  none
rst_n       1    west Metal3 106.26    106.26  none
smp_* (139) 139  west Metal3 113.82    229.74  0.84
out_* (97)  97   east Metal3 124.74    205.38  0.84
=========== ==== ==== ====== ========= ======= ==========

8.4 Power
---------

The top's supply pins are horizontal TopMetal2 straps of the widths and
pitch of section 5. The straps in the final DEF and the LEF abstract of
run 35 are listed below.

.. table generated: top-straps
   by scripts/integration_tables.py from build/vsetin_rfi_l2/layout/final.def, build/vsetin_rfi_l2/views/vsetin_rfi_l2.lef

=== ========= ============ ========== ====== ========== ========= ========== =================
net layer     direction    width (um) straps first (um) last (um) pitch (um) runs from-to (um)
=== ========= ============ ========== ====== ========== ========= ========== =================
VDD TopMetal2 west to east 4.00       52     30.00      2070.00   40.00      0.00 to 3102.72
VSS TopMetal2 west to east 4.00       52     10.00      2050.00   40.00      0.00 to 3102.72
=== ========= ============ ========== ====== ========== ========= ========== =================

The chip grid must feed both ends of each strap, at x = 0 and at
x = 3102.72 um. The abstract obstructs every layer up to TopMetal2 over the
whole die, as in the four-lane top. The partition's TopMetal1 straps are
listed below in its own coordinates.

.. table generated: partition-straps
   by scripts/integration_tables.py from build/rfi_partition_l2/views/rfi_partition_l2.lef

=== ========= ============== ========== ====== ========== ========= ========== =================
net layer     direction      width (um) straps first (um) last (um) pitch (um) runs from-to (um)
=== ========= ============== ========== ====== ========== ========= ========== =================
VDD TopMetal1 south to north 2.20       37     51.40      2773.00   75.60      0.00 to 434.70
VSS TopMetal1 south to north 2.20       38     13.60      2810.80   75.60      0.00 to 434.70
=== ========= ============== ========== ====== ========== ========= ========== =================

Sign-off read a static IR drop of 0.395% for the top and 0.082% for the
partition in run 35, against 1.5% for each level (section 5).
``make LANES=2 outline`` reads an empty table from both GDS files of
run 35, so the chip may abut the derivative on every layer as well.

8.5 Memories
------------

The derivative holds the 13 SRAM instances of section 7, tied in the same
way, as listed below.

.. table generated: srams
   by scripts/integration_tables.py from build/vsetin_rfi_l2/layout/final.v, build/rfi_partition_l2/layout/final.v

================================== ========= ========= ========================= ==================== ===== ==== ============ =========
instance                           level     A_BIST_EN A_BIST_CLK, MEN, WEN, REN A_BIST_ADDR, DIN, BM A_DLY A_BM tie cells    reachable
================================== ========= ========= ========================= ==================== ===== ==== ============ =========
u_refcov.u_refcov_ram.u_macro      top       0         0                         0                    1     1    tiehi, tielo no
u_partition_0/u_weight_ram.u_macro partition 0         0                         0                    1     1    tiehi, tielo no
u_partition_0/u_xcov_ram_0.u_macro partition 0         0                         0                    1     1    tiehi, tielo no
u_partition_0/u_xcov_ram_1.u_macro partition 0         0                         0                    1     1    tiehi, tielo no
u_partition_1/u_weight_ram.u_macro partition 0         0                         0                    1     1    tiehi, tielo no
u_partition_1/u_xcov_ram_0.u_macro partition 0         0                         0                    1     1    tiehi, tielo no
u_partition_1/u_xcov_ram_1.u_macro partition 0         0                         0                    1     1    tiehi, tielo no
u_partition_2/u_weight_ram.u_macro partition 0         0                         0                    1     1    tiehi, tielo no
u_partition_2/u_xcov_ram_0.u_macro partition 0         0                         0                    1     1    tiehi, tielo no
u_partition_2/u_xcov_ram_1.u_macro partition 0         0                         0                    1     1    tiehi, tielo no
u_partition_3/u_weight_ram.u_macro partition 0         0                         0                    1     1    tiehi, tielo no
u_partition_3/u_xcov_ram_0.u_macro partition 0         0                         0                    1     1    tiehi, tielo no
u_partition_3/u_xcov_ram_1.u_macro partition 0         0                         0                    1     1    tiehi, tielo no
================================== ========= ========= ========================= ==================== ===== ==== ============ =========

The tables of sections 8.3 to 8.5 are generated by
``scripts/integration_tables.py`` (``make LANES=2 integration-tables``),
which checks them against this section.

8.6 Test
--------

The chains of the two-lane top are stitched as section 6.2 describes. The
chains of the final netlists of run 35 are listed below, with the lengths
that ``scripts/scan_shift.py`` reported at two lanes.

===== ===== ============ ============= ============================= ========= ========= ======
chain clock scan-in      scan-out      partition chain               top flops partition length
                                                                               flops
===== ===== ============ ============= ============================= ========= ========= ======
0     clk   scan_in[0]   scan_out[0]   u_partition_0, scan_in[0]     571       2645      3216
1     clk   scan_in[1]   scan_out[1]   u_partition_0, scan_in[1]     571       2646      3217
2     clk   scan_in[2]   scan_out[2]   u_partition_1, scan_in[0]     571       2645      3216
3     clk   scan_in[3]   scan_out[3]   u_partition_1, scan_in[1]     571       2646      3217
4     clk   scan_in[4]   scan_out[4]   u_partition_2, scan_in[0]     571       2645      3216
5     clk   scan_in[5]   scan_out[5]   u_partition_2, scan_in[1]     571       2646      3217
6     clk   scan_in[6]   scan_out[6]   u_partition_3, scan_in[0]     571       2645      3216
7     clk   scan_in[7]   scan_out[7]   u_partition_3, scan_in[1]     564       2646      3210
8     pclk  scan_in[8]   scan_out[8]   none                          86        0         86
===== ===== ============ ============= ============================= ========= ========= ======

All 4,647 scan flops of the top and all 5,291 of the partition are on a
chain, and a 96-bit pattern was shifted through every chain of both levels
with no wrong bit. The flops outside the chains are those of section 6.3, with
the same counts.

9 Release 1.3.1
===============

Release 1.3.1 lays out every level of both lane counts from the sources.
The weight hold, CTRL bit 2 (vsetin-rfi interface specification, section
2.1), is part of the four-lane RTL, and the two-lane block does not have it
(vsetin-rfi block specification, section 4.4).

9.1 Hand-off views
------------------

The hand-off set is each lane count's partition and top, as listed below.
``make handoff`` writes the four-lane levels and ``make LANES=2 handoff``
the two-lane levels, each with the views and manifest of section 1, and
``make handoff-check`` and ``make LANES=2 handoff-check`` read each SDC back
as section 1 describes. Run 35 wrote the set from commit 8d1054d. Each
manifest lists its 15 views and shows the work tree modified only in
runs/signoff.csv, to which sign-off writes its figures earlier in the same
run. The first digits of the sha256 of each GDS are given below.

================================== =================================== ================
folder                             contents                            GDS sha256
================================== =================================== ================
build/handoff/rfi_partition        four-lane partition                 86ae3aaee66cdd4d
build/handoff/vsetin_rfi           four-lane top, with the weight hold 2b92806b5edba77d
build/handoff_l2/rfi_partition_l2  two-lane partition                  27794455b9da6689
build/handoff_l2/vsetin_rfi_l2     two-lane top                        d477c308dd46c564
================================== =================================== ================

9.2 Changes seen by integration
-------------------------------

The changes of release 1.3.1 at the block's boundary, against the previous
release of each lane count (1.3 at four lanes, 1.2 at two), are listed
below.

==================== ============================================================
item                 change
==================== ============================================================
registers            none in the map. A channel can be left out of an
                     integration whose beats overrun and is then counted in
                     SOLVE_MISS, and BYPASS is taken once for each beat
                     (vsetin-rfi block specification, sections 2.3 and 3.6)
ports                none
pins and outline     none at either top. The pin, strap and SRAM tables of
                     sections 4, 5, 7 and 8, generated again from the layouts
                     of run 35, show the tops unchanged. The partitions' pins
                     moved along their edges, which the chip does not see
abstracts and timing new files for every level, with the same pin names and
views                directions. The two-lane partition's abstract gives a
                     diffusion area on scan_mode as well (section 8.1)
port clock arrival   port registers clocked up to 0.16 ns earlier than in
                     release 1.2 (run 33) at the slow corner, and bf_valid's
                     register at two lanes 0.02 ns later. The hand-off SDCs
                     carry the arrivals of sections 3 and 8.2
scan                 chains stitched again in every level, with the hold's
                     registers (four lanes) and the sequencer's guard
                     registers on them. Test patterns must use the lengths of
                     run 35 in sections 6.2 and 8.6
==================== ============================================================
