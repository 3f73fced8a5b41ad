======================
Partition sign-off run
======================

The partition was signed off whole, from its routed DEF, GDS and netlist,
with figures recorded in ``runs/signoff.csv``. Every layout, timing, logic
and deck check passed; the checks that run the testbench did not.

1 Figures
=========

The table lists the figures of the run.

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
restructures, while the equivalence checker proved the routed netlist equal
to the RTL. The weight former is now listed as retimed, and the check
passes.

3 Open
======

The testbench runs ``reset_apb`` (seed 3) and ``reset_both`` (seeds 4
and 5) fail on the RTL, and the simulator's build of
the bench for gate simulation and the workload stops on a generated name, so
coverage, mutants, gate simulation, power and static IR drop could not run.
The IR drop measured on the first run was 0.089% (1.06 mV) at 43 mW.
