.. ============================================================================
.. area_power.rst : release 1.1 area and power recovery
.. ============================================================================

======================================
Release 1.1 area and power recovery
======================================

1 Where the cells and the power go in release 1.0.1
===================================================

All figures in this section are read from the release 1.0.1 layouts and
sign-off runs of run 30 (commit 02d9dea, runs/eco_supply). Nothing had
been changed when they were read.

1.1 Placed cells by class
-------------------------

The table below counts the placed standard cells of each level by class,
from the ECO DEFs and the synthesized netlists, with
``scripts/cell_classes.py``. A cell counts as synthesized logic when its
name is in the synthesized netlist, so cells that layout resized in place
stay in that class; 6,515 partition cells and 6,337 top cells were
resized. Fill cells (20,682 in the partition, 61,939 at the top), the
SRAMs and the partition instances are left out. The kit's rows carry no
tap cells. Areas are the slow Liberty's.

============================================ ========= ========== ========= ==========
class                                        partition partition  top       top
                                             cells     area (um2) cells     area (um2)
============================================ ========= ========== ========= ==========
synthesized logic                               29,981    602,782    22,260    468,578
hold delay cells                                 2,083     21,368     8,603     84,190
rebuffers                                        4,566     33,254     4,401     35,853
remapped logic                                     180      1,879     3,680     37,833
limit buffers (fanout, slew, load, length)         592      4,668     1,382     13,428
port buffers                                       336      3,351       775      7,180
clock tree cells                                 1,777     29,439     1,759     30,847
reset trunk, scan output gates, diodes               4         49        43        689
tie cells                                        1,491     10,821     1,810     13,136
other                                                3        136         2         91
placed standard cells                           41,013    707,747    44,715    691,824
synthesized standard cells                      31,341               25,683
============================================ ========= ========== ========= ==========

Four partitions and the top hold 208,767 placed cells, 57,720 more than
synthesis gave. Remapped logic replaces synthesized cells (the top lost
3,423 of its synthesized cells to it), so its net addition is small.
Almost all rebuffers (4,183 in the partition, 4,210 at the top) come from
timing-driven global placement, which keeps the buffers of its own design
repair. Sign-off holds Liberty's fanout limit of 8 on every net, so a net
of n loads needs at least (n - 8) / 7 buffers. The synthesized netlists
need 1,774 such buffers in the partition and 1,126 at the top, counted by
net. Tie cells are one a pin: every register without a reset ties its
reset pin high (1,044 in the partition, 1,663 at the top).

1.2 Hold delay cells
--------------------

The flow repairs hold in one mode of its own, which holds scan_mode at 0
and leaves scan_en free, so that shift and functional paths are repaired
together, with the slow and the fast corner loaded. The fast corner
binds. The margins were 0.2 ns at the top and 0.1 ns in the partition,
at the clock tree, at global route and after routing, over the 0.05 ns
hold uncertainty of the constraints. The hold cells came in at these
stages.

========================== ============= =============
stage                      partition     top
========================== ============= =============
clock tree                 718           4,068
global route               114           397
routed repair              1,246         4,136
========================== ============= =============

Since the extraction matches sign-off's, the flow's last hold figure and
sign-off's agree closely: the routed partition read 0.106 ns in the flow
and 0.104 ns at sign-off (fast corner), the top 0.201 ns and 0.177 ns.

``scripts/hold_cells.tcl`` follows each chain of hold cells to the pins
that it feeds and times each of them at the fast corner in the func mode,
with the cells in place. ``scripts/hold_summary.py`` groups the chains by
the class of their endpoint. The arrival difference is the capture
register's clock arrival less the launch register's, in ns; a positive
value means that the capture clock comes later.

=============== ====== ====== ============ ============ ============
class           cells  chains median diff  largest diff least slack
=============== ====== ====== ============ ============ ============
**partition**
scan chain      1,195  942    +0.176       +0.298       0.125
SRAM input      366    195    +0.018       +0.106       0.116
register data   285    220    +0.176       +0.252       0.134
output port     235    112    -0.032       +0.061       0.261
**top**
scan chain      4,338  2,958  +0.207       +0.343       0.205
register data   3,110  1,538  +0.209       +0.338       0.213
partition input 656    314    (view pin)   (view pin)   0.256
output port     374    254    -0.083       +0.071       0.422
SRAM input      119    80     +0.078       +0.170       0.291
=============== ====== ====== ============ ============ ============

Four chains in the partition and eight at the top end elsewhere (one on
a reset pin, the rest unloaded or into logic without an endpoint). The
partition inputs' capture arrival is the timing view's clock pin, so
their difference is not comparable and is left out.

The scan chain links are the largest class at both levels. The chains are
stitched by location alone, so a link often runs from a register of one
clock tree to a neighbour on another, gated or balanced to another tap,
whose clock comes 0.1 to 0.34 ns later. The direct wire from Q to the
scan input then misses hold by that much plus the margin, and nearly
every such link got a delay cell. The register data class at the top
holds the same arrival difference: the copies and port registers in the
strips are clocked at the partition and port taps, 0.28 to 0.37 ns after
the band's trees, which launch into them.

The top's worst setup path (u_solver.g_mul[1] y[16] to s1_high[30],
+0.557 ns in the func mode at the slow corner) starts with
hold25856, a sg13g2_dlygate4sd3_1 of 0.659 ns, between the register and
fanout9112. That buffer drives seven loads, one of them the two-gate path
through _29369_ into the D pin of register _29370_. That short path
missed hold, and hold repair put the delay cell at the driver's output,
ahead of the shared buffer, because setup still met there.

1.3 Power by group
------------------

Sign-off's power run of run 30 reads the workload's activity at the
typical corner. ``scripts/power_groups.py`` sums its per-instance table by
group. The top's own figure excludes the four partitions, which the
top's 211.7 mW counts at 41.8 mW each.

========================== ========== ==========
group (mW)                 partition  top
========================== ========== ==========
sequential cells           21.21      22.43
clock network              7.86       10.64
combinational logic        7.03       4.77
delay and buffer cells     3.05       6.40
SRAMs                      2.69       0.06
leakage (in the above)     0.010      0.010
**level**                  **41.84**  **44.30**
========================== ========== ==========

A flip-flop whose clock pin toggles every cycle takes about 6.0 uW
(partition) to 6.3 uW (top), one behind a clock gate 0.2 to 3.5 uW. In
the partition 3,608 of 5,765 flip-flops (62.6 %) are clocked below the
clock rate, at the top 1,953 of 4,672 (41.8 %, the APB domain's 753
included).

The five largest contributors that this release can change are:

1. Top port and copy registers clocked every cycle while their data
   change only with a beat or a broadcast: in_data (320 flip-flops,
   2.66 mW), the partitions' element and reference copies (512, 4.37 mW),
   the inverse copies (256, 1.17 mW) and bf_data (384, 2.62 mW), 10.8 mW.
2. Clock network below the registers of item 1 and 5, whose leaf
   buffers toggle every cycle (part of 10.64 mW at the top and 7.86 mW a
   partition).
3. Delay and buffer cells, 3.05 mW a partition and 6.40 mW at the top,
   of which the top's hold cells take 2.90 mW.
4. Registers in the partition that change a few times a frame but are
   clocked every cycle through a hold multiplexer: the weight former's
   cross_final and valid_map and the partition's inverse input register
   (192 flip-flops, 0.92 mW a partition, 3.7 mW in all).
5. The weight former's and the solver's FP pipelines, clocked while idle
   between channels (about 3 mW a partition and 3.9 mW at the top).

The SRAMs' enable duty over the workload window is given below, against
the accesses that the specification's access pattern needs at the
workload's one frame an integration (192 channels in 49,238 cycles).

============== =========== ============================================= ========
SRAM           enabled     needed                                        needed
============== =========== ============================================= ========
xcov 0, 1      12.03 %     8 writes and 8 reads a channel                6.2 %
weight         4.92 %      8 writes and 8 prefetch reads a channel       6.2 %
refcov         0.00 %      none: one frame an integration reads none     0.0 %
============== =========== ============================================= ========

The xcov SRAMs are enabled about twice as often as needed, because the
weight former reads each cross-covariance word once for each column of
R^-1 (32 reads a channel and SRAM). Reading each word once would change
the order of the FP accumulation, which the specification fixes, and the
two SRAMs take 2.7 mW of 41.8 in a partition, so it is not changed. The
weight SRAM lies below the pattern because the weight cache reads no word
of a channel before that channel's first update, so the first frame reads
nothing: 8 x (192 + 128) = 2,560 cycles, or 5.2 %, which accounts for
most of the difference.

2 Changes and attempts
======================

Every layout below was judged against run 30 at the stage where the change
shows. Runs x1 to x4 are layouts of release 1.0.1's own netlists, runs v1
and v2 layouts of the new RTL, all at seven layout threads in scratch
build folders; run 31 is the release build (section 4). Placed standard
cells are counted without fill, as in section 1.

2.1 Hold margins and chain order (kept)
---------------------------------------

Cause: margins above the measured flow-to-sign-off hold difference, and
scan links between registers of different clock trees (section 1.2).
Change: the hold margin of every repair falls to 0.05 ns at both levels,
and the stitch walk takes every register of one clock gate (or of the
free clock) before it moves to the next group. Tie cells are placed
without a separation, so that design repair merges the close ones.

=============================== ========== ========== ========== ==========
figure                          run 30     x1, hold   x1, also   x1, top
                                partition  and ties   chains
=============================== ========== ========== ========== ==========
placed cells                    41,013     39,962     39,318     36,166
hold delay cells                2,083      1,777      826        1,920
tie cells                       1,491      769        768        533
worst setup, flow (ns)          +0.611     +0.593     +0.593     +0.514
worst hold, flow (ns)           +0.106     +0.091     +0.091     +0.066
=============================== ========== ========== ========== ==========

The top's column compares with its run 30 figures of 44,715 cells, 8,603
hold cells and 1,810 tie cells. The margins alone left the partition's
chain links at 1,143 hold cells; the chain order took them to 826. In x1's
partition the remaining hold cells serve the SRAM inputs (366, which the
macro's hold time needs) and the output ports (235, the 0.5 ns hold
budget of the partition's outputs).

2.2 Attempts that were not kept
-------------------------------

==== =============================== =================================== =================================
run  change                          result                              cause
==== =============================== =================================== =================================
x2   placement without its own       39,764 cells, 198 fewer than x1     the placer also keeps synthesis's
     design repair                   without the chain order; rebuffers  buffers, and the nets still need
     (-keep_resize_below_overflow 0) 1,840, but limit buffers 1,086      buffers for the fanout limit
                                     and remapped logic 572
x3   slack spent on area             38,862 cells; setup +0.238 ns       no area saved (1,133,489 um2 at
     (set_opt_config -spend_slack 1)                                     global route against 1,132,122);
     and leaf clusters of 100 um                                         the clusters took 529 clock cells
                                                                         off (next row)
x4   tie cells in 40 um tiles of up  38,635 cells, but 804 tie cells:    a tie cell cannot drive eight
     to eight loads, leaf clusters   repair put 563 buffers behind the   loads over a tile; the wider
     of 100 um                       262 new ties and split them; 1,371  clusters skewed the reference
                                     clock cells (-539); setup +0.179 ns register's tree by 0.64 ns
syn  partition mapped for area       31,352 cells against 31,344         no gain
syn  top mapped at the balanced goal 24,286 cells (-1,402), estimated    the solver's FP chain needs the
                                     worst slack -1.84 ns against        speed goal
                                     -0.61 ns
==== =============================== =================================== =================================

Sign-off holds Liberty's fanout limit of 8 on every net, so the fanout
limit of the constraints was not a cause: removing set_max_fanout leaves
the same limit in force. In x1's partition the rebuffers form trees on
1,426 nets, and two of them, the scan enable (904 buffers) and the core
reset (762), reach every register; a net of 5,600 loads needs at least
800 buffers under that limit.

2.3 Clock gates in the RTL (kept)
---------------------------------

Cause: section 1.3, item 1, 4 and 5. Change: the RTL commit that gates the
port and copy registers, the inverse registers, cross_final, valid_map,
the weight former's datapath, the solver's FP units and the lane
accumulators. Each is clocked only in the cycles in which the
specification gives it new data; between them it holds, and nothing reads
it. bf_data therefore holds the last beat while bf_valid is low, which the
interface specification now states.

========================== ========== ========== ========== ==========
figure                     run 30     v1         run 30     v1
                           partition  partition  top        top
========================== ========== ========== ========== ==========
sign-off power (mW)        41.84      38.11      44.30      29.04
sequential cells (mW)      21.21      18.20      22.43      12.59
clock network (mW)         7.86       7.93       10.64      9.24
delay and buffer (mW)      3.05       2.26       6.40       3.05
flip-flops clocked below   62.6 %     81.0 %     41.8 %     89.7 %
the clock rate
placed cells               41,013     39,066     44,715     37,299
========================== ========== ========== ========== ==========

The top's figure in v1 is its own cells, as sign-off read it without the
partitions' own runs. The lane accumulators were gated after v1.

2.4 Routed setup round (kept)
-----------------------------

In v2 the top read -0.102 ns after routing, on an input of a solver adder
(launch u_refcov.r_diag_load at 4.907 ns, capture at 4.425 ns). The
routed repair had found no setup miss, and the hold repair after it
(1,392 cells) sized cells on that path. The repair stage now runs one
more setup round, which keeps the hold cells, when a level reads under
0.05 ns after routing; on v2's top database it gave +0.309 ns with hold
at +0.063 ns.

3 Grid stage
============

Both floorplans now inset the core from the die by one row (3.78 um) at
the south and north edges and one site (0.48 um) at the west and east
edges. The outermost rails, with the via stacks that the grid centres on
them, then lie 3.78 um inside, and the row-end cells' wells and implants,
which reach up to 0.27 um past a cell's side, stay inside too. The die and
every position that the scripts measure from the die are unchanged; the
grid scripts subtract the core's corner from the strap offsets, and the
partition's SRAMs, whose strip reaches 2.34 um into the north inset, are
placed in the database at their old positions, since the macro placer
refuses a macro outside the core.

At the top, the rows north of the last partition that carried the short
TopMetal1 stubs of release 1.0 are no longer made, so the grid generator
adds no strap between the stubs. The grid stage now stops if any
TopMetal2 strap of either net misses a side edge; every strap of run 32
runs from x = 0 to 3234.24 um, VSS at y = 10 + 40k um and VDD at
y = 30 + 40k um (54 of each). The flipped rail order inside the core, and a
partition VDD strap at x = 24.26 um that now ends 3.78 um short of the
partition's north edge, leave one crossing with the top's VDD strap at
y = 750 um without a via (one grid warning); the partition's own rails
still join that strap.

``make outline`` now fails on any layer past either outline. It fails on
release 1.0.1's partition (Metal1, NWell and pSD, table of section 1 of
runs/eco_supply) and passes on run 32 at both levels. The supply ECO stage,
its sign-off configurations and the metal-only comparison are gone from
the flow; release 1.0.1 rebuilds from commit a2e7c0a.

In run g1, a layout of release 1.0.1's netlists with the inset alone, the
inset cost about 0.25 ns of setup at both levels (partition +0.363
against +0.611 ns, top +0.352 against +0.550 ns, flow figures); the core
lost 1.7 % of its rows.

4 Sign-off (run 32)
===================

Run 32 is the whole sign-off of commit c461b65 from a clean checkout,
built from an empty build folder with eight layout threads::

    git clone vsetin-rfi r32 && cd r32
    ln -s /var/cache/vsetin-rfi/r32 build
    make THREADS=8 signoff

Both levels passed in the recording run and again in ``signoff run
--release`` (own output folders, the record compared)::

    SIGNOFF PASS rfi_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS vsetin_rfi: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PARTIAL vsetin_rfi_sky130 (not signed off): 3 passed (design, bench, size)

Run 31, the same build of commit 554b343, had the solver's FP units on the
engine's clock gate. Its top read three clock pins over the 0.40 ns
clock-path slew limit after routing (0.43 ns at clock_repeater_1/A), on
the tree of that gate, which drove 813 registers; it was stopped during
the partition's deck DRC, and commit c461b65 put the units back on the
free clock.

The own checks of run 32 passed but for two. The integration tables
failed because the documents still described release 1.0.1 (they were
brought up to date afterwards). The hand-off read-back failed on the top's
recovery at the typical and fast corners, by 245 and 640 ps: sign-off's
worst recovery there is rst_n to u_core_reset.stage_1 (3.533 and
4.449 ns), a path that set_max_delay puts in the path delay group, which
the read-back did not read. With those paths counted
(scripts/handoff_check.tcl) it agreed within 0.1 ps at all three corners,
and it failed by 1000 ps on a copy of the hand-off set whose bound on rst_n
was cut from 6.0 to 5.0 ns. ``make own-checks`` at commit a7add6e, whose
flow and constraints equal c461b65's, then passed whole on run 32's build
(203 passing lines, no failure): scan shift, reset, flat timing, all 90
hand-off figures within 0.5 ps, the integration tables and the outline.

Flat timing of the two netlists gave, at the slow corner, setup +0.270 ns,
insertion 4.976 ns against 5.1 ns, clk skew 0.784 ns against 0.8 ns and a
worst clock-path slew of 0.298 ns; at the fast corner hold +0.075 ns and
beamformer hold against the neighbour +0.192 ns. All eleven chains shifted
(2,794 and 2,795 registers in each partition, 562 to 564 top registers on
each of chains 0 to 7, 86 on chain 8), and the four-state reset simulation left no
control output unknown at either level. The outline check read no shape
past either die.

4.1 Cells and power after the changes
-------------------------------------

Placed cells by class, read from run 32 as in section 1.1, are listed
below.

============================================ ========= ========= ========= =========
class                                        partition partition top       top
                                             run 30    run 32    run 30    run 32
============================================ ========= ========= ========= =========
synthesized logic                               29,981    29,844    22,260    24,018
hold delay cells                                 2,083       895     8,603     3,434
rebuffers                                        4,566     4,693     4,401     5,738
remapped logic                                     180       314     3,680       515
limit buffers (fanout, slew, load, length)         592       618     1,382     1,290
port buffers                                       336       318       775       776
clock tree cells                                 1,777     2,014     1,759     2,130
reset trunk, scan output gates, diodes               4         4        43        42
tie cells                                        1,491       779     1,810       532
other                                                3         3         2         2
placed standard cells                           41,013    39,482    44,715    38,477
============================================ ========= ========= ========= =========

Four partitions and the top hold 196,405 placed cells against 208,767,
and layout adds 45,263 to synthesis's 151,142 against 57,720. The top's
hold cells serve register data (1,617), the partition inputs (908), the
output ports (637), scan links (194) and SRAM inputs (73); the partition's
the SRAM inputs (353), output ports (270), register data (227) and scan
links (42). The new gated port and copy registers at the top are clocked
apart from the trees that launch into them, and took most of the top's
hold cells that remain. Cell area fell from 707,747 to 700,676 um2 in the
partition and from 691,824 to 644,589 um2 at the top.

Sign-off power by group (mW) is listed below.

========================== ========== ========== ========== ==========
group                      partition  partition  top        top
                           run 30     run 32     run 30     run 32
========================== ========== ========== ========== ==========
sequential cells           21.21      18.00      22.43      14.52
clock network              7.86       8.61       10.64      10.23
combinational logic        7.03       7.05       4.77       4.54
delay and buffer cells     3.05       2.26       6.40       3.75
SRAMs                      2.69       2.69       0.06       0.06
level                      41.84      38.61      44.30      33.10
========================== ========== ========== ========== ==========

The top's 187.55 mW counts the four partitions at 38.61 mW each. In the
partition 81.0 % of the flip-flops are now clocked below the clock rate
(62.6 %), at the top 73.9 % (41.8 %). The partition's clock network grew
by the lane accumulators' gates and trees. The top's own figure was
29.04 mW in v1, where the solver's FP units were still gated; with them
back on the free clock it is 33.10 mW.

5 Before and after
==================

The tables below are written by ``scripts/compare_runs.py`` from the
sign-off reports of run 30 and run 32; run 30's are those of the ECO
configurations (rfi_partition-eco, vsetin_rfi-eco). Figures that only one
run has read absent.

========================================== ========= =========
rfi_partition figure                       run 30    run 32
========================================== ========= =========
setup, func, slow (ns)                     +0.718    +0.457
hold, func, slow (ns)                      +0.250    +0.207
setup, func, typ (ns)                      +2.686    +2.394
hold, func, typ (ns)                       +0.161    +0.187
setup, func, fast (ns)                     +3.630    +3.458
hold, func, fast (ns)                      +0.104    +0.097
setup, shift, slow (ns)                    +30.682   +31.184
hold, shift, slow (ns)                     +0.250    +0.207
setup, shift, typ (ns)                     +32.994   +33.279
hold, shift, typ (ns)                      +0.161    +0.187
setup, shift, fast (ns)                    +34.300   +34.483
hold, shift, fast (ns)                     +0.104    +0.097
static IR drop (%)                         0.103     0.085
DRC deck violations                        0         0
DRC check                                  PASS      PASS
LVS check                                  PASS      PASS
router violations                          0         0
die area (um2)                             1,347,083 1,347,083
synthesized cells                          31,341    31,384
placed cells                               41,013    39,482
all_levels_cells                           30,891    30,885
bench_cycles                               49,186    49,186
bench_latency_cycles                       13.000    13.000
bench_max_cycles                           49,186    49,186
bench_max_latency_cycles                   13.000    13.000
bench_max_sample_interval_cycles           4.000     4.000
bench_max_stream_end_ns                    386,968   386,968
bench_max_stream_start_ns                  1,153     1,153
bench_max_weight_update_cycles             326.000   326.000
bench_min_cycles                           49,186    49,186
bench_min_latency_cycles                   13.000    13.000
bench_min_sample_interval_cycles           4.000     4.000
bench_min_stream_end_ns                    386,968   386,968
bench_min_stream_start_ns                  1,153     1,153
bench_min_weight_update_cycles             326.000   326.000
bench_sample_interval_cycles               4.000     4.000
bench_stream_end_ns                        386,968   386,968
bench_stream_start_ns                      1,153     1,153
bench_weight_update_cycles                 326.000   326.000
branches_percent                           99.315    98.980
cell_area_um2                              706,573   699,446
cells_added                                0.000     absent
cells_moved                                0.000     absent
cells_removed                              0.000     absent
cells_resized                              0.000     absent
clock_arrival_clk_func_fast_1p32V_m40C_ns  1.519     1.597
clock_arrival_clk_func_slow_1p08V_125C_ns  3.481     3.574
clock_arrival_clk_func_typ_1p20V_25C_ns    2.224     2.309
clock_arrival_clk_shift_fast_1p32V_m40C_ns 1.519     1.597
clock_arrival_clk_shift_slow_1p08V_125C_ns 3.481     3.574
clock_arrival_clk_shift_typ_1p20V_25C_ns   2.224     2.309
clock_latency_ns                           3.481     3.574
clock_power_mw                             7.919     8.668
clock_skew_ns                              0.329     0.344
clock_slew_ps                              68.504    76.296
combinational_power_mw                     10.019    9.250
control_mutants_percent                    100.000   100.000
core_area_um2                              1,347,083 1,324,204
core_height_um                             453.600   446.040
core_width_um                              2,970     2,969
crossings                                  0.000     0.000
die_height_um                              453.600   453.600
die_width_um                               2,970     2,970
excepted_endpoints                         0.000     0.000
exceptions                                 2.000     2.000
internal_power_mw                          28.205    25.718
ir_drop_mv                                 1.239     1.026
leakage_power_mw                           0.010     0.010
lines_percent                              99.442    99.446
logic_cells                                30,891    30,885
macro_area_um2                             450,307   450,307
macro_power_mw                             2.692     2.692
mutants_percent                            90.000    90.000
nets_rerouted                              14.000    absent
pad_power_mw                               0.000     0.000
period_clk_ns                              7.843     7.843
period_ns                                  7.843     7.843
port_skew_ns                               0.180     0.214
power_mw                                   41.844    38.614
registers                                  5,765     5,765
rtl_simulation_s                           12.878    14.495
sequential_power_mw                        21.213    18.003
switching_power_mw                         13.628    12.885
timed_endpoints                            33,290    33,298
utilisation_pct                            85.880    86.826
vias                                       314,991   315,545
wire_capacitance_fast_1p32V_m40C_pf        293.607   302.078
wire_capacitance_slow_1p08V_125C_pf        373.682   384.463
wire_capacitance_typ_1p20V_25C_pf          333.645   343.270
wire_length_Metal1_um                      0.000     0.000
wire_length_Metal2_um                      406,588   403,455
wire_length_Metal3_um                      716,958   723,375
wire_length_Metal4_um                      301,602   318,593
wire_length_Metal5_um                      668,932   690,771
wire_length_TopMetal1_um                   0.000     0.000
wire_length_TopMetal2_um                   0.000     0.000
wire_length_um                             2,094,079 2,136,194
workload_energy_nj                         20,962    19,343
workload_ns                                500,949   500,949
verdict                                    PASS      PASS
========================================== ========= =========

=========================================== ========= =========
vsetin_rfi figure                           run 30    run 32
=========================================== ========= =========
setup, func, slow (ns)                      +0.557    +0.305
hold, func, slow (ns)                       +0.578    +0.246
setup, func, typ (ns)                       +2.520    +2.570
hold, func, typ (ns)                        +0.308    +0.137
setup, func, fast (ns)                      +3.034    +3.093
hold, func, fast (ns)                       +0.177    +0.074
setup, shift, slow (ns)                     +1.289    +1.923
hold, shift, slow (ns)                      +0.578    +0.246
setup, shift, typ (ns)                      +3.657    +3.979
hold, shift, typ (ns)                       +0.308    +0.137
setup, shift, fast (ns)                     +4.903    +5.114
hold, shift, fast (ns)                      +0.177    +0.074
static IR drop (%)                          0.331     0.340
DRC deck violations                         0         0
DRC check                                   PASS      PASS
LVS check                                   PASS      PASS
router violations                           0         0
die area (um2)                              6,992,944 6,992,944
synthesized cells                           25,683    25,606
placed cells                                44,715    38,477
all_levels_cells                            148,772   148,685
bench_cycles                                49,186    49,186
bench_latency_cycles                        13.000    13.000
bench_max_cycles                            49,186    49,186
bench_max_latency_cycles                    13.000    13.000
bench_max_sample_interval_cycles            4.000     4.000
bench_max_stream_end_ns                     386,968   386,968
bench_max_stream_start_ns                   1,153     1,153
bench_max_weight_update_cycles              326.000   326.000
bench_min_cycles                            49,186    49,186
bench_min_latency_cycles                    13.000    13.000
bench_min_sample_interval_cycles            4.000     4.000
bench_min_stream_end_ns                     386,968   386,968
bench_min_stream_start_ns                   1,153     1,153
bench_min_weight_update_cycles              326.000   326.000
bench_sample_interval_cycles                4.000     4.000
bench_stream_end_ns                         386,968   386,968
bench_stream_start_ns                       1,153     1,153
bench_weight_update_cycles                  326.000   326.000
branches_percent                            99.476    99.353
cell_area_um2                               690,192   641,708
cells_added                                 0.000     absent
cells_moved                                 0.000     absent
cells_removed                               0.000     absent
cells_resized                               0.000     absent
clock_arrival_clk_func_fast_1p32V_m40C_ns   2.081     2.044
clock_arrival_clk_func_slow_1p08V_125C_ns   4.750     4.662
clock_arrival_clk_func_typ_1p20V_25C_ns     3.028     2.973
clock_arrival_clk_shift_fast_1p32V_m40C_ns  2.081     2.044
clock_arrival_clk_shift_slow_1p08V_125C_ns  4.750     4.662
clock_arrival_clk_shift_typ_1p20V_25C_ns    3.028     2.973
clock_arrival_pclk_func_fast_1p32V_m40C_ns  0.526     0.581
clock_arrival_pclk_func_slow_1p08V_125C_ns  1.177     1.282
clock_arrival_pclk_func_typ_1p20V_25C_ns    0.769     0.844
clock_arrival_pclk_shift_fast_1p32V_m40C_ns 0.526     0.581
clock_arrival_pclk_shift_slow_1p08V_125C_ns 1.177     1.282
clock_arrival_pclk_shift_typ_1p20V_25C_ns   0.769     0.844
clock_latency_ns                            4.750     4.662
clock_power_mw                              10.677    10.270
clock_skew_ns                               0.501     0.512
clock_slew_ps                               80.483    46.719
combinational_power_mw                      11.134    8.249
control_mutants_percent                     95.000    95.000
core_area_um2                               6,992,944 6,966,425
core_height_um                              2,162     2,155
core_width_um                               3,234     3,233
crossings                                   1,670     1,670
die_height_um                               2,162     2,162
die_width_um                                3,234     3,234
excepted_endpoints                          1,032     1,032
exceptions                                  13.000    13.000
internal_power_mw                           29.830    21.762
ir_drop_mv                                  3.970     4.078
leakage_power_mw                            0.010     0.010
lines_percent                               99.841    99.842
logic_cells                                 25,208    25,145
macro_area_um2                              5,538,435 5,538,435
macro_power_mw                              167.436   154.515
max_delays_ns                               13.000    13.000
mutants_percent                             100.000   100.000
nets_rerouted                               9.000     absent
pad_power_mw                                0.000     0.000
period_clk_ns                               7.843     7.843
period_ns                                   7.843     7.843
period_pclk_ns                              20.000    20.000
port_skew_ns                                0.209     0.215
power_mw                                    211.673   187.550
registers                                   4,672     4,672
rtl_simulation_s                            17.134    16.560
sequential_power_mw                         22.426    14.517
switching_power_mw                          14.457    11.324
timed_endpoints                             24,469    24,503
utilisation_pct                             89.070    88.713
vias                                        331,890   319,828
wire_capacitance_fast_1p32V_m40C_pf         432.264   442.971
wire_capacitance_slow_1p08V_125C_pf         550.154   563.781
wire_capacitance_typ_1p20V_25C_pf           491.209   503.376
wire_length_Metal1_um                       0.000     0.000
wire_length_Metal2_um                       592,339   600,946
wire_length_Metal3_um                       915,087   932,800
wire_length_Metal4_um                       675,242   684,705
wire_length_Metal5_um                       747,245   768,173
wire_length_TopMetal1_um                    35,416    41,401
wire_length_TopMetal2_um                    0.000     0.000
wire_length_um                              2,965,328 3,028,025
workload_energy_nj                          106,037   93,953
workload_ns                                 500,949   500,949
verdict                                     PASS      PASS
=========================================== ========= =========

6 Not run or open
=================

* The area targets are missed (signoff/pending): 196,405 placed cells
  against 180,000, and 45,263 added by layout against 28,860.
* Flat clk skew is 0.784 ns against 0.8 ns at the slow corner, and the
  filterbank and beamformer data registers are clocked at 4.51 to 4.76 ns,
  under the plan's window of 4.8 to 5.0 ns; the neighbour check passes.
* The top's global routing overflow rose from 457 to 883 tracks; detailed
  routing ends clean.
* The inset's cost in setup slack was measured in one layout only (run
  g1) and not traced to a path.
* Runs x1 to x4, v1, v2 and g1 are scratch layouts at six or seven
  threads and are not rebuilt from a commit; their figures stand as
  judgements of the changes, not as results of the release.
