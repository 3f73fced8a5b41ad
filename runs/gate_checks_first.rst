.. ============================================================================
.. gate_checks_first.rst : first scan, reset and flat timing checks
.. ============================================================================

=========================================
First runs of the scan and reset checks
=========================================

1 Inputs
========

The scan shift and reset checks ran on the partition's routed netlist
(``build/rfi_partition/layout/final.v``, 5,513 scan flip-flops, three
SRAMs) and on the top's placed netlist with its nine chains stitched
(``place.v``, 4,660 scan flip-flops), linked with the routed partition. The
top's synthesized netlist was used for a first reset run. Both checks
simulate in four states from X with the kit's cell and SRAM models.

2 Scan shift
============

Each chain was traced through the netlist, then 96 random bits were shifted
through all chains at once at 40 ns and compared at scan_out after exactly
the traced length. The traced lengths agree with the stitching step's log.

The table lists the first results. The partition was routed twice while
the checks were written. The second routing (5,637 scan flip-flops, chains
stitched by nearest neighbour) spread the same registers over both chains.

============================ ========== =============== ===========================
chain                        flops      shift           cause
============================ ========== =============== ===========================
partition 0, first routing   2,757      96 of 96 right
partition 1, first routing   2,756      all X           weight SRAM read registers
partition 0, second routing  2,818      all X           the same (18 registers)
partition 1, second routing  2,819      all X           the same (30 registers)
top 0, 4, 6                  3,329      96 of 96 right  (first partition routing)
top 1, 3, 5, 7               3,326-8    all X           partition chain 1
top 2                        3,329      all X           refcov SRAM read registers
top 8 (pclk)                 86         96 of 96 right
============================ ========== =============== ===========================

Partition chain 1 holds the 48 read registers of ``u_weight_ram``. They are
clocked through ``u_weight_ram.u_capture_gate``, whose test enable is tied
low, and its enable (``read_done``) is itself a chain flop, so in shift the
gated clock is unknown and the chain loses its data::

    FAIL  block chain 1: 48 flops clocked through u_weight_ram.u_capture_gate.u_cell, whose test enable is tied low
    FAIL  shift 1: 96 bits compared after 2756 cycles, 96 wrong, first at cycle 2757 (x for 1)

The partition's exclusion pattern ``*_ram_*.rdata*`` matches the xcov SRAMs
(``u_xcov_ram_0``) but not ``u_weight_ram``. At the top no pattern covers
the read registers of ``u_refcov.u_refcov_ram``, and 64 of them sit on
chains 1 and 2. With the gate held open by a force in a scratch copy of the
testbench, partition chain 1 shifted all 96 bits correctly, so the chain is
sound apart from those registers. The fix is to keep every SRAM read
register out of the chains at both levels, as the specification requires.

A copy of the partition netlist with the scan input of one flop on chain 0
left open (``u_weight_former.mul_delay_0[10]``) failed as it should::

    FAIL  chain 0: no scan input after u_weight_former.p_hold[2]$_DFF_PP0_
    FAIL  scan flops on the chains: 2756 of 5513

The kit's cell models run in Verilator but hold every flip-flop output at 0,
because their data and clock reach the primitives only through the specify
block's delayed signals. The checks therefore use the four-state simulator.

3 Reset
=======

Both resets were held low for 160 ns from time 0 with the clocks at a random
phase, strobes low and data random, and the control outputs were sampled at
every falling edge of their clock for 64 clk or 26 pclk cycles after the
release. The table lists the results.

=========================== ======== ========================================== ========
netlist                     seeds    outputs                                    unknown
=========================== ======== ========================================== ========
partition, routed           1, 2, 3  out_valid, wgt_done, rbk_ack, sts_*,       0
                                     scan_out
top, synthesized            1        bf_valid, apb_pready, apb_pslverr,         0
                                     scan_out
top, placed and stitched    1, 2, 3  the same                                   0
=========================== ======== ========================================== ========

Without a reset the same testbench saw wgt_done, rbk_ack, sts_weight_sat and
scan_out unknown, so the run does start from X. A copy of the partition
netlist with the input of the out_valid driver left open failed::

    FAIL  out_valid: 64 cycles after reset, 64 unknown, first x at 164.7 ns

The top's first routed netlist (4,660 scan flip-flops, linked with the
second partition routing) also passed at seed 1, and its scan shift failed
on chains 0 to 7 for the same cause: 48 weight SRAM read registers in each
partition and 64 refcov SRAM read registers on top chains 6 and 7. Only
chain 8 shifted correctly.

4 Flat timing
=============

The top's first routed netlist and its extraction were linked with the
second partition routing, whose extraction was read once for each of the
four instances. Every loaded net was annotated. Slack, clock insertion and
skew were taken in one session for each mode and corner, with arrivals
midway between the early and the late derated arrival. The table lists the
results.

============= ========= ========= =========== ========== ========= =========
mode, corner  setup     hold      insertion   skew, all  skew clk  skew pclk
============= ========= ========= =========== ========== ========= =========
func, slow    -3.245    0.017     4.824       4.271      1.277     0.709
func, fast    -2.070    -0.058    2.190       1.948      0.643     0.315
shift, slow   -6.915    0.017     4.824       4.271      1.277     0.709
shift, fast   0.597     -0.058    2.190       1.948      0.643     0.315
============= ========= ========= =========== ========== ========= =========

All figures are in ns. The limits are 0 for slack, 5.1 ns for insertion at
the slow corner and 0.8 ns for skew. Four causes stand behind the misses.

* In func mode, every scan input is timed to the first flop of its chain
  with the 9 ns budget against the 7.843 ns clock, because the case
  analysis on scan_en does not remove the scan flops' SCD checks::

      Startpoint: scan_in[7] (input port clocked by clk)
      Endpoint: u_refcov.r_word[40]$_DFF_PP0_
      -3.245   slack (VIOLATED)

  The func mode of the top's SDC needs the same setup exception for these
  paths as the flow mode, with its reason. Their hold miss of 0.058 ns at
  the fast corner (scan_in[0] to ``u_solver.g_register[2].value[17]``)
  stands in shift mode too, where it is real.

* In shift mode, scan_mode hands rst_n to every register, and the 6 ns
  bound on rst_n then covers the whole reset tree, which only the flat
  view shows inside the partitions (12.59 ns to
  ``u_partition_3/element_hold[56]``, a chain of about 70 buffers).

* The pclk tree has no insertion target. Its 94 registers are clocked at
  0.55 to 1.26 ns at the slow corner, against 3.55 to 4.82 ns for clk, so
  the skew over every flop fails and the APB port registers lie far from
  their window.

* The clk tree spreads 1.28 ns at the slow corner. The partitions' SRAM
  clock pins arrive at 3.55 to 3.75 ns and their other flops at 3.79 to
  4.63 ns, about 0.6 ns earlier than the windows, while the top's own flops
  reach 4.82 ns.

The windows of the specification (section 7.3) were reported as targets.
The table gives the spread of each group at the slow corner in func mode.

=============================== ======= ============== ============== =========
group                           sinks   window (ns)    arrival (ns)   outside
=============================== ======= ============== ============== =========
SRAM clock pins                 13      4.25 to 4.40   3.547 to 4.288 12
SRAM output registers           768     4.70 to 4.80   3.966 to 4.764 704
other partition flops           22,356  4.45 to 4.80   3.785 to 4.631 19,234
top port registers              797     4.80 to 5.00   0.555 to 4.724 797
other top flops                 3,811   4.45 to 5.00   0.553 to 4.824 11
=============================== ======= ============== ============== =========

The SDC sets no clock-path slew limit, so the clock-tree slew was not
measured. The pin walk was tried on a scratch copy of the SDC with a limit
of 0.5 ns, on an earlier top placement, and read 47,429 clock-tree pins.

5 Not run
=========

The flat timing read the flow's own extraction, one nominal set for both
corners, since the sign-off extractions for each corner did not exist yet.
The top was routed again while these checks ran, so its figures belong to
that first routing only.
