.. ============================================================================
.. derivative_l2.rst : first full pass of the two-lane derivative
.. ============================================================================

=======================================
Two-lane derivative, first full pass
=======================================

The two-lane derivative is the same RTL with rtl/lanes2/rfi_lanes_pkg.sv in
place of the four-lane lanes package, built by ``make LANES=2`` as the levels
rfi_partition_l2 and vsetin_rfi_l2 (block specification, section 9). This
record covers its first synthesis, floorplan, the runs that set the top's
placement and routing settings, and the first full pass through sign-off
(build folder d2, commits d9394af and 5e8a67d for the layout). The first
sign-off ran with the testbench of commit 50537bf, the second with that of
bf54d08, on the same layouts. The partition gave SIGNOFF PASS in the second
run; the top is not signed off. What failed is listed in section 7 and in
signoff/pending.

1 RTL change and the four-lane netlists
=======================================

Commit b7ea850 derives the data latency (9 + SAMPLE_INTERVAL) and the least
start gap (12 + SAMPLE_INTERVAL) in rfi_pkg and takes LANES from the lanes
package (design review D1, D3). Synthesized again from that commit, both
four-lane netlists are byte for byte those of run 32 (partition sha256
fccddaeb..., top 5b4b7f92...), and the equivalence checker proved the new
RTL equal to them, with all compare points compared:

=============== ============== ==================
level           compare points verdict
=============== ============== ==================
rfi_partition   1,118          equivalent (exit 0)
vsetin_rfi      1,781          equivalent (exit 0)
=============== ============== ==================

The four-lane levels were not laid out or signed off again. Sign-off's
levels check compares a level's RTL with its run, so release 1.1 stays the
four-lane hand-off until both four-lane levels are signed off from the
derivative's release commit (design review D4).

2 Synthesis
===========

The flat synthesis of the pass (IHP slow corner, cells as sign-off counts
them) against the plan's estimate (design review D5):

================== ============ ============ ========================
level              measured     plan         four lanes (run 32)
================== ============ ============ ========================
rfi_partition_l2   25,013       26,000       31,384
vsetin_rfi_l2      25,538       25,600       25,606
all levels         125,590      129,600      151,142
================== ============ ============ ========================

A second synthesis that keeps every module (``make LANES=2 units``) gives
the cells by unit. The partition's two cross-covariance lanes hold 4,646
cells and its two subtraction lanes 4,942, since their per-element state
does not halve with the lanes.

======================== ======= ========== ============================
partition unit           cells   area um2   top unit            cells
======================== ======= ========== ============================
u_weight_former          11,937  186,500    u_solver            16,960
g_xcov[0], g_xcov[1]     4,646   106,761    u_refcov            5,674
g_subtract[0], [1]       4,942   63,772     u_input_stage       1,210
u_weight_cache           1,280   46,457     u_regs              1,339
u_xcov_store             1,156   18,227     u_output_stage      856
three SRAMs and wrappers 286     459,902    u_sequencer         699
other                    949     27,214     APB bridge, resets  199
total                    25,196  908,832    total               26,937
======================== ======= ========== ============================

Synthesis that keeps modules optimizes less across them, so its totals are
above the flat counts. The top's total leaves out the four partition
instances. The top's kept-module run exits with status 2,
because the constraints' crossing exceptions name flat register names that
this netlist does not have; its counts are read from its netlist by
flow/unit_area.py all the same.

The sky130 reference at two lanes (``make LANES=2 sky130``) holds 145,380
cells as sign-off counts them and 26 SRAM macros, every memory on the kit's 1RW+1R macro, with no
unmapped cell. Sign-off passed its design, bench and size checks
(``--only design,bench,size``).

3 Outline
=========

The floorplan scripts derive the outline from the two-lane netlist. The
partition is its SRAM strip plus its cell area at 63%. With the cells at
455,913 um2 and the strip at 0.510 mm2 the partition needs 1.234 mm2, and
with the four-lane band (300 um), strips (200 and 64 um), channels (10 um)
and north margin (10 um) the die stays at 3:2 when w = 6h + 246:

=================== ============================ ==========
level               outline (um)                 area
=================== ============================ ==========
rfi_partition_l2    2838.72 x 434.70             1.234 mm2
vsetin_rfi_l2       3102.72 x 2086.56 (1.49:1)   6.474 mm2
=================== ============================ ==========

The die is 7.5% under the four-lane die of 6.993 mm2. The band and strips
keep their four-lane sizes: section 4 shows that the congestion was not
caused by their size.

The two-lane partition's logic band is 19 um lower than the four-lane one.
Its 259 west pins on every second Metal3 track no longer fit between pin
margins of 8 um, so the margins are 4 um.

4 Congestion of the first top
=============================

The first two-lane top (build d1, the four-lane settings) went through to
detailed routing, which was clean, with global routing 214 gcell edges
over capacity after repair. That run started detailed routing against the
rule that it starts only without overflow; the route stage now stops on an
overflow limit (commit 105bd11), and stopped this layout when it was read
again (214 edges over a limit of 0). The overflow by region, from
scripts/congestion_regions.py on the router's report:

============== =========== ====== =======
region         direction   edges  tracks
============== =========== ====== =======
east strip     horizontal  4      4
east strip     vertical    101    228
south band     horizontal  95     101
south band     vertical    1      1
west strip     vertical    13     14
total                      214    348
============== =========== ====== =======

.. image:: vsetin_rfi_l2_first_groute.png
   :width: 600

The picture (runs/vsetin_rfi_l2_first_groute.png) shows the cause of the
east strip's overflow: the refcov had spilled from the east end of the band
into the east strip up to partition 1, and its wires crossed the bf_data
routes there. The die is 132 um narrower than the four-lane die on the same
band, and at the four-lane density of 0.60 the refcov no longer fitted the
band's east end. The band's horizontal overflow lies in the solver's
register file. The two-lane partition's global route left one track over on
six edges, all in the weight former.

5 Runs
======

Each run below changed one or two settings against the run named, and was
judged at global routing (gcell edges over capacity after repair).

====== ============================================================ ===========
run    change                                                        edges
====== ============================================================ ===========
P-d1   partition, four-lane settings                                6
P-x3   Metal3 reserve 0.45 (was 0.5)                                6
P-x7   placement demand target 0.9                                  1
P-x8   demand target 0.85                                           2
P-x17  Metal5 reserve 0.05 (was 0.15), taken                        0
T-d1   top, four-lane settings                                      214
T-x1   soft blockage over the east strip                            31,812 tracks
T-x4   band 330 um                                                  567
T-x5   density 0.70                                                 149
T-x12  west strip 240 um, demand target 0.9                         102
T-x18  density 0.70, demand 0.9, pinless layers' reserve 0.05       21
T-x22  x18 with Metal2 0.3 and Metal3 0.25                          9
T-x24  x22 with every net routed again after repair                 1
T-x27  x24 with half the TopMetal1 straps                           1
T-x32  x24 with a 10 um keep-out west of the stack                  3
T-x33  x24 with the stack's west edge on the gcell grid             65
T-d2   x24 settings committed (35cc4bb)                             153
T-x35  d2 with the refcov SRAM at the band's west end               59
T-x36  x35 on the other partition views                             1,741
T-x37  d2 with the band region (solver, refcov, registers, APB)     214
T-x39  x37 with the sequencer in the band region, taken             1
T-x40  x39 on the other partition views                             4
====== ============================================================ ===========

The soft blockage cut the router's capacity in the strip as well as the
placer's. The runs x24 to x28 and x30 each left one edge, beside a partition's west
pins where a TopMetal1 strap's via stacks take tracks, wherever the last
change moved it; the first routes of x30 also stalled at one edge for seven
rounds. Run d2 then showed that the settings alone were not robust: with
the partition's new timing view the placer drew the refcov into the west
strip beside partition 0 (219 tracks over there), and run x36 split the
solver between the band and the strip. The band region of commit d9394af
holds the band's units and the logic that feeds them to the band for
global placement alone, and is taken away before repair. With it the
units stay in their regions (runs/vsetin_rfi_l2_layout.png) and the same
settings gave 1 and 4 edges on two partition views.

Taken into the flow: placement density 0.70 at the two-lane top, a
placement demand target of 0.9, reserves of 5% on Metal4, Metal5 and
TopMetal1 and of 30% and 25% on Metal2 and Metal3 at the top, 5% on Metal5
in the partition, every net routed again after repair at the top, and the
band region. The top's overflow limit is one edge, which is an open item.

6 First full pass
=================

Build d2, THREADS=8, from the committed flow. Placed timing is read at the
placement stage, at the slow corner with scan flops, clock gates, 5% OCV
and the setup uncertainty, before the clock tree:

==================== ========== ========== ============ ===========
figure               partition  top        limit        source
==================== ========== ========== ============ ===========
placed setup         +0.526     +0.518     within 5%    flow
global route edges   0          1          0            flow
routed setup, slow   +0.484     +0.524                  flow
routed hold          +0.073     +0.069                  flow
router violations    0          0          0            flow
setup, slow          +0.556     +0.599     0            sign-off
hold, fast           +0.122     +0.063     0            sign-off
IR drop              0.075%     0.249%     1.5% each    sign-off
power                28.26 mW   138.44 mW               sign-off
placed cells         32,900     35,767                  sign-off
die                  1.234 mm2  6.474 mm2  7 mm2 (top)  sign-off
==================== ========== ========== ============ ===========

All levels hold 167,367 placed cells (4 x 32,900 + 35,767) against the
plan's 168,000. The two-lane top's power is 138.44 mW against 187.55 mW for
the four-lane block in run 32.

Sign-off's verdicts, all whole runs on the same layouts. The first pair
ran with the testbench of commit 50537bf, which did not compile in the
coverage build; the second with that of commit bf54d08, which does (lines
99.84%, branches 99.35% at the top). The top's levels check of the second
run failed only on its pending row, which no longer had a failure under
it, and the row was removed. A third run of the top, on the pending list
without that row, ended open on antenna alone:

::

    SIGNOFF FAIL rfi_partition_l2 (not signed off): 27 passed; failed: coverage;
      not applicable: frozen, rebuilt, levels, goals, faults, record
    SIGNOFF FAIL vsetin_rfi_l2 (not signed off): 27 passed; failed: coverage,
      antenna, levels; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS rfi_partition_l2: 28 passed; not applicable: frozen, rebuilt,
      levels, goals, faults, record
    SIGNOFF FAIL vsetin_rfi_l2 (not signed off): 28 passed; failed: levels;
      open: antenna; not applicable: frozen, rebuilt, faults, record
    FAIL  levels       fail pending/*: nothing fails under the pending row
      vsetin_rfi_l2:levels: remove the row
    SIGNOFF OPEN vsetin_rfi_l2 (not signed off): 29 passed; open: antenna;
      not applicable: frozen, rebuilt, faults, record
    FAIL  antenna      net1928 on Metal4 at u_partition_3/rbk_addr[3] (ratio 239.30,
      at most 200.00), net7164 on Metal4 at u_partition_3/cfg_bypass (ratio 296.91)
    ERROR coverage     make exited with 2: ... Error: symbol
      `_ZZ51Vbench___024root___eval_initial__TOP__Vtiming__3__...' is already defined

Bench (16 of 16 at the top, FIGURE sample_interval_cycles 8,
latency_cycles 17, weight_update_cycles 326), equivalence, gate simulation,
DRC, LVS, IR, slack, electrical and crossings passed at both levels.
Mutants passed with survivors 7, 18, 22 and 104 in the partition and 23 at
the top. The equivalence checker proved both routed netlists equal to the
RTL (``make LANES=2 equivalence-LEVEL``, 1,106 and 1,781 compare points,
exit 0). RTL-to-netlist equivalence rests partly on random simulation: 272
and 320 of 17,349 compare points in the two partition runs, and 185 of
15,662 at the top.

The project's own checks on the same build (``make LANES=2 own-checks``):

=============================== ======= =======================================
check                           result  figure
=============================== ======= =======================================
scan shift, partition           pass    2 chains, 2,645 and 2,646 flops
scan shift, top                 pass    9 chains, 8 through the partitions
four-state reset                pass    no control output unknown
outline                         pass    nothing past either outline
flat timing, insertion          pass    4.993 ns (limit 5.1)
flat timing, skew               pass    0.676 ns slow, 0.314 ns fast (0.8)
flat timing, clock-path slew    pass    0.286 ns (0.40)
flat timing, fb hold at 5.1 ns  pass    +1.293 ns slow, +0.471 ns fast
flat timing, bf hold at 5.1 ns  fail    -0.171 ns slow, +0.014 ns fast
port registers (aim 4.8-5.0 ns) note    fb 4.22 to 4.29 ns, bf 4.46 to 4.56 ns
=============================== ======= =======================================

The bf hold path runs from u_output_stage.g_port[0].data_q[12], clocked at
4.466 ns, through 0.324 ns of clock-to-output and one 0.188 ns output
buffer to bf_data[12] at 4.979 ns, against the neighbour's 5.150 ns. In run
32 the same check passed by +0.206 ns on longer output wires. A trial that
aimed the east and filterbank taps 0.25 and 0.3 ns later (x41) moved the
port registers by under 0.05 ns and pushed the core reset synchronizer to
5.174 ns, over the insertion limit, so it was not taken.

.. image:: vsetin_rfi_l2_layout.png
   :width: 600

The picture file was drawn again from run 33 for release 1.2
(runs/release_1_2), whose two-lane top keeps the same regions.

7 Failed or not run
===================

- Coverage did not compile at either level in the first sign-off: the
  simulator inlined the beat pattern functions at 56 call sites of the
  main initial block, and the assembler refused the duplicate lambda
  symbols of the 93,923 in one function. The same held for the four-lane
  configurations. Commit bf54d08 keeps those functions out of line; the
  second sign-off passed coverage at both levels.
- Antenna: two nets into partition 3's inputs exceed the ratio at the top.
  The partition's abstract carries their gate and metal areas, but the
  flow's antenna check credits the driver's diffusion on these nets and
  allows a cumulative ratio of 14,136 there (the technology LEF's rule with
  diffusion), where sign-off allows 200. The partition inputs need diodes
  of their own, placed before global routing. The flow read 175.3 and 134.6 on them, sign-off 296.9
  and 239.3, so repair never saw them. The four-lane top passed only
  because none of its nets came over 200.
- Flat timing: bf hold at the slow corner, -0.171 ns.
- Global routing of the top ends with one edge over capacity, within the
  flow's limit of one.
- Levels: the top's check failed in the first sign-off because the
  partition's run failed, and passed on the partition in the second.
- Not run: the hand-off read-back and integration tables (no two-lane
  hand-off set or integration notes yet), and the four-lane sign-off.

8 Continuous integration
========================

CI on a fresh clone of commit 2e90e96, with an empty HOME, passed 13 of 13
steps in about 7.5 minutes (08:58:45 to 09:06:02). The two-lane bench step
(``signoff run signoff/vsetin_rfi_l2.toml --only lock,design,bench``) took
66 s beside the four-lane sign-off steps of 425 and 304 s (design review
D9). An earlier trial, before the testbench fix, failed the two four-lane
coverage steps on the same compile error.

