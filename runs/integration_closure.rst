.. ============================================================================
.. integration_closure.rst : port arrival, slews, extraction and overflow
.. ============================================================================

=====================================================
Closure for integration: ports, slews and extraction
=====================================================

1 Starting point
================

Both levels gave SIGNOFF PASS on the layouts of top_closure run 9. Read as
a chip team reads it, that layout still clocked the top's fb and bf port
registers at 4.51 to 4.72 ns (slow) against neighbours balanced to 5.1 ns,
set no transition limit, reached detailed routing with 631 tracks of
global routing overflow, and was timed by the flow on parasitics that
differed from sign-off's. The runs below were made on a scratch build of
the same scripts. Runs 10 to 12 are the layouts of the committed scripts
at each step; run 12 is the layout that commit 5b5a293 builds. Runs 14 to
28 follow in sections 6 to 8, and run 28 is the layout that commit 55ed0a0
builds. Its whole sign-off from a clean checkout is run 29
(runs/release_signoff).

2 Port registers against the neighbours
=======================================

scripts/flat_timing.tcl now times fb_* and bf_* once more against a clock
that arrives at 5.1 ns at the slow corner and 2.13 ns at the fast corner
(specification, section 7.3), with the budgets of 3.5 and 3.1 ns and
minimum delays of 0 ns, and fails where a slack is negative. On the run 9
layout it failed, as the case in the design review (R11) foresaw::

    FAIL  func slow  neighbour bf hold at 5.10 ns: worst slack -0.086 ns, u_output_stage.bf_data[321]$_DFF_PP0_/Q to bf_data[321]
    PASS  func fast  neighbour bf hold at 2.13 ns: worst slack 0.016 ns, u_output_stage.bf_data[321]$_DFF_PP0_/Q to bf_data[321]

The filterbank taps now aim 0.28 ns and the east taps 0.24 ns after the
top's clock target, which puts the port registers at about 4.88 ns. The
top's SRAM leads its registers by 0.3 ns in place of 0.4 ns, as the
partition's do, so the spread stays within the skew limit.

====================================== ================ ================
figure (flat check, func)              run 9            run 12
====================================== ================ ================
fb and bf port registers, slow         4.506-4.650 ns   4.853-4.992 ns
bf hold against 5.1 ns, slow           -0.086 ns        +0.179 ns
bf hold against 2.13 ns, fast          +0.016 ns        +0.171 ns
fb setup against 5.1 ns, slow          +1.563 ns        +1.242 ns
clk skew, slow                         0.753 ns         0.752 ns
latest clk sink, slow                  4.938 ns         4.992 ns
====================================== ================ ================

The skew limit is met with 0.048 ns to spare, and the latest sink lies
0.108 ns inside the 5.1 ns insertion limit. Both margins are thin.

3 Transition limits
===================

Section 7.4 of the specification derives 1.26 ns for data and 0.40 ns for
the clock path, and both levels' SDC set them. On the run 9 layout the
flat check, given a copy of the SDC with these limits, failed::

    FAIL  func slow  clock-path slew: 47011 pins, worst 0.627 ns at clock_gate_1/A, 6 over 0.400 ns

After the port changes the pins over the limit were the inputs of the
delay cells at the taps of the band's trunk branch (clock_delay_34, 35 and
37, up to 0.496 ns): one buffer drove 3.2 mm of trunk. The branch is now
repeated every quarter of the die's width. Run 12 read a worst clock-path
slew of 0.275 ns (slow) and 0.204 ns (fast), none over the limit, over
45,941 clock pins.

Sign-off's electrical check on run 10 found 6 data pins over 1.26 ns, the
RESET_B pins of the refcov SRAM's read registers at up to 1.281 ns, on an
inverter that the routed setup repair had put on the reset tree. Design
repair after the routed setup repair with a margin of 20% buffered the
long reset trunk to the east strip and cost 0.49 ns of recovery slack
(run 11, flow +0.060 ns), so the margin stayed at 10% and a second round
repairs on the extracted wires whatever the new routes leave over the
limit. In run 12 the flow counted no slew violation, yet sign-off's
electrical check still failed on the same six pins, so the miss stands in
signoff/pending::

    FAIL  electrical   17 of 19 items passed, 66 s
            fail slew/func/slow_1p08V_125C: 6 pins over; worst u_refcov.u_refcov_ram.rdata[2]$_DFF_P_/RESET_B 1.281 ns (at most 1.26)

The cause of the difference between the two counts was not found. Run 12
passed sign-off's slack check with setup +0.631 ns and hold +0.201 ns.

4 Extraction as sign-off's
==========================

The hand-off read-back check showed the flow's SPEF timing 0.05 to 0.34 ns
away from sign-off. The flow's extraction held 1.52 Mohm over 170,426
resistors in the partition, sign-off's 7.08 Mohm over 222,410. Two causes
were found: the platform's RC script gives the cuts 2 ohms, which lands in
the technology layers that extraction reads, and the extraction was handed
to the timer in its reduced form. The flow now sets the LEF's cut
resistances (20 ohms on Via1 to Via4) before it extracts and writes the
whole network, and its partition extraction then equals sign-off's
resistance. The partition's routed hold fell from +0.090 to +0.025 ns in
the flow's own figure, so the partition is now repaired on its extracted
wires as the top is (setup margin 0.1 ns, hold margin 0.1 ns).

================================= ============ ============ ============
figure, partition                 run 9        run 10       sign-off
================================= ============ ============ ============
extracted resistance              1.52 Mohm    7.08 Mohm    7.08 Mohm
setup, slow (flow)                +0.717 ns    +0.728 ns    +0.736 ns
hold, fast (flow)                 +0.090 ns    +0.101 ns    +0.096 ns
================================= ============ ============ ============

The sign-off column is run 10's partial sign-off run (slack, electrical,
clocks and sdc, all passing).

5 Global routing overflow of the top
====================================

Run 9's 631 tracks lay as follows: 542 horizontal in the south band
between x = 400 and 800 um, where the solver's register file and its
repair buffers make up most of the nets on the overflowing edges, and 88
vertical in the west strip beside the pins of partitions 0 and 1. The
layout picture shows solver cells in the west strip beside partition 0.
Two attempts were made at the cause, each on top of run 10's clock
changes (634 tracks):

=== ================================================================ ==========
#   attempt                                                          overflow
=== ================================================================ ==========
a   fb and bf pins level with the partitions' sample and output pins  1,196
b   copy registers fixed beside their partition's pins                1,617
=== ================================================================ ==========

Both moved the overflow into the west strip at the pins of partition 1,
where the element buses, the reference copies and the vertical buses to
the other partitions then met, and both were taken back. Run 12 reaches
detailed routing with 174 tracks of overflow, and detailed routing ends
with no violation. The overflow is not brought to zero.

6 Constant nets and the electrical miss
=======================================

The six RESET_B pins of run 12 belong to registers without a reset.
Synthesis ties the RESET_B pin of every such register to one tie cell (1,596
pins at the top, 847 in the partition). Timing-driven global placement
buffered these constant nets into trees of 337 to 380 buffers and
inverters, and design repair kept 219 of them in the partition and 356 at
the top. The flow's timer propagates no slew on a net that carries a
constant, so no repair saw these trees, while sign-off's electrical check
reads their slews. An inverter of one tree drove the six pins at 1.281 ns.

The placement stage now takes these trees out after global placement (339
cells in the partition, 362 at the top in run 20), connects their loads
back to a tie cell of their value, and design repair then gives the loads
tie cells of their own. The same blind spot held for ``scan_mode``, which
the flow's constraints hold at 0. With the trees gone, sign-off read
``u_partition_1/scan_mode`` at 1.45 ns against the partition pin's limit of
1.254 ns (run 14). Design repair and the routed slew count now run with that
case analysis lifted.

Two more misses came with these changes and were fixed at their cause:

* Setup repair took the port buffer of the partition's ``rst_n`` out and
  hung the retiming register on the port beside a new buffer, which
  sign-off's port buffer check failed (run 16). The port nets are now held
  after the port buffers are placed.
* The own drivers of the pclk clock gates stood beside the gates, so the
  pclk port's driver carried the wire to a gate 485 um inside the die, at
  0.73 ns of slew against the clock limit of 0.40 ns (run 14, flow
  report). Where the clock port is the tap, the own driver now stands at
  the port.

7 Clock balance after the changes
=================================

Each of the changes above moved the top's placement, and the clock arrival
of the port registers and of the refcov's gated trees moved with it by up
to 0.3 ns. The flat check then failed (run 16)::

    FAIL  func slow  insertion: latest 5.158 ns at u_output_stage.bf_data[135]$_DFF_PP0_/CLK (late arrival 5.415 ns), limit 5.1 ns
    FAIL  func slow  skew of clk: 0.976 ns, 4.182 ns at u_partition_2/u_weight_ram.u_macro/A_CLK to 5.158 ns at u_output_stage.bf_data[135]$_DFF_PP0_/CLK, limit 0.8 ns

The beamformer port registers lay at 5.012 to 5.158 ns and the partitions'
SRAM clock pins at 4.182 to 4.288 ns, early of their window of 4.25 to
4.40 ns. The east strip's taps now aim 0.09 ns after the top's target in
place of 0.24 ns, and the partition taps 0.37 ns in place of 0.3 ns.

The refcov bank gates' trees (368 registers each) then came out at a mean
of 5.061 and 5.161 ns once routed, 0.2 to 0.3 ns later than in run 17,
although they were balanced to the same target on estimated wires, and
the latest sink reached 5.200 ns (run 18). The routed repair stage now
trims these trees: where a gated tree's routed mean at the slow corner lies
above 4.85 ns, cells of the gate's own delay chain are taken out, the one
whose delay lies nearest the excess first, and the top is routed and
extracted again before the repair. In run 20 six cells came out of six
chains. The bank 1 gate's chain held one cell only, so that tree stayed
0.124 ns above the ceiling and held the latest sink. In run 25, on the
layout of section 8, one cell came out.

The table gives the flat check's figures at the slow corner for the runs
named (register and SRAM figures are mid arrivals of each group).

========================== =========== =========== =========== =========== ===========
figure (flat, func, slow)  run 12      run 16      run 18      run 20      run 28
========================== =========== =========== =========== =========== ===========
latest clk sink            4.992 ns    5.158 ns    5.200 ns    5.064 ns    5.005 ns
clk skew                   0.752 ns    0.976 ns    0.934 ns    0.797 ns    0.688 ns
fb port registers          4.853-4.906 4.869-4.996 4.767-4.807 4.766-4.806 4.847-4.902
bf port registers          4.914-4.992 5.012-5.158 4.970-5.021 4.990-5.042 4.739-4.815
partition SRAM clock pins  4.239-4.332 4.182-4.288 4.266-4.403 4.267-4.405 4.318-4.411
bf hold against 5.1 ns     +0.179 ns   +0.364 ns   +0.490 ns   +0.509 ns   +0.386 ns
========================== =========== =========== =========== =========== ===========

The port registers and SRAM clock pins still move by up to 0.2 ns from one
layout to the next, since the trees are balanced on estimated wires. The
windows of section 7.3 of the specification are targets; the insertion,
skew and neighbour checks that bind passed in run 28 with 0.095, 0.112
and 0.386 ns to spare.

8 Partition scan output, clock repeaters and the reset source
=============================================================

The first whole run of these scripts (commit b88f606, run 21) failed the
project's reset check on the partition::

    FAIL  scan_out: 64 cycles after reset, 58 unknown, first 0x at 211.8 ns

Chains are stitched by place, and with the new placement chain 0 ended on
a register without a reset. The partition's scan_out was first gated with
scan_mode, as the top's is. The flow holds scan_mode at 0, so it no longer
timed the chain end, and sign-off read its output hold in shift mode at
-0.244 ns (fast, run 22). Two delay cells in front of the gate mended that
(run 25), but the second whole run (commit 5f5a543, run 26) then failed
sign-off's check of unconstrained endpoints at the top, on the eight top
scan flops behind the partitions' scan_out: the timing views are written
with scan_mode at 0, so they held no arc to scan_out. scan_en, which the
views and the flow leave free, now gates the partition's scan_out, the
path is timed and repaired in the flow as before, and the delay cells are
gone (run 27). scan_out is low after reset, since scan_en is.

The new partition views moved the top, and the flat check then read one
clock pin over the limit (run 23)::

    FAIL  func slow  clock-path slew: 46515 pins, worst 0.421 ns at clkbuf_1_0_0__00631_/A, 1 over 0.400 ns clkbuf_1_0_0__00631_/A

The tree of the sequencer's solver stamp gate carried 1.4 mm of wire from
its root buffer to one branch. Sizing the buf_8 up to a buf_16 left the
pin over the limit (run 24), since the wire sets the slew. The routed
repair now puts a repeater half way along any clock wire whose load reads
over the limit, and in run 25 the worst clock-path slew was 0.302 ns.

In run 27 sign-off's recovery check missed by 9 ps at seven RESET_B pins
of the east strip::

    fail recovery/func/slow_1p08V_125C: -0.009336 ns (at least 0), u_core_reset.stage_2$_DFF_PN0_/Q to u_output_stage.bf_data[383]$_DFF_PP0_/RESET_B; 7 of 3076 endpoints miss, by 0.06454 ns in all

Global placement had put the reset synchronizer's last stage and the scan
bypass mux in the middle of the south band, by their loads, 1.9 mm from the
reset trunk's root, and 17 repeaters (2.4 ns) carried the reset back to the
root. They are now placed at the root, and in run 28 the flow's worst
recovery slack was +1.17 ns.

9 Whole sign-off and what was not run
=====================================

The layouts of run 28 were signed off whole from a clean checkout in run
29 (runs/release_signoff): SIGNOFF PASS at both levels, in the recording
and in the release runs, and every own check passed. The global routing
overflow of the top stands at 457 tracks (section 5), the windows of the
specification's section 7.3 are not all held (section 7), and the scratch
runs between 12 and 28 had partial sign-off runs only. The project's
four-state simulation runs were not repeated on these netlists.
