.. ============================================================================
.. 01_first_synthesis.rst : first full-size synthesis of both levels
.. ============================================================================

==============================
Run 1: first synthesis
==============================

Both levels were synthesized at full size for IHP SG13G2 at the slow corner,
at commit a275f5a, with the partition as a black box at the top. Slack is
the synthesis estimate (ideal clocks, wires by fan-out) before any repair.

The partition came to 31,972 cells and 0.977 mm2, of which 0.459 mm2 are
the three SRAMs. Its worst paths were a ripple carry chain in the FP adder's
second stage and in the integer-to-FP converter, about 1.1 ns short.

======================== ========= ============ ========== ==========
level, mapping goal      cells     area (um2)   WNS (ns)   TNS (ns)
======================== ========= ============ ========== ==========
partition, balanced      31,972    976,984      -1.141     -149.8
partition, speed         33,770    993,711      -0.945     -30.0
top, balanced            24,533    565,152      -8.855     -935.1
top, speed               26,413    584,396      -8.781     -627.0
======================== ========= ============ ========== ==========

Mapping for speed removed most of the partition's misses for 5.6% more cells,
and the synthesis script now maps for speed. The remaining partition paths
ran from the weight former's control registers through the operand selection
into the adder's alignment shift, and were fixed in the RTL (run 2).

At the top every listed path ended at apb_prdata, which the bridge drove
straight from the core-domain read-data register. That is a crossing with no
bound, so it was timed as a synchronous path. The bridge now captures the
read data in a pclk register once the synchronized acknowledge is seen.

The count by unit, from a synthesis that keeps every module (balanced
mapping), is listed below against the plan's figures.

===================== ======== ============ ========
unit                  cells    area (um2)   plan
===================== ======== ============ ========
weight former         12,286   185,542      9,500
four xcov lanes       7,912    142,052      6,500
four subtract lanes   8,503    102,259      6,500
xcov store            1,457    21,266       1,500
weight cache          1,194    45,007       1,600
partition, other      904      26,823       1,500
partition SRAMs       286      459,902
solver                15,511   202,455      19,000
refcov (with SRAM)    5,254    246,130      3,500
input stage           1,195    57,237       2,500
output stage          844      23,863       1,200
APB bridge and regs   1,256    23,780       1,500
sequencer             677      13,206       800
===================== ======== ============ ========

The partition is 32,545 cells against the plan's 27,000, mostly in the FP
multipliers of the weight former (about 3,000 cells each) and in the lanes'
8 x 8 and 12 x 8 multipliers. The top is 24,769 cells against 30,000,
because the solver runs on two multipliers and two adders (design review
L1).
