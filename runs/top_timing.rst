========================
Top timing at sign-off
========================

The routed top of ``top_congestion`` (step 8) was timed by sign-off at every
mode and corner, with its four partitions by their timing views. Each row
below is one sign-off timing run on a rebuilt top; the flow's own figures at
that layout are in brackets.

1 Runs
======

The table lists the worst slack of each run, with the count of failing
ends. Hold is at the fast corner.

=== ============================================================ ================ ================ ===========================
#   change                                                       setup (ns)       hold (ns)        other failures
=== ============================================================ ================ ================ ===========================
1   first whole run                                              -0.80 (47 ends)  -0.32 (399)      recovery -3.12 in shift,
                                                                                                   1,666 unlisted crossings,
                                                                                                   fanout 9, 311 fF
2   scan inputs cut in func, 270 fF in the flow, hub trees,      -0.26 (21)       -0.06 (45)       none
    kept scan_out buffers, APB bounds register to register
3   flow estimates at sign-off's corner RC, hold margin 0.3 ns   -0.23 (23)       -0.05 (18)       removal -0.05,
                                                                                                   pclk port skew 0.70 ns
4   as 3 at the layout tool's high effort, hold margin 0.4 ns    -0.39 (23)       -0.04 (12)       one output at 310 fF
5   pclk root buffer and balance of its gate trees               -0.31 (33)       -0.08 (56)       none
6   hold repaired on extracted routed wires, margin 0.35 ns      -0.39 (37)       pass             none
7   as 6 with the hold margin before routing back to 0.2 ns      -0.24 (27)       +0.02            none
=== ============================================================ ================ ================ ===========================

2 Diagnosis
===========

Run 1 held three faults of the constraints and configuration. The library
times SCD against the clock whatever SCE holds, so ``scan_in`` with its
9 ns budget failed the 7.843 ns clock in func mode; the SDC now cuts the
scan inputs in func mode, where scan_en is held low. The crossings were
unlisted, and three APB bounds written against whole clocks matched no path
by sign-off's count; they are now written from register to register. The
recovery failure was the reset tree that repair had built as a chain of 40
buffers across the band (``load_slew7392`` to ``load_slew8513``); under the
flow's capacitance limit repair built a shallower tree and the shift mode
met its 6 ns bound.

The flow read 0.5 to 0.6 ns more setup slack than sign-off, since sign-off
extracts the slow corner with 1.12 times the rules' capacitance; the flow
now scales its estimates alike (run 3). Hold at the fast corner read about
0.25 ns worse at sign-off than in the flow's own extraction, on the transfer
of ``u_sequencer.int_diag_load`` into ``u_refcov.r_diag_load`` between two
south taps; a hold repair on the extracted routed design (run 6) closed it.
The pclk port registers spread 0.70 ns, because the builder's own tree left
the ungated registers 0.7 ns ahead of the gated ones; the balance now covers
pclk too (run 5).

3 Open
======

Run 7 is the committed flow. Setup still misses on the solver's multiplier
chain,
``u_solver.g_mul[0].u_mul.y`` into ``u_solver.g_mul[1].u_mul.s1``:

::

    clock_delay_58/X   0.5836  2.3947   dlygate4sd3_1, five in a row on the tap
    clock_delay_63/X   0.5728  4.8751
    u_solver.g_mul[0].u_mul.y[7]$_DFF_P_/CLK            5.4151
    hold13998/X ... hold19184/X                          four hold cells, 0.9 ns
    slack                                                -0.389

The top's registers are clocked at about 4.6 ns to sit near the partitions'
flops, so each south tap carries about 3 ns of delay cells outside the
common path, and the 5% derates take about 0.3 ns from both setup and hold
there. Hold repair answers the hold part with cells on the same paths.
Closing it needs a shorter tree at the top (the partitions' own latency
lower, or their pins clocked later) or one more register stage in the
solver's operand path.
