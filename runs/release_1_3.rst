.. ============================================================================
.. release_1_3.rst : release 1.3, the weight hold ECO
.. ============================================================================

=======================================
Release 1.3 weight hold ECO (run 34)
=======================================

1 Runs
======

Run 34 signs off release 1.3 from commit c6235b0. A clean checkout with an
empty build folder built and signed off both lane counts side by side,
with eight layout threads each, and the release runs followed on the same
build::

    git clone vsetin-rfi rel13 && cd rel13
    ln -s /var/cache/vsetin-rfi/rel13 build
    make THREADS=8 signoff
    make LANES=2 THREADS=8 signoff
    signoff run signoff/CONFIGURATION.toml --release --out build/signoff/CONFIGURATION_release

At four lanes ``make signoff`` rebuilds release 1.2's partition and top,
runs the ECO stage on that top, signs off all three configurations and the
sky130 reference, and runs the own checks of release 1.2's levels and of
the ECO. The two-lane run ended with exit 0. The four-lane run ended with
an error from the hand-off check alone: the partition's three SPEF files
differed from run 33's digests only in the extractor's ``*DATE`` line. Commit
38d05a1 compares a SPEF without that line (scripts/view_digests.sh), and
``make handoff-check`` at that commit then passed on run 34's build
(section 7). Between the two commits only documents and the hand-off check changed.

Release 1.2's four levels came out as in run 33, with every figure of
runs/signoff.csv unchanged, and the partition's hand-off equals release
1.2's.

2 Verdicts
==========

The verdict lines of run 34 are listed below.

::

    SIGNOFF PASS rfi_partition: 29 passed; not applicable: frozen, rebuilt,
      levels, faults, record
    SIGNOFF PASS vsetin_rfi: 30 passed; not applicable: frozen, rebuilt,
      faults, record
    SIGNOFF PASS vsetin_rfi-eco: 31 passed; not applicable: rebuilt, faults,
      record
    SIGNOFF PARTIAL vsetin_rfi_sky130 (not signed off): 3 passed; not run:
      lock, coverage, ... (design, bench and size only)
    SIGNOFF PASS rfi_partition_l2: 29 passed; not applicable: frozen,
      rebuilt, levels, faults, record
    SIGNOFF PASS vsetin_rfi_l2: 30 passed; not applicable: frozen, rebuilt,
      faults, record
    SIGNOFF PARTIAL vsetin_rfi_l2_sky130 (not signed off): 3 passed; not
      run: lock, coverage, ... (design, bench and size only)
    SIGNOFF PASS rfi_partition: 30 passed; not applicable: frozen, rebuilt,
      levels, faults                                       (release)
    SIGNOFF PASS vsetin_rfi: 31 passed; not applicable: frozen, rebuilt,
      faults                                               (release)
    SIGNOFF PASS vsetin_rfi-eco: 32 passed; not applicable: rebuilt,
      faults                                               (release)
    SIGNOFF PASS rfi_partition_l2: 30 passed; not applicable: frozen,
      rebuilt, levels, faults                              (release)
    SIGNOFF PASS vsetin_rfi_l2: 31 passed; not applicable: frozen,
      rebuilt, faults                                      (release)

3 Netlist change
================

The patched RTL was synthesized again (build/vsetin_rfi_eco/synth) and read
beside the released netlist. The resynthesis keeps every released
register's name and adds five: ``u_regs.cfg_hold`` and the sequencer's
``held_int``, ``held_end``, ``held_solver`` and ``deliver_kept``. Its fan-in
cones of the new registers reach back into the beat counters, whose terms
(the start of an integration and the load of the end stamp) the released
netlist already forms at the enables of the sequencer's diagonal-load and
end-stamp clock gates. The ECO therefore taps those terms where they stand
and adds only the gates that the new registers and the broadcast gate need.
flow/eco.tcl finds every net that it joins by query, from register, clock
gate and port names, and stops if a gate that it reads has another form
than expected.

The cells that the ECO added are listed below. No released cell was
removed, resized or moved.

============================ ================ ==============================================
cell                         type             purpose
============================ ================ ==============================================
u_regs.cfg_hold              sg13g2_sdfrbpq_1 CTRL.HOLD, on the CTRL clock gate's output
eco_ctrl_index               sg13g2_nor3_1    address bits 5 to 3 clear, for the CTRL read
eco_not_readback             sg13g2_nand2b_1  register state other than READBACK
eco_ctrl_hold                sg13g2_and4_1    HOLD on a read of CTRL
eco_rdata_hold               sg13g2_or2_1     joins HOLD into read data bit 2
u_sequencer.held_int         sg13g2_sdfrbpq_1 HOLD seen in the integration in progress
eco_held_int                 sg13g2_a21o_1    its next state, cleared at an integration's start
eco_end_load                 sg13g2_nor2_1    the end stamp's load term
eco_held_end_select          sg13g2_mux2_1    takes the mark at a channel's last beat
eco_held_end                 sg13g2_or2_1     adds HOLD in every later cycle
u_sequencer.held_end         sg13g2_sdfrbpq_1 the mark of the channel that ended last
eco_handover                 sg13g2_buf_4     drives the hand-over 1.1 mm west to the
                                              sequencer's corner
eco_held_solver_select       sg13g2_mux2_1    takes the mark at the solver's hand-over
eco_held_solver              sg13g2_or2_1     adds HOLD in every later cycle
u_sequencer.held_solver      sg13g2_sdfrbpq_1 the mark of the channel in the solver
eco_decision                 sg13g2_nor2_1    mark and HOLD both clear
eco_first_beat               sg13g2_nor2b_1   first beat of a broadcast
eco_deliver                  sg13g2_mux2_1    decision at the first beat, kept after it
u_sequencer.deliver_kept     sg13g2_sdfrbpq_1 the kept decision
eco_bcast_valid              sg13g2_and2_2    gated broadcast valid to the input stage's
                                              copies
eco_bcast_valid_n            sg13g2_nand2_1   inverted gated valid to the former stamp's gate
============================ ================ ==============================================

Pins of released cells were joined to new nets in five places: the D pin
of ``u_regs.rdata[2]``, the inputs of ``rebuffer959`` and of partition 0's
broadcast clock gate (the gated valid), one input of the former stamp's
enable gate (the inverted gated valid), and the scan data inputs of the two
chain links that now follow the new registers (``hold16925``, behind
``u_regs.cfg_bypass``, and ``u_regs.out_sat_count[0]``, behind
``u_sequencer.inv_valid_last``). The status bit SOLVER_BUSY and the
previous-valid register keep the solver's own valid.

4 Placement, routing and the frozen figures
===========================================

Each new cell took the nearest run of fill cells in a row that was wide
enough for it, so that no released cell moved. The sequencer's cells stand
at x = 87 to 115 um and y = 213 to 255 um, beside
``u_sequencer.inv_valid_last``, the read-back gates beside
``u_regs.rdata[2]`` and CTRL.HOLD about 40 um from ``u_regs.cfg_bypass``. The
close view below shows the south band's west end with the new registers in
red and the new gates in yellow.

.. image:: vsetin_rfi_eco_cells.png
   :width: 600

The incremental global route and the detailed router rerouted the touched
nets in seconds. The router ended with no violation and the antenna check
found none, so no diode was added. Sign-off's frozen check and the ECO's
goals read as follows.

==================== ======= ============
figure               run 34  goal
==================== ======= ============
cells_added          21      at most 100
cells_removed        0
cells_resized        0
cells_moved          0       at most 0
nets_rerouted        55      at most 400
ports, pins,         0       kept
pin order, outline,  changes
placement
==================== ======= ============

The 55 nets are the 21 new ones and 34 released nets whose pins changed:
the clock, reset and scan enable leaves that took the new registers, the
nets that the new gates read (the address and state bits, the write data
bit, the hand-over, the solver's valid and the previous valid, the start
and end terms of the sequencer), the gated clock of CTRL, and the nets of
the five rejoined pins. The fill taken out for the new cells and put back
around them is not counted by the frozen check. The new clock sinks and
chain links change the netlist and the clock tree, which the [frozen]
table does not keep, so its except list names nothing.

The whole ECO top is shown below, coloured by unit as the other layout
pictures are.

.. image:: vsetin_rfi_eco_layout.png
   :width: 600

5 Worst paths
=============

Sign-off's worst setup and hold path of each mode and corner on the ECO
layout are listed below. None of them passes through a new cell, and
release 1.2's top has the same worst paths in run 34. Their slacks differ
by under 0.5 ps, except shift setup, which falls by 30 to 88 ps (+2.743 to
+2.655 ns at the slow corner), because the ECO's read-back gate loads
``u_apb_bridge.req_addr[4]``.

===== ====== ===== ========== ======================================================
mode  corner check slack (ns) path
===== ====== ===== ========== ======================================================
func  slow   setup +0.654     u_refcov.u_refcov_ram.u_macro/A_DOUT[32] to rdata[32]
func  typ    setup +2.501     fb_data[246] to u_input_stage.g_port[3].data_q[54]
func  fast   setup +3.001     fb_data[246] to u_input_stage.g_port[3].data_q[54]
func  slow   hold  +0.229     apb_pwdata[0] to u_apb_bridge.req_wdata[0]
func  typ    hold  +0.122     apb_pwdata[15] to u_apb_bridge.req_wdata[15]
func  fast   hold  +0.057     apb_pwdata[15] to u_apb_bridge.req_wdata[15]
shift slow   setup +2.655     u_apb_bridge.req_addr[4] to u_regs.update_max[7]
shift typ    setup +4.377     u_apb_bridge.req_addr[4] to u_regs.update_max[7]
shift fast   setup +5.330     u_apb_bridge.req_addr[4] to u_regs.update_max[7]
shift slow   hold  +0.229     apb_pwdata[0] to u_apb_bridge.req_wdata[0]
shift typ    hold  +0.122     apb_pwdata[15] to u_apb_bridge.req_wdata[15]
shift fast   hold  +0.057     apb_pwdata[15] to u_apb_bridge.req_wdata[15]
===== ====== ===== ========== ======================================================

The flat timing check reads the worst hold at the fast corner at a new
register. CTRL.HOLD is clocked from the CTRL clock gate, about 0.33 ns
before the sequencer's leaf, and its path into ``u_sequencer.held_int``
passes one gate, so flat hold there is +0.043 ns, against +0.057 ns for
release 1.2's worst hold path. The flow's own extraction reads the same.

6 Before and after
==================

The four-lane top of release 1.2 (run 33, and again run 34) is compared
with the ECO top below. The partition is the same file in both.

================================= ================== ================== ==================
figure                            limit              release 1.2 top    ECO top (run 34)
================================= ================== ================== ==================
setup, slow, sign-off             0 ns               +0.654             +0.654
hold, fast, sign-off              0 ns               +0.057             +0.057
setup in shift, slow, sign-off    0 ns               +2.743             +2.655
flat setup, slow                  0 ns               +0.651             +0.651
flat hold, fast                   0 ns               +0.057             +0.043
clock insertion, flat             at most 5.1 ns     5.014 ns           5.014 ns
clock skew, flat (clk)            at most 0.8 ns     0.783 ns           0.783 ns
flat bf hold, slow and fast       0 ns               +0.876, +0.506     +0.877, +0.506
clock-path slew, flat             at most 0.40 ns    0.275 ns           0.275 ns
power at the workload             at most 190 mW     185.88 mW          185.90 mW
static IR drop, top               at most 1.5%       0.448%             0.448%
placed cells, top                                    35,993             36,014
placed cells, all levels          at most 180,000    194,749 (open)     194,770 (open)
die area                          at most 7.0 mm2    6.993 mm2          6.993 mm2
wire length, top                                     2,537,088 um       2,539,650 um
router DRC, deck DRC, LVS         none               none               none
antenna                           none               none               none
global routing overflow           none               1 edge (open)      1 edge (open)
================================= ================== ================== ==================

The two open rows keep their causes. The ECO's incremental route added
no overflow to the edge atop the band that release 1.2's global route
left, and the 21 new cells add to the placed cells of release 1.2.

7 Own checks
============

The own checks of run 34 on the ECO layout all passed:

* scan shift: chain 0 holds 3,363 flops (569 at the top) and 4,601 of
  4,601 top scan flops are on the chains; a 96-bit pattern shifted through
  all nine chains with no wrong bit.
* four-state reset: no control output unknown after reset.
* flat timing in both modes at both corners, with the neighbour checks
  (section 6).
* integration tables: all five tables equal the four-lane ones of the
  integration notes, so no pin moved.
* outline and floorplan: no shape past the outline, ratio 1.496, widest
  channel 11.3 um, 811 of 811 pins on their edges.
* hand-off read-back at commit 38d05a1: the partition's views equal
  release 1.2's, and all 90 slack figures of the partition and the ECO top
  agree with sign-off within 0.5 ps.

Release 1.2's levels passed the same checks at both lane counts, as in
run 33.

8 Tests and mutants
===================

The patched testbench's twelve runs pass with the IHP and the sky130
models (19.9 s and 23.2 s in Verilator, scripts/run_bench.sh ECO=1) and in
the four-state simulator (all 16 runs of the four-state script, the reset
runs also from random two-state starts, with both kits' models), and
sign-off's bench, gate simulation (24 of 24, on the resynthesis and the
ECO netlist from three random starts and all ones) and coverage (99.84%
of lines, 99.36% of branches) passed. Sign-off drew 30 and 20 mutants over
the patched RTL and caught all of them, but none fell in the new logic.
Thirteen mutants of the new logic were therefore drawn by hand and run
with the hold run. Ten are caught. Three survive, and no output can show
them:

* The HOLD term of the mark taken at a channel's last beat matters only
  for a HOLD pulse that lies wholly between that beat and the solver's
  hand-over, at most 8 cycles, which two CTRL writes can't make.
* A decision that ignores HOLD's present value and reads only the mark
  differs by one core cycle, inside the interface specification's
  free-order window.
* A former stamp loaded by the solver's own valid differs only for a
  dropped broadcast, which ends no update, and the next delivered
  broadcast reloads the stamp first, since broadcasts are at least 178
  cycles apart and an update ends within 160.

9 CI
====

``.ci/run`` passed 16 of 16 steps in 9 min 43 s on a fresh clone of commit
95a7983 with an empty HOME, while run 34's release runs shared the
machine. The ECO steps took 365 s (lock, design, bench and mutants), 24 s
(the ECO stage on the routed top that the run built) and 7 s (equivalence
of the ECO netlist with the patched RTL). On commit 9cc513f, with the
records of this release, ``.ci/run`` passed 16 of 16 steps in 7 min 19 s
on a fresh clone with an empty HOME and the machine otherwise idle.

10 Not run or open
==================

* A Verilator run of the testbench on the routed IHP netlist with the
  kit's cell models fails every run, on release 1.2's signed-off netlist
  as well, so it is not a check of the project. Sign-off's gate
  simulation, which models the cells from Liberty, stands for it.
* ``area_recovery`` and ``groute_overflow`` stay open (signoff/pending).
* Flat hold at the fast corner is now read at a new register, +0.043 ns
  (section 5).
