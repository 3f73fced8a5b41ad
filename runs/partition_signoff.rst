======================
Partition sign-off run
======================

The partition was signed off whole, from its routed DEF, GDS and netlist,
with its figures recorded in ``runs/signoff.csv``. The last run gave
SIGNOFF PASS: 28 checks passed, and frozen, rebuilt, levels, goals, faults
and record had nothing to judge.

1 Figures
=========

The table lists the figures of the passing run.

=============================== =================
figure                          value
=============================== =================
die                             3010 x 457 um, 1.377 mm2
cells placed (logic cells)      41,256 (31,672)
cell area                       0.706 mm2
utilization with SRAMs          84.0%
setup slack, func slow          +0.655 ns
hold slack, func fast           +0.040 ns
clock latency (mean, slow)      3.37 ns
clock skew, port skew           0.389 ns, 0.287 ns
clock pin slew (typical)        45 ps
power, workload                 43.7 mW (clock 9.5 mW)
static IR drop                  0.082% (0.99 mV)
mutants caught                  86.7% (control 90%)
wire length                     2.06 m
router and deck violations      0 and 0
=============================== =================

2 History
=========

The first whole run failed the fanout limit on the clock trunk, where 27
gate and SRAM drivers hung on one net (``clock_trunk_west/X 27 (at most
8)``); hub buffers mended it. It also measured the clock at 3.67 ns against
a target of 3.35 ns set on estimated wires, so the target is now 3.1 ns. A
later run failed one output at 313.5 fF against 300 fF
(``rebuffer1829/X``); the flow now holds itself to 270 fF. The register
check failed on 304 registers of the weight former, whose stages synthesis
restructures, while the equivalence checker proved the routed netlist equal to the RTL:
``Verdict: EQUIVALENT (exit 0) ... mode replace``. The weight former is now
listed as retimed, and the check passes. Bench, coverage, mutants, gate
simulation, power and IR drop failed on earlier runs while testbench runs
failed on the RTL; with the bench mended they pass on the same layout.

3 Balanced synthesis and the new clock tree
===========================================

The partition was synthesized again at the balanced goal with high effort,
which gave 3.5% less cell area than the speed goal, and laid out with the
clock tree of runs/top_closure (common trunk delay, every tree raised to
the latest, SRAMs 0.3 ns ahead) and the extraction scaled by corner. The
whole sign-off gave SIGNOFF PASS on 28 checks, in 25 minutes at 8 threads
beside other runs.

=============================== ================= =================
figure                          first PASS        this run
=============================== ================= =================
outline                         3010 x 457 um     2970 x 454 um
synthesized cells               33,536            31,341
cell area                       0.706 mm2         0.694 mm2
setup slack, func slow          +0.655 ns         +0.733 ns
hold slack, func fast           +0.040 ns         +0.065 ns
clock latency (mean, slow)      3.37 ns           3.52 ns
clock skew, port skew           0.389, 0.287 ns   0.262, 0.187 ns
power, workload                 43.7 mW           43.9 mW
static IR drop                  0.082%            0.096%
mutants caught                  86.7%             86.7% (control 90%)
lines and branches covered      not listed        99.4%, 99.3%
router and deck violations      0 and 0           0 and 0
=============================== ================= =================
