.. ============================================================================
.. release_notes.rst : vsetin-rfi releases 1.0 to 1.3.1
.. ============================================================================

=========================
vsetin-rfi release notes
=========================

1 Release 1.3.1
===============

Release 1.3.1 mends three defects of the RTL at both lane counts. A new
integration whose beats overrun no longer drops or tears the update of the
integration before it, BYPASS is taken once for each beat, and elaboration
refuses a lane count that is not built. The partition changes, so every
level is laid out again from the sources. The weight hold of release 1.3
is now part of the four-lane RTL, and the ECO that added it takes no part
in the build (eco/README.rst). Run 35 built and signed off all four levels
from commit 8d1054d (runs/release_1_3_1).

1.1 Changes
-----------

* Function: the solver's take of a channel guards that channel's C for
  269 cycles from its last beat. A burst of the channel that ends sooner
  is not added into C or R, and the channel is left out of the integration
  in progress, keeps its weights and counts SOLVE_MISS at its last beat of
  that integration. Only an integration whose beats overrun can leave a
  channel out, and only channels 0 to 2 (block specification, section 2.3).
* Function: each integrated beat takes CTRL.BYPASS once, so every output
  beat is wholly cancelled or wholly 8 x_e (block specification, section
  3.6).
* RTL: rfi_partition and vsetin_rfi stop elaboration with a fatal error
  unless LANES is 2 or 4. The requirements accept three lanes, which is not
  built, and this is listed as a miss.
* RTL: the weight hold stands in rfi_apb_regs, rfi_sequencer and
  vsetin_rfi behind HOLD_BUILT (four lanes). The two-lane block has no
  hold, as before.
* Testbench, model and cases: the hold's patches are folded in, the relaunch
  case and the BYPASS trials join the restart and toggle runs, the readback
  run expects every update delivered across restarts, and ``make
  lane-count`` elaborates both levels at four, two and three lanes. The run
  lists keep twelve runs.
* Layout: the tops place their signal pins from pin files read from
  release 1.3's tops, so no pin of the chip's interface moves. The four
  partitions' clock pins are balanced alike at the top, which keeps the
  flat clock skew within 0.8 ns. The four-lane partition routes every net
  again after repair, and the two-lane partition keeps release 1.2's
  outline and places under 90% of the routing capacity.
* CI: every delivered level (both partitions and both tops) gets its
  sign-off step with coverage and mutants, the flow through detailed
  routing, the flow gate, equivalence, the early run and the floorplan
  check, and the lane count test runs too.
* Integration: pins, outlines, die sizes, supply straps and SRAM places of
  both tops are those of release 1.3. The partitions' pins moved along
  their edges (integration notes, section 4).

1.2 Sign-off
------------

Run 35 built commit 8d1054d from a clean checkout and an empty build
folder with ``make THREADS=8 signoff`` and ``make LANES=2 THREADS=8
signoff`` side by side, then ran ``signoff run --release`` on the four
configurations. Every one gave SIGNOFF PASS in its recording run and again in its release run, and
both ``make signoff`` runs ended with every own check passing.

1.3 Before and after
--------------------

The four-lane block is compared with release 1.3 below. runs/release_1_3_1
has every figure of both lane counts.

================================= ================== ==================
figure                            release 1.3        release 1.3.1
================================= ================== ==================
setup, slow, sign-off (top)       +0.654 ns          +0.756 ns
hold, fast, sign-off (top)        +0.057 ns          +0.057 ns
flat hold, fast                   +0.043 ns          +0.057 ns
clock insertion and skew, flat    5.014, 0.783 ns    4.987, 0.776 ns
power at the workload             185.90 mW          185.92 mW
static IR drop, top               0.448%             0.396%
placed cells, all levels          194,770            195,030
global routing overflow, top      1 edge             none
================================= ================== ==================

1.4 Not run or open
-------------------

* ``area_recovery``: 195,030 placed cells against at most 180,000.
* ``groute_overflow``: the two-lane top keeps one edge atop the band,
  within its limit of one. The four-lane top has none.
* The partitions' C-final flags can no longer refuse a broadcast, so one
  mutant of each top's draw cannot be caught (runs/release_1_3_1, section 6).
* The left-out map's places for channels 1 and 2 are not tested.
* LANES = 3 is refused, not built.

2 Release 1.3
=============

Release 1.3 adds the weight hold, CTRL.HOLD (vsetin-rfi interface
specification, section 2.1), to the four-lane block as a functional ECO on
release 1.2's routed top. Its hand-off set is release 1.2's partition,
file for file, with the top after the ECO (vsetin_rfi-eco). The two-lane
derivative stays at release 1.2, without the hold. Run 34 built every
level from one clean checkout and signed off all five configurations
(runs/release_1_3).

2.1 Changes
-----------

* Function: CTRL bit 2, HOLD, keeps every partition's weights. A
  broadcast is delivered only if HOLD was clear from its integration's
  first beat to its decision cycle, and is otherwise dropped whole. The
  counters of a dropped broadcast are those of the interface
  specification, section 2.1.
* RTL, testbench, model and cases: release 1.2's stay as they are, and the
  changes are patches in eco/, which make applies to a copy of the
  sources. The testbench gains the hold run, and the restart and toggle
  cases share one run, so the ECO keeps twelve.
* Layout: flow/eco.tcl adds five scan flip-flops and sixteen gates to
  release 1.2's routed top, moves no released cell, routes the touched nets
  incrementally and writes the database, GDS and views as the flow does.
  The new flip-flops join scan chain 0, which grows from 3,358 to 3,363
  flops.
* Sign-off: the ECO has its own configuration, signoff/vsetin_rfi-eco.toml,
  with the locked top limits, a [frozen] table against release 1.2's
  routed top and goals of at most 100 cells added, none moved and at most
  400 nets routed again.
* Integration: no pin, outline or abstract changed. The top's timing views
  keep their pins and arcs (integration notes, section 9).

2.2 Sign-off
------------

Run 34 built commit c6235b0 from a clean checkout and an empty build
folder with ``make THREADS=8 signoff`` and ``make LANES=2 THREADS=8
signoff`` side by side, then ran ``signoff run --release`` on all five
configurations: rfi_partition, vsetin_rfi, vsetin_rfi-eco, rfi_partition_l2
and vsetin_rfi_l2. Every one gave SIGNOFF PASS in its recording run and
again in its release run (32 checks for the ECO's release run). Release
1.2's four levels came out with the figures of run 33, and the partition's
hand-off equals release 1.2's. The own checks passed at both lane counts
and on the ECO layout. The four-lane hand-off check first failed on the
partition's SPEF, which carries the time of its extraction, and passed
once it compared SPEF files without that line (runs/release_1_3,
section 1).

2.3 Before and after
--------------------

The ECO top is compared with release 1.2's top below. runs/release_1_3 has
every figure.

================================= ================== ==================
figure                            release 1.2 top    ECO top (run 34)
================================= ================== ==================
setup, slow, sign-off             +0.654             +0.654
hold, fast, sign-off              +0.057             +0.057
flat hold, fast                   +0.057             +0.043
clock insertion and skew, flat    5.014, 0.783 ns    5.014, 0.783 ns
power at the workload             185.88 mW          185.90 mW
static IR drop, top               0.448%             0.448%
placed cells, all levels          194,749            194,770
cells added, moved, nets rerouted                    21, 0, 55
================================= ================== ==================

2.4 Not run or open
-------------------

* ``area_recovery``: 194,770 placed cells against at most 180,000.
* ``groute_overflow``: release 1.2's one edge atop the band stays, within
  the four-lane top's limit of one.
* Three hand-drawn mutants of the new logic survive, each with a reason
  why no output can show it (runs/release_1_3, section 8). Sign-off drew
  none in the new logic.
* Flat hold at the fast corner is read at a new register, +0.043 ns.

3 Release 1.2
=============

Release 1.2 signs off both lane counts from commit 13dcd83: the four-lane
levels rfi_partition and vsetin_rfi, laid out again with every flow change
below, and the two-lane derivative rfi_partition_l2 and vsetin_rfi_l2.
Run 33 built all four from a clean checkout and an empty build folder
(runs/release_1_2). The RTL is that of commit b7ea850, unchanged since the
derivative's freeze.

3.1 Changes
-----------

* Antenna: every partition input gets a diode beside its pin before
  global routing, and the partition's abstract gives each input's gate
  area on its pin layer, so that the router's antenna check at the top
  reads the nets into the partitions as sign-off does. scan_mode's diode
  ended behind a slew buffer, so 228 of the 229 inputs carry its
  diffusion in the abstract.
* Beamformer hold: the flow times bf hold and fb setup against the
  neighbours' clock arrival of 5.1 ns (slow) and 2.13 ns (fast) as well as
  against the block's mean arrival, and the clock-tree stage puts one delay
  cell after each beamformer port register that misses hold against the
  beamformer. Sign-off's constraints are unchanged.
* Global routing: the top's rail stacks to TopMetal1 keep to two cuts in a
  row, the top's Metal2 and Metal3 reserves are 25% and 20%, the
  partition's Metal5 reserve is 5%, and the top is placed under 90% (four
  lanes) or 85% (two lanes) of its routing capacity with the band's units
  held in the band. The route stage stops above a level's overflow limit,
  0 edges at three levels and 1 at the four-lane top.
* Testbench: new reset_core and readback trials, the least start gap test
  in the registers run, and the four-state script for both lane counts.
* Two-lane hand-off set, ``make LANES=2 handoff`` (doc/integration.rst,
  section 8).
* Integration: the top's abstract gives its input gate areas on the pin
  layers, and the top's pins moved along their edges (integration notes,
  sections 1 and 4).

3.2 Sign-off
------------

Run 33 built commit 13dcd83 from a clean checkout and an empty build
folder with ``make THREADS=8 signoff`` and ``make LANES=2 THREADS=8
signoff`` side by side, then ran ``signoff run --release`` on all four
levels. Every level gave SIGNOFF PASS in its recording run (29 checks for
the partitions, 30 for the tops) and again in its release run. The sky130
references of both lane counts passed design, bench and size with 170,692
and 145,380 cells and no unmapped cell. The own checks passed at both lane
counts: scan shift, four-state reset, flat timing in both modes and
corners with the check against the neighbours, the hand-off read-back
(114 of 114 items each) and the outline. The integration tables first
failed on the top's pin positions, which follow the port registers and
moved by up to 171 um, and passed once the notes held run 33's tables.

3.3 Before and after
--------------------

The figures of run 33 are compared with run 32 (four lanes, release 1.1)
and the first two-lane pass d2 below. runs/release_1_2 has every figure.

=============================== ============== ============== ============== ==============
figure                          four lanes, 32 four lanes, 33 two lanes, d2  two lanes, 33
=============================== ============== ============== ============== ==============
setup, slow, partition and top  +0.457, +0.305 +0.648, +0.654 +0.556, +0.599 +0.514, +0.715
hold, fast, partition and top   +0.097, +0.074 +0.078, +0.057 +0.122, +0.063 +0.090, +0.069
flat bf hold, slow              +0.206         +0.876         -0.171         +0.697
flat bf hold, fast              +0.192         +0.506         +0.014         +0.415
flat skew of clk, slow          0.784          0.783          0.676          0.715
flat insertion, slow            4.976          5.014          4.993          5.059
antenna at the top              pass           pass           2 nets over    pass
overflow after global route     692 (no gate)  1              1              0
placed cells, all levels        196,405        194,749        167,367        169,438
power at the workload, top      187.6 mW       185.9 mW       138.4 mW       138.6 mW
static IR drop, top             0.340%         0.448%         0.249%         0.352%
=============================== ============== ============== ============== ==============

Slacks, skew and insertion are in ns. Overflow is gcell edges over
capacity at the top after repair; both partitions end without overflow in
run 33.

3.4 Not run or open
-------------------

* The four-lane top ends global routing with one track over on one edge
  atop the band, within that level's limit of one edge
  (``groute_overflow``). Placement at 85% of routing capacity or clock
  nets on Metal2 to Metal5 cleared the edge at times, but broke the flat
  skew (runs/release_1_2, section 5).
* Placed cells stay above the target of release 1.1 (194,749 against at
  most 180,000, ``area_recovery``).
* The four-lane flat skew (0.783 ns) and the two-lane insertion (5.059 ns)
  stand close to their limits of 0.8 and 5.1 ns.
* The filterbank port registers stand at 4.49 to 4.65 ns, under the aim of
  4.8 to 5.0 ns; the beamformer's now stand at 4.78 to 4.94 ns.
* The top's pins moved along their edges against release 1.1 (integration
  notes, section 4), by up to 143 um.
* The project's gate-level benches under tests/gate were not repeated with
  the new tests; sign-off's gate simulation ran them and passed.

4 Release 1.1
=============

Release 1.1 is a new full layout of both levels from commit c461b65, signed
off in run 32 (runs/area_power). It recovers power and part of the area
that layout added in release 1.0.1, on the same die, and its grid stage
draws nothing past either outline, so the supply ECO stage of 1.0.1 is no
longer part of the flow. Release 1.0.1 rebuilds from commit a2e7c0a and
release 1.0 from commit ee22f64.

4.1 Changes
-----------

* RTL: clock gates on the top's filterbank port register and partition
  copies, its inverse copies and the beamformer port register, on the
  partition's inverse input register, the weight former's cross_final and
  valid_map registers and FP datapath, and on each subtraction lane's
  accumulator. The power report of release 1.0.1 gave the reason
  (runs/area_power, section 1.3). ``bf_data`` now holds the last beat
  while ``bf_valid`` is low (doc/interface.rst, section 1). The solver's
  FP units were gated in a first layout and then put back on the free
  clock, because their tree broke the clock-path slew limit.
* Layout: hold repaired to 0.05 ns at both levels, scan chains stitched
  one clock group at a time, tie cells merged by design repair, and one
  more setup round after routing when a level reads under 0.05 ns.
* Grid stage: both cores stand one row inside the south and north edges
  and one site inside the west and east edges, and the top's grid stage
  stops if a TopMetal2 strap misses a side edge. ``make outline`` now fails
  on any layer past an outline.
* The partition outline is frozen at release 1.0's 2969.76 x 453.60 um.
* Integration changes: several top pin groups moved along their edges
  (doc/integration.rst, section 4), and the 2 um VSS TopMetal2 strap at
  y = 2158 um of release 1.0.1 is gone; 54 straps of each net remain, all
  from edge to edge.

4.2 Sign-off
------------

Run 32 built commit c461b65 from a clean checkout and an empty build
folder with ``make THREADS=8 signoff``. Both levels gave SIGNOFF PASS in
the recording run (29 checks for the partition, 30 for the top) and again
in ``signoff run --release``. The sky130 reference passed its design,
bench and size checks with 170,692 cells and no unmapped cell. The own
checks passed on the same build: scan shift of all eleven chains, the
four-state reset simulation of both netlists, flat timing in both modes
and corners, the outline check and the integration tables (these two at
the documents of release 1.1). The hand-off read-back first failed on the
top's recovery at the typical and fast corners, because it did not time
the reset ports' paths under set_max_delay, which sign-off counts; with
that fixed it passed on the same hand-off set (runs/area_power,
section 4).

4.3 Before and after
--------------------

The figures of release 1.0.1 (run 30) and release 1.1 (run 32) are listed
below. Slack is the worst of each mode and corner, in ns.

=============================== ====================== ======================
figure                          rfi_partition          vsetin_rfi
                                1.0.1, 1.1             1.0.1, 1.1
=============================== ====================== ======================
setup, func, slow               +0.718, +0.457         +0.557, +0.305
hold, func, fast                +0.104, +0.097         +0.177, +0.074
hold, func, slow                +0.250, +0.207         +0.578, +0.246
setup, shift, slow              +30.682, +31.184       +1.289, +1.923
static IR drop                  0.103%, 0.085%         0.331%, 0.340%
power at the workload           41.84, 38.61 mW        211.67, 187.55 mW
cells, synthesized              31,341, 31,384         25,683, 25,606
cells, placed                   41,013, 39,482         44,715, 38,477
cell area                       0.707, 0.699 mm2       0.690, 0.642 mm2
DRC deck, LVS, router           clean, clean           clean, clean
die                             1.347 mm2, unchanged   6.993 mm2, unchanged
shapes past the outline         rails, wells, none     rails, wells, none
=============================== ====================== ======================

The top's power counts the four partitions. The setup slack fell by about
1.25 ns at both levels, which a layout of release 1.0.1's netlists with
the core inset alone showed as well, and the top's hold slack by 0.10 ns,
since hold is now repaired to 0.05 ns instead of 0.2 ns. runs/area_power,
section 4, has every figure of both runs as ``scripts/compare_runs.py``
writes them.

4.4 Not run or open
-------------------

* Placed cells 196,405 against the target of 180,000, and 45,263 cells
  added by layout against 28,860 (signoff/pending, runs/area_power,
  section 2). Hold cells, tie cells and the chain order took 12,362 cells
  off; five further attempts gained little or cost timing.
* Flat clock skew is 0.784 ns at the slow corner against the limit of
  0.8 ns (run 30: 0.688 ns), and the filterbank and beamformer data
  registers are clocked at 4.51 to 4.76 ns, under the plan's window of
  4.8 to 5.0 ns (the valid registers at 4.77 and 4.84 ns). The neighbour
  check passes, the tightest being beamformer hold at +0.192 ns (fast),
  which is less than the 0.2 ns by which port arrivals have moved between
  layouts, so a later layout must be checked again.
* An RTL simulation must drive fb_* from a flop or away from the rising
  edge of clk, because the port data registers now take a gated clock
  (doc/integration.rst, section 2).
* The top's global routing overflow is 883 tracks (run 30: 457); detailed
  routing ends clean.
* Several top pin groups moved along their edges (doc/integration.rst,
  section 4).
* The xcov SRAMs stay enabled for 12 % of the cycles where 6.2 % would do,
  because the weight former reads each word four times.
* Mutant survivors 6, 20 and 24 of the partition's draw and 92 of the
  top's control draw stand. The partition's are the mutations 6, 19 and
  23 of release 1.0, renumbered by the RTL change, with the reasons of
  runs/coverage_mutants; the testbench is held by the sign-off's lock and
  takes no new test.
* Equivalence of netlist and RTL rests on random simulation for 491 of
  18,243 compare points of the partition and 185 of 15,635 of the top;
  the netlists are proved equal to synthesis in full.
* The open items of release 1.0 (section 4.5) stand, except the supply
  overhang, the four-state simulation, the top's global routing overflow,
  the mutants and the equivalence figures, which are given above.

5 Release 1.0.1
===============

Release 1.0.1 is a metal-only ECO of release 1.0 that brings the supply
metal inside both outlines. Release 1.0 had VSS TopMetal1 straps, their
pins and the stacked vias under them 0.63 um past the south and north
edges of both levels, and a VSS TopMetal2 strap at the top's north edge
that reached neither side edge, so the block could not be abutted to a
neighbour or placed against the chip's core edge, and the chip grid could
not feed that strap. runs/eco_supply gives the cause and the ECO.

5.1 Changes
-----------

* ``flow/eco_supply.tcl`` starts from each level's routed database of
  release 1.0, rebuilt from the committed scripts. It redraws the via
  stacks of the outermost rails on the rails' inner half, clips the
  TopMetal1 straps and supply pins to the outline, and carries the top's
  north VSS TopMetal2 strap to both side edges, where the chip grid feeds
  it like the others.
* Signal nets that met a new supply shape were routed again: 12 in the
  partition and 7 in the top. At the top the router also moved one
  neighbouring net aside. No cell was added, removed, resized or moved,
  and the netlists are those of release 1.0.
* The top uses the partition's new abstract, whose pins and obstructions
  above Metal1 lie inside its outline.
* Own sign-off configurations (``signoff/*_eco.toml``) with the same
  locked limits hold netlist, placement, base layers, pin order, outline
  and clock tree to release 1.0's routed layouts. ``make signoff`` and
  ``make handoff`` build release 1.0.1.
* New own checks: ``make metal-only`` compares each level with release 1.0,
  and ``make outline`` fails where anything above Metal1 reaches past an
  outline. The integration tables check now compares the tables of
  doc/integration.rst with the layout.

Release 1.0.1 is commit 02d9dea for its layouts, signed off whole in run 30
(runs/eco_supply), with the records and own checks of the commits after
it, which change no layout. Release 1.0 is rebuilt from commit ee22f64
(layouts of commit 55ed0a0); its layouts are also this ECO's start, and
``make route`` at release 1.0.1 rebuilds them byte for byte in
``build/LEVEL/layout/``.

5.2 Sign-off
------------

The verdicts of the sign-off command in run 30 are listed below. The
ECO's configurations add a frozen table and four goals (no cell added,
removed, resized or moved) to the checks of release 1.0.

================== ==================== ==================== =========================
level              recorded run         release run          checks
================== ==================== ==================== =========================
rfi_partition-eco  SIGNOFF PASS         SIGNOFF PASS         29 passed, release 30
vsetin_rfi-eco     SIGNOFF PASS         SIGNOFF PASS         30 passed, release 31
sky130 ref.        SIGNOFF PARTIAL      not a release level  design, bench, size
================== ==================== ==================== =========================

The project's own checks ran on the same build at commit cb3908a, whose
flow and configurations equal those of commit 02d9dea, with the results
below.

====================================== ======== ==============================================
own check                              result   figure
====================================== ======== ==============================================
scan shift, 11 chains                  PASS     96 bits through each chain, none wrong
reset, control outputs, four-state     PASS     all known within 64 cycles, both netlists
flat timing, 2 modes x 2 corners       PASS     insertion 5.005 ns, skew 0.688 ns
ports against neighbours at 5.1 ns     PASS     smallest slack +0.270 ns (bf hold, fast)
clock-path slew                        PASS     0.317 ns against 0.40 ns
hand-off read-back                     PASS     114 figures within 0.4 ps
integration tables against the notes   PASS     five tables agree with doc/integration.rst
metal-only against release 1.0         PASS     both levels; 12 and 8 nets with changed wiring
outline                                PASS     nothing above Metal1 past either outline
====================================== ======== ==============================================

5.3 Before and after
--------------------

The figures of release 1.0 (run 29) and release 1.0.1 (run 30) are listed
below. Slack is the worst of each mode and corner, the same at both
releases to the picosecond, so it is given once for each pair.

=============================== ===================== =====================
figure                          rfi_partition         vsetin_rfi
                                1.0 and 1.0.1         1.0 and 1.0.1
=============================== ===================== =====================
setup, func, slow / typ / fast  +0.718 +2.686 +3.630  +0.557 +2.520 +3.034
hold, func, slow / typ / fast   +0.250 +0.161 +0.104  +0.578 +0.308 +0.177
setup, shift, slow / typ / fast +30.682 +32.994       +1.289 +3.657 +4.903
                                +34.300
hold, shift, slow / typ / fast  +0.250 +0.161 +0.104  +0.578 +0.308 +0.177
static IR drop                  0.103%, 0.103%        0.331%, 0.331%
DRC deck, LVS, router           clean, clean          clean, clean
die area                        1.347 mm2, unchanged  6.993 mm2, unchanged
cells, synthesized and placed   31,341 and 41,013,    25,683 and 44,715,
                                unchanged             unchanged
supply metal past the outline   0.63 um, none         0.63 um, none
=============================== ===================== =====================

Slack is in ns. Supply metal counts every shape above Metal1: in release
2.0 the TopMetal1 straps reached 0.63 um past the south and north edges,
and in 1.0.1 nothing above Metal1 does. runs/eco_supply, section 5, has
the tables of both levels as ``scripts/compare_runs.py`` writes them and
the extents layer by layer.

5.4 Not run or open
-------------------

* The Metal1 rails and the cells of the outermost rows reach 0.22 um past
  the south and north edges, and the row-end cells' wells and implants up
  to 0.27 um past the west and east edges (doc/integration.rst, section
  5). A metal-only change cannot move them, and the abstract's Metal1
  obstruction covers them.
* The grid stage is unchanged, so a new full layout repeats the fault until
  the changes given in runs/eco_supply, section 2, are made.
* At the top the router moved one neighbouring net (net6129) by 2.4 um
  without a supply shape in its way.
* The drop in the top's north rows, which the carried strap now feeds, was
  not read out on its own; the top's worst drop is elsewhere and is
  unchanged.
* The open items of release 1.0 (section 4.5) stand, except the supply
  overhang and the four-state simulation, which ran on the netlists of
  release 1.0.1.

6 Release 1.0
=============

6.1 Release
-----------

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

6.2 Sign-off
------------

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

6.3 Figures against the targets
-------------------------------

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

6.4 Changes since the last signed-off layout
--------------------------------------------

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

6.5 Open items and weaknesses
-----------------------------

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
