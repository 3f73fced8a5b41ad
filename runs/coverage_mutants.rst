.. ============================================================================
.. coverage_mutants.rst : coverage and mutants of the top-level testbench
.. ============================================================================

=================================================
Coverage and mutants of the top-level testbench
=================================================

1 Starting point
================

Both levels are judged with the one top-level testbench, the partition
through its instance ``dut.u_partition_0`` and the top through all four
partitions. Before the interface changes of the earlier work the partition
reached 88.8 % of branches and caught 21 of 30 mutants. Those figures were
first remeasured on a scratch copy of the testbench, because two reset
outcomes then disagreed with the interface specification. The specification
has since been revised (sections 4.1 and 4.2), the committed testbench passes
every run at both levels, and all figures below come from sign-off's own
commands on the committed files.

2 Coverage
==========

The figures are listed below. The first measurement is the earlier work's
scratch copy, and the last column is the run of section 4.

========================= ================= ================= =================
level and figure          first measured    earlier tests     directed tests
========================= ================= ================= =================
partition, lines          99.17 % 713/719   99.44 % 713/717   99.44 % 713/717
partition, branches       98.98 % 290/293   99.32 % 290/292   99.32 % 290/292
top, lines                99.44 % 2505/2519 99.84 % 2505/2509 99.84 % 2505/2509
top, branches             98.70 % 756/766   99.48 % 759/763   99.48 % 759/763
========================= ================= ================= =================

Three points are excluded in the sign-off configurations, each because no
input reaches it:

* ``rfi_apb_bridge``, the default of the state case: the state register is
  reset to START and loaded only with listed states.
* ``rfi_solver_program``, the default of the step case: the step counter
  returns to zero after the last listed step.
* ``rfi_fp_add``, the all-zero branch of the leading-zero count: the
  counted word ends in four set bits.

The points still uncovered can be reached but are not:

* ``rfi_apb_regs``, a counter stopping at 0xFFFF, which needs 16,384 output
  beats saturated in all four partitions,
* ``rfi_sequencer``, the idle-cycle count stopping at 0xFFFF,
* ``rfi_fp_add`` (in the solver and the weight formers), the underflow and
  overflow results, which a search of the model over extreme DIAG_LOAD
  values and near-singular references did not reach.

3 Mutants of the earlier tests
==============================

The earlier tests answered the first survivors with the tie of the C x Q
products in the singular case, the round pattern of the readback run (C
terms of exactly +-65536), weights followed through their updates at random
spacing, and restarts right after channel 1 so that the weight cache rereads
channel 1's words while they are written. Their results are listed below.

================= ========= ================ ================
level             draw      first measured   earlier tests
================= ========= ================ ================
partition         all       25 of 30         26 of 30
partition         control   17 of 20         18 of 20
top               all       26 of 30         28 of 30
top               control   20 of 20         19 of 20
================= ========= ================ ================

4 Directed tests for the survivors
==================================

4.1 Method
----------

The draw is fixed. Sign-off takes each mutant from the text of its own
expression, so the same 30 and 20 mutants are drawn on every run until that
text changes, and ``--seed N`` draws another set for a review. A survivor is
named by its number in the draw, its file and line, the change and the
instance (``survivor 95 (control): rtl/rfi_partition.sv:60: rst_n inverted
...``). The file ``mutants/runs/NUMBER.log.cmd`` beside the run repeats the
last bench run of a mutant, with the plusarg ``+signoff_mutant=NUMBER``. All
runs here use the default draw. The commands were::

    signoff run signoff/rfi_partition.toml --only bench,mutants -j 3 --out build/helper_tb/base_partition
    signoff run signoff/vsetin_rfi.toml --only bench,mutants -j 3 --out build/helper_tb/base_top
    signoff run signoff/rfi_partition.toml --only bench,mutants,coverage -j 4 --out build/helper_tb/partition
    signoff run signoff/vsetin_rfi.toml --only bench,mutants,coverage -j 4 --out build/helper_tb/top

The first two repeat the last sign-off on the committed testbench and gave
the survivors listed in the table of section 4.2 before the tests. Between
the runs, each new test was first run against its mutant by rebuilding the
mutant bench of the first two runs with the new testbench and passing
``+signoff_mutant=NUMBER``.

4.2 Survivors and tests
-----------------------

The six survivors that stimulus can reach, and the test that now catches
each, are listed below. Every test is deterministic, because the bench draws
its stimulus from ``+seed`` and the sweeps cover each race cycle by cycle.

====== ======== ========================================== =================================================
level  draw     survivor before                            caught by
====== ======== ========================================== =================================================
part.  all      10, ``rfi_fp_from_int.sv:70``, sticky      readback: two channels of a nine-frame
                inverted in the rounding increment         integration whose C_e0.re is 18,841,601 and
                                                           18,841,600 must give equal weights
top    all      7, ``rfi_fp_mul.sv:34``, s1_low[6] stuck   singular: a new last channel whose product
                at 0 in partition 3's first multiplier     c_0.re x Q00 has bit 6 as its only sticky bit,
                                                           with weight (e, 0) of channel 1 read back
top    all      14, ``rfi_xcov_store.sv:213``, final_set   readback: the broadcast of channel 0 must be
                stuck at 1                                 refused in some of the second bursts
top    control  92, ``rfi_weight_cache.sv:125``,           not caught (section 5)
                prefetch_word[2] inverted
part.  control  103, ``rfi_weight_cache.sv:285``,          reset_core: channel 1's burst after its first
                tag_prefetch[1] stuck at 0 in              update must take no weights or all of them
                shadow_settled
part.  control  95, ``rfi_partition.sv:60``, rst_n         registers: a bypassed stream with scan_mode high;
                inverted in the scan-mode reset select     lane 0 stays in reset and the partition's
                                                           latency assertion fails
====== ======== ========================================== =================================================

The tests are described in the top-level testbench description (sections 2,
4 and 5) and, for the singular case, in the vsetin-rfi testbench cases
description. The operands of the singular case's new channel were found with
the bit-exact model. With bit 6 of the low partial product cleared in the
first multiplier, the model moves the 16 weights (e, 0) of channel 1 from 488
to 480. The nine-frame pair moves by 8 units in the same way when the
converter's sticky bit is inverted.

Each new check was seen to fail on its mutant, with these lines::

    BENCH FAIL readback: nine frames: weight 0 of partition 0 reads 0x000410 in channel 2 and 0x000408 in channel 3
    BENCH FAIL readback: old weights kept after 0 of 14 second bursts, expected some but not all
    BENCH FAIL reset_core: burst of channel 1 -1 cycles after its first update: 48 beats updated, 16 without weights
    %Error: rfi_output_stage.sv:47: Assertion failed in vsetin_rfi_tb.dut.u_output_stage.a_partition_latency

Without a mutant the sweeps gave the old weights kept after 9 of the 14
second bursts (distances 134 to 166 cycles) and channel 1's burst without
weights at offsets -8 to 0 and updated from +1 on.

4.3 Results
-----------

The results by level and draw are listed below.

================= ========= ================ ================
level             draw      before           after
================= ========= ================ ================
partition         all       26 of 30         27 of 30
partition         control   18 of 20         20 of 20
top               all       28 of 30         30 of 30
top               control   19 of 20         19 of 20
================= ========= ================ ================

Sign-off reported these figures and times at -j 4:

========================================= =================== ===================
figure                                    partition           top
========================================= =================== ===================
bench, 12 runs (incl. build)              441 s               514 s
mutants                                   665 s               880 s
coverage                                  444 s               517 s
whole ``--only bench,mutants,coverage``   11 min 6 s          14 min 41 s
rtl_simulation_s (all runs)               14.9                16.1
========================================= =================== ===================

The bench before the tests took 7.2 s of simulation for all runs. The
readback run now takes about 7 s in sign-off's build and the twelve runs
15 s, inside sign-off's 40 s. The partition's mutants now run in CI as the
top's do (``CI_ONLY_rfi_partition`` in ``ci.mk``), which adds the 11 minutes
above to the partition's sign-off step when it runs alone on four cores.

5 Survivors left
================

The survivors left are listed below with the reason that no test was
written for them.

====== ======== ======================================= ==========================================
level  draw     mutant                                  reason
====== ======== ======================================= ==========================================
part.  all      6, ``rfi_weight_cache.sv:86``,          The extra read comes only when the channel
                '!changed' stuck at 1 in                changes during a prefetch, and the next
                prefetch_request                        prefetch loads that word again before any
                                                        swap can use it.
part.  all      19, ``rfi_weight_former.sv:105``,       Matters only for a broadcast that arrives
                capturing stuck at 1 in the Q gate      while the former is busy. The former ends a
                enable                                  channel before the solver can broadcast the
                                                        next one, at least 178 cycles later.
part.  all      23, ``rfi_fp_add.sv:56``, exponent bit  Changes only a subnormal operand, and the
                0 stuck at 1 in b_zero of the former's  former's adders take only products and
                first adder                             sums, which are never subnormal.
top    control  92, ``rfi_weight_cache.sv:125``,        Reads a prefetch's eight words in the order
                prefetch_word[2] inverted               4, 1, 6, 3, 0, 5, 2, 7, with the tags
                                                        following. The shadow is marked full only
                                                        by word 7, which stays last, and every
                                                        former write to the shadow's channel is
                                                        read again, so the order shows only if a
                                                        swap falls within the few cycles between
                                                        a write during the prefetch and its reread.
====== ======== ======================================= ==========================================

For 92 no such swap was found. The swap into the prefetched channel comes at
least 17 cycles after the prefetch starts (a start gap of at least 16 idle
cycles), except when the stream enters channel 0 from the stopped state,
where it follows a second APB write. A swap that takes a word a few cycles
after its write may take the old or the new value (block specification,
section 4.2), so a test there could not tell the two orders apart. This is
a timing argument and not a proof, and the mutant stays a survivor. The
partition's draw does not contain it.

6 Not checked
=============

Counters and the idle counter are not driven to 0xFFFF, and the FP adder's
overflow and underflow are not reached (section 2). The gate-level runs
were not repeated for the new tests. In the four-state simulator, run by
hand as ``tools/run_bench_fourstate.sh`` runs it but with its own build
folder, the registers, readback, singular and reset_core runs passed from X,
and reset_core also from random two-state values. The other runs were not
repeated there.
