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
end. On the failing path the clocks now part after 3.46 ns of common
trunk.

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
5   as 4, reset trees held (committed)                            6.993      +0.266     +0.084
=== ============================================================= ========== ========== ==========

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

=========================== ============ ============ ============
figure                      landed       run 1        run 5
=========================== ============ ============ ============
clk skew                    1.371 ns     1.209 ns     0.879 ns
latest clk sink             4.98 ns      4.877 ns     4.785 ns
earliest clk sink (SRAM)    3.61 ns      3.668 ns     3.906 ns
partition flops             n/a          3.91-4.55    4.15-4.52
top flops                   n/a          4.51-4.88    4.40-4.79
=========================== ============ ============ ============

The partition's own flops now fall within 0.37 ns of each other. The skew
still misses the 0.8 ns limit by 0.079 ns, between the partitions' SRAM
clock pins and the top's refcov bank registers, and stays listed. With the
scaled extraction and the top's trees left at 4.6 ns the latest sink read
5.114 ns, over the insertion limit, which is why the top's target went to
4.45 ns. The windows of the specification's section 7.3 are not met: the
partition flops sit about 0.3 ns early of theirs, the top's port registers
about 0.3 ns early of 4.8 ns.

4 Not checked here
==================

The slack-only runs do not judge DRC, LVS, power or the other checks; the
whole sign-off of the committed layout is recorded in runs/signoff.csv and
runs/index.rst. Rows 1 to 4 were not run whole.
