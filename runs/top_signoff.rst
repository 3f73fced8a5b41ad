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

Setup misses on the solver's multiplier chain (``top_timing``), and the die
is 7.19 mm2 against the specification's 7 mm2 (``top_congestion``). In this
run the testbench runs reset_apb and reset_both failed on the RTL, and the
gate simulation of ``test=registers`` read scan_out at the clock edge where
the bench lowered scan_mode. With the bench mended, a later run on the same
layout passed bench (16 of 16), coverage, mutants and gate simulation; its
LVS could not see the partition's passing run, which was still going, and a
separate run of the levels check passed once it had ended.
