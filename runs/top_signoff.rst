================
Top sign-off run
================

The top was signed off whole on the layout of ``top_timing`` run 7, with
its four partitions by their abstracts, timing views and GDS, and its
figures recorded in ``runs/signoff.csv``. The verdict was SIGNOFF OPEN: 23
checks passed, and every failure is listed in ``signoff/pending``.

1 Figures
=========

The table lists the figures of the run.

=============================== =================
figure                          value
=============================== =================
die                             3274 x 2196 um, 7.19 mm2
cells placed (synthesized)      46,531 (25,847)
cells of all levels             152,116
utilization with blocks         89.1%
setup slack, func slow          -0.244 ns (27 ends)
hold slack                      +0.111 ns
clock latency (mean, slow)      5.01 ns
clock skew, port skew           0.865 ns, 0.439 ns
clock pin slew (typical)        59 ps
power, workload                 49.6 mW (clock 12.6 mW)
static IR drop                  0.38% (4.5 mV)
wire length                     3.15 m
router and deck violations      0 and 0
=============================== =================

DRC took 20 minutes with the partitions checked by their own run, and LVS
compared every pin of the top and the partitions.

2 Open
======

Setup misses on the solver's multiplier chain (``top_timing``). The testbench
runs reset_apb (seed 3) and reset_both (seeds 4 and 5) fail on the RTL, so
bench, coverage, mutants and gate simulation stay open, and so does the
levels check, which wants the partition's run to pass. On the final netlist
``test=registers`` also fails: the bench lowers scan_mode and checks
scan_out at the same falling clock edge, and the stitched chain's output
falls only once the gate sees scan_mode low. The die is 7.19 mm2 against
the specification's 7 mm2 (``top_congestion``).
