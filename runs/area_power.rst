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
weight SRAM's figure lies below the pattern's because only weight
updates are counted in the workload's window.
