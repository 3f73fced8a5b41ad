.. ============================================================================
.. release_1_2.rst : release 1.2 sign-off of both lane counts
.. ============================================================================

======================================
Release 1.2 sign-off (run 33)
======================================

1 Runs
======

Run 33 signs off all four levels from commit 13dcd83. A clean checkout
with an empty build folder built and signed off both lane counts side by
side with eight layout threads each, and the release runs followed on the
same build::

    git clone vsetin-rfi rel && cd rel
    ln -s /var/cache/vsetin-rfi/rel build
    make THREADS=8 signoff
    make LANES=2 THREADS=8 signoff
    signoff run signoff/LEVEL.toml --release --out build/signoff/LEVEL_release

``make signoff`` synthesizes and lays out both levels, writes their
views, synthesizes the sky130 reference, runs the sign-off command on both
levels with ``--record`` and the reference on design, bench and size, and
runs the project's own checks. Both make runs ended in an error, from the
integration tables alone, whose pin tables still held the earlier layouts
(section 10). The fixes of sections 3 to 5 were found on
scratch builds of the working tree (e2 at two lanes, e4 and e4b at four
lanes), whose runs are named e1 to e9 below. Run 33 reproduced the global
routing of the last two-lane and four-lane trials edge for edge.

2 Verdicts
==========

The verdict lines of run 33 are listed below.

::

    SIGNOFF PASS rfi_partition: 29 passed; not applicable: frozen, rebuilt,
      levels, faults, record
    SIGNOFF PASS vsetin_rfi: 30 passed; not applicable: frozen, rebuilt,
      faults, record
    SIGNOFF PARTIAL vsetin_rfi_sky130 (not signed off): 3 passed; not run:
      lock, coverage, mutants, gatesim, equiv, rtl, ... (design, bench and
      size only)
    SIGNOFF PASS rfi_partition_l2: 29 passed; not applicable: frozen,
      rebuilt, levels, faults, record
    SIGNOFF PASS vsetin_rfi_l2: 30 passed; not applicable: frozen, rebuilt,
      faults, record
    SIGNOFF PARTIAL vsetin_rfi_l2_sky130 (not signed off): 3 passed; not
      run: lock, coverage, mutants, gatesim, equiv, rtl, ... (design, bench
      and size only)
    SIGNOFF PASS rfi_partition: 30 passed; not applicable: frozen, rebuilt,
      levels, faults                                       (release)
    SIGNOFF PASS vsetin_rfi: 31 passed; not applicable: frozen, rebuilt,
      faults                                               (release)
    SIGNOFF PASS rfi_partition_l2: 30 passed; not applicable: frozen,
      rebuilt, levels, faults                              (release)
    SIGNOFF PASS vsetin_rfi_l2: 31 passed; not applicable: frozen,
      rebuilt, faults                                      (release)

The release runs passed the record check against the figures that the
recording runs wrote. Not applicable means that the check had nothing to
judge: no view is frozen or rebuilt, no fault is listed, and a partition
has no level below it. The sky130 references synthesized 170,692 cells
(four lanes) and 145,380 cells (two lanes), each with 26 macros and no
unmapped cell.

3 Antenna at the partition inputs
=================================

3.1 Cause
---------

The partition's abstract gives each input's gate area on the layer where
the partition's own wiring joins the gate, Metal5 for the nets that run
the length of the logic band. The router's antenna check at the top
therefore counted the gate only from Metal5 up, where the top's driver is
joined, and allowed the cumulative ratio of 14,136 that the driver's
diffusion earns. Sign-off counts the gate from the pin's own layer
(Metal3), where only the top's lower wires are joined and no diffusion is,
so its limit is 200. In the two-lane pass the two disagreed on two nets
into partition 3 (runs/derivative_l2, build d2):

========== ========================= ============================ ===========================
net        pin                       router's check (d2)          sign-off (d2)
========== ========================= ============================ ===========================
net1928    u_partition_3/rbk_addr[3] 134.59 on Metal5, limit 14,136 239.30 on Metal4, limit 200
net7164    u_partition_3/cfg_bypass  175.30 on Metal5, limit 14,136 296.91 on Metal4, limit 200
========== ========================= ============================ ===========================

3.2 Fix
-------

* flow/abstract_antenna.py moves each input's gate area to its pin layer
  when the abstract is written. On d2's final layout, with d2's abstract
  so rewritten, the router's check names seven nets, both d2 nets among
  them (table below). It is stricter than sign-off on the other five,
  whose Metal3 stubs inside the partition it counts too.
* The global-route stage puts a diode (sg13g2_antennanp) beside each of
  the partition's 229 inputs, joined below the pin's layer, before global
  routing. The abstract then carries its diffusion on the input
  (ANTENNADIFFAREA 2.0154 um2), so both checks credit it. On scan_mode the
  repair of the same stage later put a slew buffer between the pin and its
  diode, at both lane counts, so 228 of the 229 inputs carry the
  diffusion and scan_mode does not.
* The antenna stage of the top writes the five worst ratios on the nets
  into the partitions' inputs (antenna_inputs.rpt, flow/antenna_inputs.py).

The seven nets that the router's check names on d2 with the rewritten
abstract are listed below.

========== ========================== ======== =========
net        pin                        ratio    layer
========== ========================== ======== =========
net7164    u_partition_3/cfg_bypass   299.92   Metal4
net1217    u_partition_0/smp_elem[60] 281.00   Metal4
net1527    u_partition_2/smp_elem[60] 267.52   Metal4
net1579    u_partition_3/smp_elem[60] 264.19   Metal3
net1928    u_partition_3/rbk_addr[3]  241.80   Metal4
net13858   u_partition_0/smp_elem[36] 238.58   Metal4
net1449    u_partition_1/smp_elem[36] 236.16   Metal4
========== ========================== ======== =========

3.3 Result
----------

Sign-off's antenna check passes at all four levels of run 33 with no
pending row, and the router's check found no violation either. The five
worst partition-input ratios of each top (ratio against limit) follow.

============= ============================ ======= ====== ===== =========
top           pin                          ratio   limit  share layer
============= ============================ ======= ====== ===== =========
vsetin_rfi    u_partition_2/smp_int_first  58.37   200    0.292 Metal3
vsetin_rfi    u_partition_3/smp_int_first  50.40   200    0.252 Metal3
vsetin_rfi    u_partition_3/inv_channel[0] 40.35   200    0.202 Metal3
vsetin_rfi    u_partition_1/scan_mode      9.91    200    0.050 Metal3
vsetin_rfi    u_partition_1/smp_int_first  9.49    200    0.047 Metal3
vsetin_rfi_l2 u_partition_3/scan_mode      91.12   200    0.456 Metal4
vsetin_rfi_l2 u_partition_0/scan_mode      10.62   200    0.053 Metal3
vsetin_rfi_l2 u_partition_2/inv_data[36]   9.42    200    0.047 Metal3
vsetin_rfi_l2 u_partition_1/scan_mode      8.60    200    0.043 Metal3
vsetin_rfi_l2 u_partition_2/rbk_addr[2]    2775.04 108888 0.025 TopMetal1
============= ============================ ======= ====== ===== =========

Share is the ratio over its limit. The last two-lane row is a net whose
driver the router's check credits on TopMetal1, where the partition's
diode is joined too.

4 Port hold against the beamformer
==================================

4.1 Cause
---------

The filterbank and the beamformer are clocked at 5.1 ns at the slow corner
and 2.13 ns at the fast one (block specification, section 7.3). The flow
timed the port budgets only from the block's mean clock arrival, as
sign-off does, so hold repair never saw the beamformer's later capture. In
d2 the flat check read bf hold at -0.171 ns (slow) and +0.014 ns (fast).

4.2 Fix
-------

constraints/vsetin_rfi_neighbours.sdc adds the neighbours' budgets for the
flow alone: bf hold and fb setup against a clock at the neighbours'
arrival. It is read again whenever the wires are estimated or extracted,
because it is set from the clock arrivals on those wires. Its reference is
the top's latest register, whose late arrival scales between the corners
as the neighbours' does (5.24 and 2.25 ns against 5.1 and 2.13 ns in d2),
and its offset is that of the corner needing more. Its margin of 0.1 ns,
beside the repair's hold margin of 0.05 ns, covers the reconvergence
credit at the reference (up to 0.06 ns) and the movement between layouts
of one RTL: two two-lane layouts that differed only in the placement's
demand target read bf hold of +0.806 and +0.697 ns (slow) and +0.485 and
+0.415 ns (fast), a movement of 0.11 ns.

Two first tries failed. Read with the rest of the flow SDC, before any
wire was estimated, the budgets took offsets of 0.56 to 1.06 ns from
arrivals without wires. Repair then added 1,991 hold cells at the two-lane
top, most in the east strip, and global routing left 25 and 28 edges over
capacity there (run e1). Read after estimation, they asked for 0.36 ns at
the slow corner and 0.17 ns at the fast one, and hold repair chained two
delay cells on each of 385 ports where one meets both corners (855 cells,
+0.39 ns left at the fast corner on d2's database). The clock-tree stage
now puts one delay cell (sg13g2_dlygate4sd3_1) after the register of each
bf port that misses hold against the neighbour, 385 at each top, and
repair adds little there.

4.3 Result
----------

The flat neighbour check of run 33 is listed below against the runs
before.

=============== ===================== ===================== =====================
level           figure                before                run 33
=============== ===================== ===================== =====================
two-lane top    bf hold, slow         -0.171 ns (d2)        +0.697 ns
two-lane top    bf hold, fast         +0.014 ns (d2)        +0.415 ns
two-lane top    bf setup, slow        +3.653 ns (d2)        +2.532 ns
four-lane top   bf hold, slow         +0.206 ns (run 32)    +0.876 ns
four-lane top   bf hold, fast         +0.192 ns (run 32)    +0.506 ns
four-lane top   bf setup, slow        +2.374 ns (run 32)    +2.357 ns
=============== ===================== ===================== =====================

The output budget of 3.1 ns is kept, and the flat bf setup against the
beamformer reads +2.357 ns (four lanes) and +2.532 ns (two lanes) at the
slow corner. The port registers meet the window of 4.8 to 5.0 ns that the
specification aims at only in part. The mean arrivals of the port registers at their clock pins are listed
below (flat timing check, sinks.txt).

============== ========== ==================== ==================== ====================
level          corner     bf registers (385)   fb registers (320)   window
============== ========== ==================== ==================== ====================
vsetin_rfi     slow       4.806 to 4.936 ns    4.543 to 4.626 ns    4.8 to 5.0 ns
vsetin_rfi     fast       2.194 to 2.249 ns    1.916 to 1.948 ns
vsetin_rfi_l2  slow       4.779 to 4.897 ns    4.488 to 4.647 ns    4.8 to 5.0 ns
vsetin_rfi_l2  fast       2.173 to 2.221 ns    1.885 to 1.960 ns
============== ========== ==================== ==================== ====================

The beamformer registers now fall in the window, all but a few at two
lanes, where d2 had them at 4.46 to 4.56 ns. The filterbank registers stay
0.15 to 0.3 ns early, which costs only fb hold margin against the
filterbank (+1.268 and +1.038 ns at the slow corner).

5 Global routing
================

5.1 Cause and attempts
----------------------

The top's last overflow moved between three places from one layout to the
next: beside partition 0's west pins, where a TopMetal1 strap's via stacks
and the partition tap's clock subtree stand among the copy registers and
their hold cells; in the east strip among the beamformer registers and
their hold cells; and atop the band among the solver's rebuffered nets.
The runs below changed one thing each, in this order, and read the gcell
edges over capacity after repair at each top.

==== =================================================== ============== ================
run  change                                              two-lane top   four-lane top
==== =================================================== ============== ================
d2   two-lane pass, before this release                  1 (west)       692 (run 32)
e1   input diodes, neighbour budgets read without wires  25 (east)      28 (east)
e2   neighbour budgets read on estimated wires            2 (east)       1 (band)
e3   one delay cell a bf port                             1 (west)       2 (band)
e4   the router runs all its rounds                       1 (west)       2 (band)
e5   Metal2 and Metal3 reserves 25% and 20% (30%, 25%)    1 (west)       1 (band)
e6   placement under 85% of routing capacity (90%)       0              1 (west), skew
                                                                        0.851 ns
e7   placement under 80%                                  1 (band)       1 (band)
e8   85%, top clock nets on Metal2 to Metal5              11 (east)      0, skew 0.918 ns
e9   85%, clock cells padded by two sites                 not run        1 (band)
33   90% at four lanes, 85% at two                        0              1 (band)
==== =================================================== ============== ================

Run 32 routed its four-lane top with 692 edges over, before the route
stage had a limit. The rail stacks of two cuts went in with e1. In e6 and
e8 the four-lane placement moved the partition taps and clocked partition
2's SRAM 0.10 and 0.16 ns earlier, which broke the flat skew limit of
0.8 ns, so the four-lane top stays at 90%.

5.2 Result
----------

Both partitions and the two-lane top end global routing without overflow,
with limits of 0 edges. The four-lane top ends with one track over on one
edge atop the band (1029.6 to 1036.8 um by 259.2 to 266.4 um), within its
limit of one edge. That limit and the edge stand in signoff/pending as
``groute_overflow``. Detailed routing cleared it, with no router or deck
violation at any level.

6 Tests
=======

runs/coverage_mutants, section 7, has the details. Two-lane survivors 104
(partition) and 23 (top) are caught by new trials in the reset_core and
readback runs. Survivors 7, 18 and 22 of the two-lane partition stay, each
tied to its four-lane twin (6, 20 and 24) with the reason no stimulus
reaches it. The four-state script takes the lane count, and all 16 runs
passed from it at both lane counts with both kits' models. The kept-module
synthesis (``make units``) exits 0 at both lane counts.

Run 33's sign-off figures of the testbench are listed below.

================= ======== ========== ======= ======= ======== ======== =========
level             lines    branches   mutants control latency  interval update
================= ======== ========== ======= ======= ======== ======== =========
rfi_partition     99.45%   98.98%     90%     95%     13       4        326
vsetin_rfi        99.84%   99.35%     100%    100%    13       4        326
rfi_partition_l2  99.45%   98.98%     90%     100%    17       8        326
vsetin_rfi_l2     99.84%   99.35%     100%    100%    17       8        326
================= ======== ========== ======= ======= ======== ======== =========

Latency, interval and update are bench figures in core cycles. The
survivors of run 33 are 6, 20, 24 and 106 in the four-lane partition and
7, 18 and 22 in the two-lane partition, all listed in runs/coverage_mutants
with their reasons; the tops have none.

7 Four-lane levels against run 32
=================================

The four-lane levels of run 33 are compared with those of run 32, release
1.1, below. Both come from the recording runs' report.json.

=================================== ============ ============ ============ ============
figure                              partition 32 partition 33 top 32       top 33
=================================== ============ ============ ============ ============
setup, func, slow                   +0.457 ns    +0.648 ns    +0.305 ns    +0.654 ns
setup, func, typical                +2.394 ns    +2.580 ns    +2.570 ns    +2.501 ns
setup, func, fast                   +3.458 ns    +3.456 ns    +3.093 ns    +3.001 ns
setup, shift, slow                  +31.184 ns   +31.183 ns   +1.923 ns    +2.743 ns
hold, func, slow                    +0.207 ns    +0.195 ns    +0.246 ns    +0.229 ns
hold, func, typical                 +0.187 ns    +0.171 ns    +0.137 ns    +0.122 ns
hold, func and shift, fast          +0.097 ns    +0.078 ns    +0.074 ns    +0.057 ns
synthesized cells                   31,384       31,384       25,606       25,789
placed cells                        39,482       39,689       38,477       35,993
registers                           5,765        5,765        4,672        4,672
die area                            1.347 mm2    1.347 mm2    6.993 mm2    6.993 mm2
cell area                           0.699 mm2    0.701 mm2    0.642 mm2    0.616 mm2
utilization                         86.8%        87.0%        88.7%        88.3%
wire length                         2.14 m       2.13 m       3.03 m       2.54 m
router and deck DRC                 0, 0         0, 0         0, 0         0, 0
power at the workload               38.6 mW      38.6 mW      187.6 mW     185.9 mW
static IR drop                      0.085%       0.134%       0.340%       0.448%
lines, branches                     99.4, 99.0%  99.4, 99.0%  99.8, 99.4%  99.8, 99.4%
mutants, control mutants            90, 100%     90, 95%      100, 95%     100, 100%
clock skew at the level             0.344 ns     0.285 ns     0.512 ns     0.521 ns
=================================== ============ ============ ============ ============

The targets of release 1.1 hold at four lanes, and the flat figures of
the own checks compare as follows.

=================================== ============= ============= =================
figure (flat, four lanes)           run 32        run 33        target
=================================== ============= ============= =================
insertion, slow                     4.976 ns      5.014 ns      at most 5.1 ns
skew of clk, slow                   0.784 ns      0.783 ns      at most 0.8 ns
setup, func, slow                   +0.270 ns     +0.651 ns     at least 0
hold, func, fast                    +0.075 ns     +0.057 ns     at least 0
bf hold against the beamformer      +0.192 ns     +0.506 ns     at least 0
clock-path slew, slow               0.298 ns      0.275 ns      at most 0.40 ns
placed cells, all levels            196,405       194,749       at most 196,405
cells added by layout               45,263        43,424        listed open
power at the workload, top          187.6 mW      185.9 mW      at most 190 mW
=================================== ============= ============= =================

Placed cells are four partitions and the top (4 x 39,689 + 35,993); the
cells added by layout are those less the synthesized 151,325. The area
target of at most 180,000 placed cells stays open (``area_recovery``).
The static IR drop rose with the rail stacks of two cuts, within the
limits of 1.5% and 3% of the levels. The partition's control mutants
caught fell from 100% to 95% because the draw changed with the RTL text
of commit b7ea850 (survivor 106, runs/coverage_mutants, section 7).

8 Two-lane hand-off
===================

``make LANES=2 handoff`` wrote the two-lane hand-off set of run 33 to
build/handoff_l2, one folder a level. Each holds the GDS, the LEF abstract,
the Liberty views of the slow, typical and fast corners, the final
netlist, the SPEF of each corner from sign-off's own extraction, a
standalone SDC for each mode (func, shift) and corner, and a manifest with
the SHA-256 of every file and the commit (13dcd83, work tree modified only
in runs/signoff.csv, which the recording runs write). The hand-off
read-back (``make LANES=2 handoff-check``) timed every SDC on the hand-off
netlist and SPEF, the top with the partition's timing views, and passed
114 of 114 items. Its 90 slack figures agree with sign-off's within
0.5 ps, as do the four-lane set's (114 of 114). The integration notes
gained section 8 for the derivative (pins, straps, clock arrival at the
ports, port budgets, memories).

9 Worst paths
=============

The worst setup and hold path of each level, mode and corner, read from
sign-off's timing reports of run 33, are listed below.

================ ===== ====== ===== ========== =========================================== ============================================
level            mode  corner check slack (ns) from                                        to
================ ===== ====== ===== ========== =========================================== ============================================
rfi_partition    func  slow   setup +0.648     u_xcov_ram_0.u_macro                        u_xcov_ram_0.rdata[11]$_DFF_P_
rfi_partition    func  slow   hold  +0.195     inv_data[38]                                inv_data_q[38]$_DFF_PP0_
rfi_partition    func  typ    setup +2.580     u_weight_cache.rbk_data[16]$_DFF_PP0_       rbk_data[16]
rfi_partition    func  typ    hold  +0.171     u_weight_former.g_q[2].q_beat[44]$_DFF_PP0_ ref_q[59]$_DFF_PP0_
rfi_partition    func  fast   setup +3.456     smp_valid                                   u_ref_gate.u_cell
rfi_partition    func  fast   hold  +0.077     u_weight_former.g_q[7].q_beat[32]$_DFF_PP0_ u_weight_former.g_q[4].q_beat[32]$_DFF_PP0_
rfi_partition    shift slow   setup +31.183    rst_n                                       out_data[7]$_DFF_PP0_
rfi_partition    shift slow   hold  +0.195     inv_data[38]                                inv_data_q[38]$_DFF_PP0_
rfi_partition    shift typ    setup +33.288    rst_n                                       out_data[1]$_DFF_PP0_
rfi_partition    shift typ    hold  +0.171     u_weight_former.g_q[2].q_beat[44]$_DFF_PP0_ ref_q[59]$_DFF_PP0_
rfi_partition    shift fast   setup +34.495    rst_n                                       out_data[1]$_DFF_PP0_
rfi_partition    shift fast   hold  +0.077     u_weight_former.g_q[7].q_beat[32]$_DFF_PP0_ u_weight_former.g_q[4].q_beat[32]$_DFF_PP0_
rfi_partition_l2 func  slow   setup +0.514     u_xcov_store.burst_bank$_DFFE_PP0P_         u_xcov_store.ram_wdata[61]$_DFF_PP0_
rfi_partition_l2 func  slow   hold  +0.264     inv_data[1]                                 inv_data_q[1]$_DFF_PP0_
rfi_partition_l2 func  typ    setup +2.459     smp_valid                                   u_ref_gate.u_cell
rfi_partition_l2 func  typ    hold  +0.161     u_xcov_store.ram_we[1]$_DFF_PP0_            u_xcov_ram_1.u_macro
rfi_partition_l2 func  fast   setup +3.389     smp_valid                                   u_ref_gate.u_cell
rfi_partition_l2 func  fast   hold  +0.090     u_xcov_store.ram_we[1]$_DFF_PP0_            u_xcov_ram_1.u_macro
rfi_partition_l2 shift slow   setup +30.783    rst_n                                       u_weight_cache.g_shadow[6].word[0]$_DFF_PP0_
rfi_partition_l2 shift slow   hold  +0.264     inv_data[1]                                 inv_data_q[1]$_DFF_PP0_
rfi_partition_l2 shift typ    setup +33.020    rst_n                                       u_weight_cache.g_shadow[6].word[0]$_DFF_PP0_
rfi_partition_l2 shift typ    hold  +0.161     u_xcov_store.ram_we[1]$_DFF_PP0_            u_xcov_ram_1.u_macro
rfi_partition_l2 shift fast   setup +34.298    rst_n                                       u_weight_cache.g_shadow[6].word[0]$_DFF_PP0_
rfi_partition_l2 shift fast   hold  +0.090     u_xcov_store.ram_we[1]$_DFF_PP0_            u_xcov_ram_1.u_macro
vsetin_rfi       func  slow   setup +0.654     u_refcov.u_refcov_ram.u_macro               u_refcov.u_refcov_ram.rdata[32]$_DFF_P_
vsetin_rfi       func  slow   hold  +0.229     apb_pwdata[0]                               u_apb_bridge.req_wdata[0]$_DFF_P_
vsetin_rfi       func  typ    setup +2.501     fb_data[246]                                u_input_stage.g_port[3].data_q[54]$_DFF_PP0_
vsetin_rfi       func  typ    hold  +0.122     apb_pwdata[15]                              u_apb_bridge.req_wdata[15]$_DFF_P_
vsetin_rfi       func  fast   setup +3.001     fb_data[246]                                u_input_stage.g_port[3].data_q[54]$_DFF_PP0_
vsetin_rfi       func  fast   hold  +0.057     apb_pwdata[15]                              u_apb_bridge.req_wdata[15]$_DFF_P_
vsetin_rfi       shift slow   setup +2.743     u_apb_bridge.req_addr[4]$_DFF_P_            u_regs.update_max[7]$_DFFE_PP0P_
vsetin_rfi       shift slow   hold  +0.229     apb_pwdata[0]                               u_apb_bridge.req_wdata[0]$_DFF_P_
vsetin_rfi       shift typ    setup +4.426     u_apb_bridge.req_addr[4]$_DFF_P_            u_regs.update_max[7]$_DFFE_PP0P_
vsetin_rfi       shift typ    hold  +0.122     apb_pwdata[15]                              u_apb_bridge.req_wdata[15]$_DFF_P_
vsetin_rfi       shift fast   setup +5.359     u_apb_bridge.req_addr[4]$_DFF_P_            u_regs.update_max[7]$_DFFE_PP0P_
vsetin_rfi       shift fast   hold  +0.057     apb_pwdata[15]                              u_apb_bridge.req_wdata[15]$_DFF_P_
vsetin_rfi_l2    func  slow   setup +0.715     u_refcov.u_refcov_ram.u_macro               u_refcov.u_refcov_ram.rdata[4]$_DFF_P_
vsetin_rfi_l2    func  slow   hold  +0.238     u_apb_bridge.u_busy_sync.stage_1$_DFF_PP1_  u_apb_bridge.u_busy_sync.stage_2$_DFF_PP1_
vsetin_rfi_l2    func  typ    setup +2.289     fb_valid                                    u_input_stage.g_port[0].u_gate.u_cell
vsetin_rfi_l2    func  typ    hold  +0.133     u_apb_bridge.u_busy_sync.stage_1$_DFF_PP1_  u_apb_bridge.u_busy_sync.stage_2$_DFF_PP1_
vsetin_rfi_l2    func  fast   setup +2.873     fb_valid                                    u_input_stage.g_port[0].u_gate.u_cell
vsetin_rfi_l2    func  fast   hold  +0.069     apb_pwdata[30]                              u_apb_bridge.req_wdata[30]$_DFF_P_
vsetin_rfi_l2    shift slow   setup +2.445     u_apb_bridge.req_addr[2]$_DFF_P_            u_regs.rdata[12]$_DFF_P_
vsetin_rfi_l2    shift slow   hold  +0.238     u_apb_bridge.u_busy_sync.stage_1$_DFF_PP1_  u_apb_bridge.u_busy_sync.stage_2$_DFF_PP1_
vsetin_rfi_l2    shift typ    setup +4.311     u_apb_bridge.req_addr[2]$_DFF_P_            u_regs.rdata[12]$_DFF_P_
vsetin_rfi_l2    shift typ    hold  +0.133     u_apb_bridge.u_busy_sync.stage_1$_DFF_PP1_  u_apb_bridge.u_busy_sync.stage_2$_DFF_PP1_
vsetin_rfi_l2    shift fast   setup +5.323     u_apb_bridge.req_addr[4]$_DFF_P_            u_regs.update_max[1]$_DFFE_PP0P_
vsetin_rfi_l2    shift fast   hold  +0.069     apb_pwdata[30]                              u_apb_bridge.req_wdata[30]$_DFF_P_
================ ===== ====== ===== ========== =========================================== ============================================

The worst setup paths at the slow corner run from an SRAM's read data to
its read register at both tops and in the four-lane partition, and into the
xcov store's write data in the two-lane partition; every hold minimum
stands on an APB input or an APB-side synchronizer at the tops.

10 Own checks
=============

The project's own checks ran in ``make signoff`` on run 33's layouts at
both lane counts. All passed but the integration tables, which failed on
the top's pin table at both lane counts, because the integration notes
still held the pins of run 32 and d2: the top's pins follow their port
registers along each edge, and moved by up to 171 um. The tables were
written again from run 33 (``make integration-tables
INTEGRATION_TABLES=update``, with LANES=2 as well) and then passed.

=============================== ========================= =========================
check                           four lanes                two lanes
=============================== ========================= =========================
scan shift                      pass, 5,589 and 4,596     pass, 5,291 and 4,605
                                flops on the chains       flops on the chains
four-state reset                pass, no control output   pass, no control output
                                unknown                   unknown
flat insertion, slow            5.014 ns                  5.059 ns
flat skew of clk, slow, fast    0.783, 0.421 ns           0.715, 0.351 ns
flat setup, slow                +0.651 ns                 +0.444 ns
flat hold, fast                 +0.057 ns                 +0.069 ns
clock-path slew, slow           0.275 ns                  0.332 ns
neighbour bf hold, slow, fast   +0.876, +0.506 ns         +0.697, +0.415 ns
neighbour fb setup, slow        +1.490 ns                 +1.152 ns
hand-off read-back              114 of 114                114 of 114
integration tables              fail, then pass           fail, then pass
outline                         pass                      pass
floorplan, outline ratio        1.496 (3234.2 x 2162.2)   1.487 (3102.7 x 2086.6)
floorplan, widest channel       11.3 um                   11.3 um
=============================== ========================= =========================

The floorplan check (scripts/check_floorplan.tcl), which CI runs on the
four-lane placements, was run by hand on the placed databases of all four
levels of run 33 and passed. It read the two-lane levels only after it
learned their names (it took rfi_partition_l2 for a top and stopped on
vsetin_rfi_l2's DEF), which commit d1b9c31 added after run 33.

11 Records
===========

runs/signoff.csv now holds the rows of the four current configurations,
written by run 33. The rows of the ECO configurations of release 1.0.1
(rfi_partition-eco and vsetin_rfi-eco) were last written by run 30
(runs/eco_supply) and are removed.

CI (``.ci/run`` with an empty HOME, on a fresh clone of commit 884a824
and an empty build folder) passed 13 of 13 steps in 5 min 5 s, among
them the four-lane flow through detailed routing at both levels (86 and
107 s), the two-lane bench (55 s) and the four-lane sign-off steps (219
and 304 s). The commits after it change records, documents, the tools
table and the floorplan check's level names.

12 Open and not done
====================

* ``groute_overflow``: the four-lane top's global route ends one track
  over on one edge, within its limit of one edge (section 5). The other
  three levels route globally without overflow.
* scan_mode's diode stands behind a slew buffer in both partitions, so
  its input carries no diffusion in the abstract. Its worst ratio at a top
  is 91.12 against 200 (two lanes, Metal4).
* ``area_recovery``: 194,749 placed cells against at most 180,000, and
  43,424 cells added by layout against at most 28,860.
* The last global-routing edge moved with small changes of placement, and
  the four-lane flat skew (0.783 ns against 0.8 ns) and the two-lane
  insertion (5.059 ns against 5.1 ns) stand close to their limits. Run 33
  met them, and runs e6 and e8 show how a placement change can break the
  skew.
* The filterbank port registers stand at 4.49 to 4.65 ns, under the aim
  of 4.8 to 5.0 ns (section 4.3). No limit is set on that window.
* The neighbour budgets of the flow over-constrain the corner that does
  not bind by up to 0.03 ns, and the beamformer ports keep 0.4 to 0.9 ns
  of hold margin against the beamformer, more than the 0.15 ns aimed at.
* Not repeated with the new tests: the project's gate-level benches under
  tests/gate. Sign-off's own gate simulation ran the new testbench on the
  synthesized and final netlists of all four levels and passed.
* The sky130 references of both lane counts passed design, bench and size
  (SIGNOFF PARTIAL, the other checks not run, as for every synthesized
  reference).
