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
at each step; run 12 is the layout that commit 5b5a293 builds.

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

6 Not run
=========

No whole sign-off run was made on the layouts of commit 5b5a293 in this
work, so the block is signed off only on the layouts of run 9 (commit
9ad7735). Run 12 had sign-off's slack and electrical checks of the top
and the project's flat check started on it; the release run, the handoff
read-back against a whole run, and gate-level simulation of the new bench
runs were not made.
