.. ============================================================================
.. release_notes.rst : vsetin-rfi release 1.0
.. ============================================================================

==============================
vsetin-rfi release 1.0 notes
==============================

1 Release
=========

Release 1.0 of vsetin-rfi holds the layouts of commit 55ed0a0 of this
repository, with the hand-off rules of commit 648db07. It holds the frozen RTL (last changed at commit 59f361a), the constraints of
both levels and modes, the layout scripts and settings, the testbench and
its cases, and the sign-off configurations with the specification's
locked limits. The hand-off views are not committed. A clean checkout with
an empty build folder rebuilds them with ``make signoff`` and
``make handoff`` (README, section Use), and doc/integration.rst lists
them. ``make handoff`` needs the sign-off runs of ``make signoff`` first,
since it delivers their extraction.

The release was signed off in run 29 (runs/release_signoff): a clean
checkout of the commit, built from an empty build folder, signed off with
``make signoff``, which records the figures in runs/signoff.csv, and then
with ``signoff run --release`` at each level on the same build. The
hand-off read-back was run again at commit 648db07, which changed only the
hand-off rules.

2 Sign-off
==========

The verdicts of the sign-off command in run 29 are listed below.

============== ==================== ==================== =====================
level          recorded run         release run          checks
============== ==================== ==================== =====================
rfi_partition  SIGNOFF PASS         SIGNOFF PASS         28 passed, release 29
vsetin_rfi     SIGNOFF PASS         SIGNOFF PASS         29 passed, release 30
sky130 ref.    SIGNOFF PARTIAL      not a release level  design, bench, size
============== ==================== ==================== =====================

The project's own checks ran on the same build, with the results below.

====================================== ======== =========================================
own check                              result   figure
====================================== ======== =========================================
scan shift, 11 chains                  PASS     96 bits through each chain, none wrong
reset, control outputs                 PASS     all known within 64 cycles
flat timing, 2 modes x 2 corners       PASS     insertion 5.005 ns, skew 0.688 ns
ports against neighbours at 5.1 ns     PASS     smallest slack +0.270 ns (bf hold, fast)
clock-path slew                        PASS     0.317 ns against 0.40 ns
hand-off read-back                     PASS     114 figures within 0.5 ps
integration tables                     PASS     pins, straps and SRAM ties
====================================== ======== =========================================

3 Figures against the targets
=============================

The figures of the release against the specification's targets are
listed below, all from run 29.

=================================== ================== ==============================
target                              limit              measured
=================================== ================== ==============================
setup, slow, partition and top      0 ns               +0.718 ns, +0.557 ns
hold, fast, partition and top       0 ns               +0.104 ns, +0.177 ns
flat setup and hold                 0 ns               +0.549 ns, +0.106 ns
clock insertion, flat, slow         at most 5.1 ns     5.005 ns
clock skew, flat, slow              at most 0.8 ns     0.688 ns
die area, top and partition         7.0, 1.35 mm2      6.993, 1.347 mm2
static IR drop, top and partition   at most 1.5%       0.331%, 0.103%
latency, beat, weight update        20, 4, 384 cycles  13, 4, 326 cycles
cells, whole block                  about 138,000      151,047 synthesized,
                                                       208,767 placed
SRAMs                               13                 13
DRC, LVS, router violations         none               none
=================================== ================== ==============================

4 Changes since the last signed-off layout
==========================================

The last layouts signed off before this release were those of commit
9ad7735 (runs/top_closure, run 9). The changes since are recorded in
runs/integration_closure and are listed below.

* The fb and bf port registers are clocked inside their window against
  neighbours balanced to 5.1 ns, and the flat check times the port budgets
  against those neighbours.
* Both levels hold transitions to 1.26 ns on data and 0.40 ns on the clock
  path (specification, section 7.4).
* The flow extracts its parasitics as sign-off does and repairs both
  levels on their routed, extracted wires.
* Constant nets carry no buffer trees, and design repair sees scan_mode.
* The partition's scan_out is forced low outside shift.
* Gated clock trees that come out late once routed are trimmed, and long
  clock wires get repeaters, in the routed repair stage.
* The hand-off folder, stand-alone SDC files per mode and corner, and the
  integration notes' pin, strap and SRAM tables.

5 Open items and weaknesses
===========================

Nothing stands in signoff/pending. The items below were not run, are
unmet targets of the project's own, or are weaknesses found while reading
the results.

* Global routing of the top ends with 457 tracks of overflow on 404 edges
  before detailed routing, which ends with no violation
  (runs/integration_closure, section 5).
* Equivalence is proved with scan held off and does not compare scan_out,
  and 488 of 18,243 compare points of the partition and 248 of 15,635 of
  the top rest on random simulation (runs/release_signoff, section 6).
* The deck DRC treats the SRAMs and, at the top, the partition as black
  boxes, and density is not checked.
* The clock arrival at the port registers and the SRAMs moves by up to
  0.2 ns between layouts, because the trees are balanced on estimated
  wires. The beamformer port registers lie up to 0.06 ns before their
  window of the specification's section 7.3, which is a target.
* The memories have no test access: the SRAMs' BIST pins are tied off and
  their read registers are outside the chains. scan_en reaches the flops
  without scan_mode, and capture is not a mode of the constraints
  (doc/integration.rst, sections 6 and 7).
* The top's VSS straps on TopMetal1 run 0.63 um past the die's south and
  north edges, and the VSS strap on TopMetal2 at the north edge reaches
  neither side edge (doc/integration.rst, section 5).
* Mutant survivors 6, 19 and 23 of the partition's draw and 92 of the
  top's control draw stand with written reasons (runs/coverage_mutants).
* The sky130 reference is a synthesized netlist only, judged on design,
  bench and size.
* The project's four-state simulation runs were not repeated on the
  release netlists.
