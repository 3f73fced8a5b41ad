.. ============================================================================
.. top_closure.rst : top setup and die area closed
.. ============================================================================

==============================
Top setup and die area closed
==============================

The landed top missed setup by 0.244 ns on the solver's multiplier chain
and had a die of 7.19 mm2. Both came from the clock tree and the outline,
not from the RTL, which was left as it was. Each row below is a layout of
both levels rebuilt by the flow, with sign-off run on timing alone
(``--only slack``), one mode and corner a session, as the whole run does.

1 Setup
=======

In the landed tree every south tap of the top carried about 3 ns of delay
cells of its own, below the point where launch and capture clocks part, so
the 5% derates took about 0.3 ns from every path between two taps. The
clock tree now puts delay that a whole subtree lacks on the trunk node
above it. The deepest gate tree (the refcov bank gate) still set the south
node's common delay 1.4 ns short of what the taps needed, so the trunk
branches below a node get a chain of their own with a trunk buffer at its
end. On the failing path of run 0 the clocks now part after 3.46 ns of
common trunk.

Two more causes showed on the way. Sign-off read a register path 0.45 ns
worse than the flow, since it scales the extracted capacitance by 1.12 at
the slow corner and 0.88 at the fast one; the flow now scales its own
extraction alike, and the routed repair stage repairs setup as well as hold
on those wires. Setup repair had strung 60 rebuffer cells along the core
reset, which spans the die, and recovery then missed at the west strip by
0.071 ns; the reset nets now keep the buffer tree of design repair.

=== ============================================================= ========== ========== ==========
#   layout                                                        die (mm2)  setup (ns) hold (ns)
=== ============================================================= ========== ========== ==========
0   as landed (runs/top_signoff)                                  7.19       -0.244     +0.111
1   common delay on the trunk                                     7.19       +0.028     +0.198
2   partition at the balanced goal, band 300 um, branch chains    6.993      -0.004     +0.177
3   as 2, extraction scaled by corner, routed setup repair        6.993      +0.200     +0.046
4   as 3, top trees at 4.45 ns, partition SRAM lead 0.3 ns        6.993      -0.071     +0.025
5   as 4, reset trees held                                        6.993      +0.266     +0.084
6   as 5, filterbank taps, partition taps 0.3 ns later            6.993      -0.034     +0.154
7   as 6, routed setup margin 0.35 ns                             6.993      +0.199     +0.157
8   as 7, reset trees held only around setup repair               6.993      +0.485     +0.190
=== ============================================================= ========== ========== ==========

The whole sign-off of run 7 failed the electrical check: the reset nets,
held from placement on, kept what design repair had left at placement, a
buffer with a fanout of 179 and 2.574 ns of slew at the filterbank
registers' resets against 2.507 ns.

::

    fail fanout/func/slow_1p08V_125C: 5 pins over; worst fanout10676/X 179 (at most 8)
    fail slew/func/slow_1p08V_125C: 69 pins over; worst u_input_stage.in_data[228]$_DFF_PP0_/RESET_B 2.574 ns (at most 2.507)

In run 8 the reset nets are held only while setup is repaired, and the
electrical check passes. The whole run of run 7 was stopped during DRC.
An earlier whole run, on run 5, had two errors of its own: LVS found no
sign-off of the partition, because both levels ran side by side and the
top reached LVS first, and the IR drop sources of the configuration lay
on the old die's edge, 40 um outside the new one. The sources are now
generated again from the grid, and the partition is signed off first.

Run 6 missed on two refcov bank registers, ``u_refcov.acc_bank_q`` to
``u_refcov.g_bank[0].slots[0][3][22]``, through a string of ``sg13g2_inv_2``
rebuffer cells each driving 90 to 210 fF. The flow read +0.22 ns there;
with the routed setup margin at 0.35 ns the routed repair sized them up.

Run 2 missed on one endpoint, ``u_apb_bridge.req_addr[5]`` to
``u_regs.rdata[8]`` under its 7 ns bound, through a ``sg13g2_nand3_1``
driving 103 fF and two hold cells:

::

    _22911_/Y (sg13g2_nand3_1)      1.4325    5.6192   102.76 fF
    hold27835/X (dlygate4sd2_1)     0.7808    6.3999
    slack                                    -0.0039

Timed in the flow on the flow's own extraction the same path had +0.449 ns,
and on sign-off's extraction -0.006 ns, which led to the scaled extraction
of run 3.

2 Die area
==========

Narrower strips and band overflowed global routing, where the references,
the inverse and the readback run up and down the west strip and turn into
the band. The partition's outline follows its cell area at 63% of the area
that its SRAM strip leaves free, and the speed goal of synthesis, which
works past the clock, gave it 3.5% more cell area than the balanced goal at
high effort. With the balanced goal the partition is 2969.76 x 453.60 um
(1.347 mm2) and its routed setup slack at sign-off is +0.733 ns.

=== =========================================================== ========== ============ ===========================
#   change                                                      die (mm2)  overflow     result
=== =========================================================== ========== ============ ===========================
a   strips 170 and 62 um, band 283.5 um                         7.011      3,275        not routed
b   strips 190 and 64 um, band 266 um                           6.997      6,381        not routed
c   balanced partition, strips 200 and 64 um, band 300 um       6.993      305          routed, run 2 above
=== =========================================================== ========== ============ ===========================

The overflow of a and b lay at the corner of the west strip and the band
and in the east strip beside partitions 0 and 1. The committed layout
(run 5) has 738 tracks of overflow at global routing, and detailed routing
ends with no violation.

3 Flat clock arrival
====================

The project's flat timing check (scripts/flat_timing.tcl, slow corner,
func mode) read the following on each layout.

=========================== ============ ============ ============ ============ ============
figure                      landed       run 1        run 5        run 7        run 8
=========================== ============ ============ ============ ============ ============
clk skew                    1.371 ns     1.209 ns     0.879 ns     0.594 ns     0.614 ns
latest clk sink             4.98 ns      4.877 ns     4.785 ns     4.855 ns     4.871 ns
earliest clk sink (SRAM)    3.61 ns      3.668 ns     3.906 ns     4.261 ns     4.257 ns
partition flops             n/a          3.91-4.55    4.15-4.52    4.53-4.78    4.53-4.80
top flops (not ports)       n/a          4.51-4.88    4.40-4.79    4.55-4.86    4.52-4.87
top port registers          n/a          4.51-4.73    4.42-4.71    4.57-4.76    4.58-4.79
=========================== ============ ============ ============ ============ ============

Up to run 5 the filterbank port registers shared the partitions' taps, and
the tree builder set those taps by the partitions' latest flops from their
timing views, so the partitions centred about 0.27 ns ahead of the top's
own trees. In run 7 the filterbank registers have taps of their own, and
the partition taps aim 0.3 ns after the top's target. With the scaled
extraction and the top's trees at 4.6 ns, the latest sink had read
5.114 ns, over the insertion limit, which is why the top's target went to
4.45 ns in run 4.

In runs 7 and 8 every SRAM clock pin and every partition flop lies within
the windows of the specification's section 7.3. In run 8 the top's port
registers lie 0.01 to 0.22 ns ahead of their window of 4.80 to 5.00 ns, and
the SRAM output registers up to 0.11 ns ahead of theirs; the windows are
targets that the check reports, and the skew and insertion limits hold at
both corners and in both modes (fast corner: skew 0.287 ns, hold +0.080
ns). On run 9 (section 5) the reset trunk moved the trees a little: 7 of
13 SRAM clock pins (4.186 to 4.421 ns) and 88 of 22,356 partition flops
(up to 4.867 ns) lie outside their windows, and the top's port registers
lie at 4.506 to 4.723 ns. The partition's own mean latency is 3.52 ns at the slow corner,
0.02 ns over the 3.5 ns that section 7.3 budgets inside it.

4 Whole sign-off
================

Run 8 was signed off whole (SIGNOFF PASS at both levels), but its top
netlist could not be rebuilt from a clean clone (section 5). The
committed layout is run 9: the partition was signed off whole first and
then the top, each with ``signoff run --record``, and both gave SIGNOFF
PASS, in 24 and 21 minutes.

::

    SIGNOFF PASS rfi_partition: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
    PASS  slack        42 of 42 items passed, 104 s
    PASS  drc          3 of 3 items passed, 1280 s
    SIGNOFF PASS vsetin_rfi: 30 passed; not applicable: frozen, rebuilt, faults, record

The figures of the top's runs are below; runs/signoff.csv holds those of
run 9.

=============================== ==================== ====================
figure                          run 8                run 9
=============================== ==================== ====================
die                             6.993 mm2            6.993 mm2
synthesized top cells           25,886               25,959
setup slack, slow               +0.485 ns            +0.436 ns
hold slack, fast                +0.190 ns            +0.036 ns
clock latency, skew (slow)      4.78 ns, 0.49 ns     4.78 ns, 0.69 ns
port skew                       0.25 ns              0.37 ns
power, workload                 224.5 mW             220.8 mW
static IR drop                  0.393%               0.371%
coverage, lines and branches    99.8%, 99.5%         99.8%, 99.5%
mutants caught                  93.3%                93.3% (control 95%)
global route overflow           798                  631
router and deck violations      0 and 0              0 and 0
=============================== ==================== ====================

The project's own checks passed on run 9: scan shift through all nine
chains of the top and both chains of the partition, no control output
unknown after reset at either level, and flat timing at the slow and fast
corners in both modes (section 5). A fresh clone's CI run of the same
commit passed all 12 steps in 13.5 minutes, and its layouts of both levels
equalled the signed-off DEF files byte for byte.

5 Clean rebuild
===============

A fresh clone's CI run of run 8's commit failed its flow gate on the top:

::

    FAIL  vsetin_rfi:flow_slack_setup     negative setup slack: worst -0.164 ns

The clone built a different top netlist. The top's synthesis read the
partition's slow view when one existed but did not depend on it, so the
build of run 8 kept a top netlist synthesized against the view of the
speed-mapped partition early in this work, while the clone synthesized
against the final view (25,964 cells against 25,891, estimated slack
-0.88 ns against -0.41 ns). The view is now a source of the top, hashed
with its RTL and constraints, and a clean build and an incremental one give
the same netlist (the same checksum as the clone's).

On that netlist the core reset missed recovery at the east strip by
0.16 ns. Global placement and design repair had buffered it as a tree of
976 buffers, with a chain of 60 cells along its longest branch. The
placement stage now takes those buffers off and puts a buffer at the place
of each node of the clock trunk, with every register on the nearest tap,
and design repair builds the trees below the taps. Recovery then had
+1.09 ns in the flow, and the reset trees held during setup repair stop
at the scan bypass mux instead of following later muxes into the data.

=== ============================================================= ========== ========== ==========
#   layout                                                        die (mm2)  setup (ns) hold (ns)
=== ============================================================= ========== ========== ==========
9   clean netlist, reset trunk (committed, signed off whole)      6.993      +0.436     +0.036
=== ============================================================= ========== ========== ==========

Flat timing on run 9: skew 0.753 ns at the slow corner (from 4.186 ns at
the refcov SRAM to 4.938 ns at a partition copy register in the west
strip) and 0.312 ns at the fast corner, insertion 4.938 ns, setup
+0.456 ns, hold +0.080 ns at the fast corner. The skew keeps only 0.047 ns
of margin to its limit. The GDS is now written without time stamps, so
that a rebuilt layout streams to the same bytes and a partition signed off
once stays the same file for the top's checks.

6 Not checked here
==================

The slack-only runs do not judge DRC, LVS, power or the other checks; the
whole sign-off of the committed layout is recorded in runs/signoff.csv and
runs/index.rst. Rows 1 to 6 were not run whole. Runs 6 and 7 were
built in a scratch folder at 4 threads from the clock tree on, the others
at 8 threads; the layout of run 7 came out the same at 8 threads, to the
byte in the partition and to the reported area and slack in the top.
