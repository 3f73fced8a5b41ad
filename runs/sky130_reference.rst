======================
sky130 reference build
======================

The RTL of the design, with the sky130 SRAM and clock gate wrappers, was
synthesized by the same script as the IHP levels (``make sky130``), flat,
with ``sky130_fd_sc_hd`` at ``ss_100C_1v60`` and the typical Liberty of
``sky130_sram_2kbyte_1rw1r_32x512_8``, the only one that the kit ships.

1 Synthesis
===========

The figures below are from the build of the frozen RTL.

============================ =============
figure                       value
============================ =============
cells                        168,413
registers                    27,728
SRAM macros                  26 (two a memory)
area with macros             9,036,892 um2
unmapped cells               none
estimate at 7.843 ns         period 8.32 ns, 0.48 ns short
============================ =============

The latest path runs from the solver's operand select
(``u_solver.select_q``) into the first stage of a multiplier. The reference
is held to a clean synthesis only and is not laid out, so the miss stands.
An earlier build of older RTL gave 154,017 cells.

2 Testbench on the netlist
==========================

The testbench was run unchanged on the synthesized netlist with the kit's
cell and SRAM models (``KIT=sky130 NETLIST=build/vsetin_rfi_sky130/synth/synth.v
scripts/run_bench.sh``). The first run failed all 12 runs: no output beat
came within the latency, and APB accesses timed out.

::

    BENCH FAIL beat monitor: beat 7: no output beat within 21 cycles
    BENCH FAIL registers: read WEIGHT_DATA ended APB_TIMEOUT

The cause lay in the simulation and not in the netlist. The kit's flop
cells are built on table primitives, which the Verilator build turns into
blocking updates, so a flop can take the new value of another flop on the
same clock edge. A three-flop chain of ``dfxtp_1`` moved a bit through two
stages on one edge, and a ``dfrtp_1`` reset synchronizer released after one
edge. The four-state simulator, run on the same netlist with the kit's own
models, passed the workload, registers and reset_both (seed 4) runs, with
the same figures as the RTL. tb/sky130_fd_sc_hd_flops.v now models the nine
flop cells that the netlist uses with nonblocking updates, and the bench
script defines the kit's include guards of those cells for netlist runs.

============================ ============ ============
run                          before       after
============================ ============ ============
workload                     FAIL         pass, latency 13 cycles
int2, overrun, singular      FAIL         pass
restart, toggle, registers   FAIL         pass
readback, four reset runs    FAIL         pass
============================ ============ ============

The clock gate keeps the kit's model. Flop cells other than these nine, X
propagation (the Verilator build is two-state) and scan mode were not run
on the sky130 netlist.

Sign-off of the reference
=========================

make signoff now rebuilds the reference synthesis and runs the sign-off
command on signoff/vsetin_rfi_sky130.toml with the checks that a
synthesized netlist can take. On the frozen RTL, with the bench of commit
9ad7735, the run gave::

    signoff run signoff/vsetin_rfi_sky130.toml --only design,bench,size
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 22 s
    PASS  bench        16 of 16 items passed, 65 s
    SIGNOFF PARTIAL vsetin_rfi_sky130 (not signed off): 3 passed

The size check holds the netlist mapped, with 168,387 cells against a plan
of 154,000 (at most 1.5 times). PARTIAL is the verdict of any run that
leaves checks out. The reference has no layout, so the layout, timing and
deck checks do not apply. The new constraint limits of section 7.4 were
not in that run, and the reference has not been synthesized again with
them.
