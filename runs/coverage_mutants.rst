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
top    control  92, ``rfi_weight_cache.sv:125``,           not caught (section 5). SUPERSEDED: caught
                prefetch_word[2] inverted                  by the registers run's least start gap
                                                           part in the re-drawn draw (section 7)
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
                                                        swap can use it. SUPERSEDED: still
                                                        survivor 6 of the re-drawn draw, reason
                                                        restated in section 7.3.
part.  all      19, ``rfi_weight_former.sv:105``,       Matters only for a broadcast that arrives
                capturing stuck at 1 in the Q gate      while the former is busy. The former ends a
                enable                                  channel before the solver can broadcast the
                                                        next one, at least 178 cycles later.
                                                        SUPERSEDED: now survivor 20
                                                        (``rfi_weight_former.sv:113``), section 7.3.
part.  all      23, ``rfi_fp_add.sv:56``, exponent bit  Changes only a subnormal operand, and the
                0 stuck at 1 in b_zero of the former's  former's adders take only products and
                first adder                             sums, which are never subnormal.
                                                        SUPERSEDED: now survivor 24, section 7.3.
top    control  92, ``rfi_weight_cache.sv:125``,        Reads a prefetch's eight words in the order
                prefetch_word[2] inverted               4, 1, 6, 3, 0, 5, 2, 7, with the tags
                                                        following. The shadow is marked full only
                                                        by word 7, which stays last, and every
                                                        former write to the shadow's channel is
                                                        read again, so the order shows only if a
                                                        swap falls within the few cycles between
                                                        a write during the prefetch and its reread.
                                                        SUPERSEDED: caught by the registers run in
                                                        the re-drawn draw, section 7.2.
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

7 Two-lane survivors and the re-drawn four-lane draws
=====================================================

7.1 Method
----------

The first full pass of the two-lane derivative (runs/derivative_l2,
section 6) left survivors 7, 18, 22 and 104 in rfi_partition_l2 and 23 in
vsetin_rfi_l2. The RTL is that of commit b7ea850, unchanged, and so is the
default draw. Commit b7ea850 also changed the RTL text that the four-lane
draws are taken from, so those were drawn again. Every figure in this
section comes from the testbench of the working tree on top of commit
a0fd4f7 (``tb/vsetin_rfi_tb.sv``, ``scripts/run_bench.sh`` and
``tools/run_bench_fourstate.sh`` changed, RTL and case files as
committed). Other work committed b81e557 and a0fd4f7 on main while these
runs went on, so the earlier runs stood on a0a9da6 or b81e557; neither
commit changes an RTL, testbench or case file, a design description or a
sign-off configuration, so the commits changed none of the sources that the
runs read. The commands were::

    signoff run signoff/rfi_partition_l2.toml --only mutants -j 4 --out /var/cache/vsetin-rfi/t1/part_l2_mutants
    signoff run signoff/vsetin_rfi_l2.toml --only mutants -j 4 --out /var/cache/vsetin-rfi/t1/top_l2_mutants
    signoff run signoff/rfi_partition.toml --only mutants -j 4 --out /var/cache/vsetin-rfi/t1/part_mutants
    signoff run signoff/vsetin_rfi.toml --only mutants -j 4 --out /var/cache/vsetin-rfi/t1/top_mutants

and the same four again with the tests of section 7.2, into the same
folders with ``_after`` added. The two two-lane runs before the tests used
the committed testbench. The two four-lane runs before the tests already
had the reset_core change of section 7.2 but not the readback trials. Each
new check was first tried in a development build of the RTL bench
(``scripts/run_bench.sh``'s sources with a copy of ``rfi_weight_cache.sv``
in which each mutant could be switched on in all four partitions, and a
monitor on the caches), which is not part of the project.

7.2 Survivors and tests
-----------------------

The survivors and the answer to each are listed below. A two-lane survivor
is tied to the four-lane mutant with the same file, line and change.

====== ===== ======== ========================================= ================ ==========================================
level  lanes draw     survivor                                  same mutant at   answer
                                                                the other lane
                                                                count
====== ===== ======== ========================================= ================ ==========================================
part.  2     control  104, ``rfi_weight_cache.sv:285``,         four lanes: 104, reset_core: every trial starts its stream
                      tag_prefetch[1] stuck at 0 in             caught by        an even number of clk cycles after rst_n
                      '!tag_prefetch[2]' of shadow_settled      reset_core       rises (test)
top    2     all      23, ``rfi_weight_cache.sv:168``,          four lanes: 23,  readback: 24 trials that follow weights of
                      reread_request stuck at 0 in              caught by        channel 0 against the caches' rereads
                      '!reread_request' of readback_request,    readback         (test)
                      partition 1
part.  2     all      7, ``rfi_weight_cache.sv:86``, '!changed' four lanes: 6,   reason in section 7.3
                      stuck at 1 in prefetch_request            survivor
part.  2     all      18, ``rfi_weight_former.sv:113``,         four lanes: 20,  reason in section 7.3
                      capturing stuck at 1 in 'accept ||        survivor
                      capturing' of g_q[6]'s gate enable
part.  2     all      22, ``rfi_fp_add.sv:56``, b[23] stuck at  four lanes: 24,  reason in section 7.3
                      1 in 'b[30:23] == 8'd0' of b_zero in the  survivor
                      former's first adder (u_add_0)
part.  4     control  106, ``rfi_weight_former.sv:407``,        two lanes: 107,  reason in section 7.3
                      '!tag_j[13][0]' stuck at 1 in             proved
                      u_p_hold_gate's enable                    equivalent
====== ===== ======== ========================================= ================ ==========================================

Survivor 104 (two lanes). The mutant follows the weight-valid bit one
cycle early, while the reread of the update's last word is still on its
way, so a bank swap in that one cycle takes channel 1's weights with the
last word still old. The reset_core trials (testbench description,
section 5) sweep channel 1's next burst over 17 offsets, but the partition's
xcov store and weight former take the xcov SRAM port in alternate cycles
counted from the release of rst_n, so the update ends one cycle earlier or
later against the stream with the parity of the stream's start, which the
APB write of ENABLE leaves to chance. At two lanes the trials therefore
jumped from a swap three cycles after the former's last write (no weights)
to one five cycles after it (new weights), and the cycle between was never
tried. Each trial now starts its stream an even number of clk cycles after
rst_n rises, so the offsets move the burst one cycle at a time. The
unmutated block gives 9 bursts without weights and 8 updated at two lanes,
as before. With the mutant the burst at offset -1 comes out updated in 48
beats and without weights in 16 (element 3's word still old)::

    BENCH FAIL reset_core: burst of channel 1 -1 cycles after its first update: 48 beats updated, 16 without weights

Survivor 23 (top, two lanes). The mutant lets a readback read the SRAM in
the cycle of a reread of the shadow's channel, so the readback returns the
half of the reread word instead of its own weight. That needs the readback
request to reach the partition in the write cycle before the reread or in
the reread's cycle, two cycles in every 16 of an update of the shadow's
channel. The only such updates in the bench were those of the 12 restarts
behind channel 1, three for each partition, and a monitor on the caches in
the development build counted one such meeting in partition 0, none in
partitions 1 and 2 and four in partition 3 at two lanes. The readback run
now adds 24 trials (testbench description, section 4): a burst of channel 0,
ENABLE cleared right after it so that smp_channel is 63 and every cache
prefetches channel 0 and rereads each word of its update, and one weight of
channel 0 read again and again from 170 cycles before the update's end
until it is over, partition 0, 1, 2 and 3 in turn, with the burst one cycle
later after every four trials. The monitor then counted 4, 6, 3 and 8
meetings in partitions 0 to 3 at two lanes and 6, 5, 9 and 4 at four lanes.
Every read must return the old or the new weight (interface specification,
section 3)::

    BENCH FAIL readback: weight 1026 during its update reads 0x000000, expected 0x000c00 or 0x7ff7ff

At four lanes the same mutant (23 of the re-drawn top draw) was already
caught by the readback run's restarts behind channel 1, before the new
trials, in weight 1043.

The re-drawn four-lane top draw also holds the old survivor 92
(``rfi_weight_cache.sv:125``, prefetch_word[2] inverted, section 5), and the
registers run now catches it in its least start gap part, which was added
after section 5 was written.

7.3 Survivors left
------------------

No test was written for the survivors below, for the reasons given.

====== ======== ========================================= ==================================================
level  draw     mutant                                    reason
====== ======== ========================================= ==================================================
part.  all      7 at two lanes, 6 at four:                The extra read is made only in the cycle in which
                ``rfi_weight_cache.sv:86``, '!changed'    smp_channel changes during a prefetch. It reads
                stuck at 1 in prefetch_request            again the word that the prefetch would read next,
                                                          of the channel being fetched, so it loads the
                                                          shadow with what the SRAM holds and changes
                                                          nothing else, unless the word is 7: then it marks
                                                          the shadow full three cycles later, although the
                                                          prefetch was cut short. A change by a burst's
                                                          first beat swaps the banks two cycles after it
                                                          (restart beat at 21 and swap at 23 cycles after
                                                          the stop beat at two lanes, 17 and 19 at four,
                                                          FIGURE lines of the registers run), before the
                                                          mark lands; the first beat after a start gap is
                                                          always integrated, and a change without a gap
                                                          needs 64 beats, long after any prefetch has
                                                          ended. A mark that lands during the next prefetch
                                                          matters only for a swap before that prefetch
                                                          ends, about 12 cycles later, which needs a second
                                                          channel change: a restart needs a start gap of
                                                          START_GAP_MIN idle cycles or more, so its first
                                                          beat reaches the cache 17 or 21 cycles or more
                                                          after the last beat, and a change to 63 by
                                                          clearing ENABLE brings no swap until ENABLE is set
                                                          again by a second APB write (transfers of 100 to
                                                          140 ns, at least 13 clk cycles) and a beat
                                                          follows.
part.  all      18 at two lanes, 20 at four:              The Q register of broadcast beat 6 also loads on
                ``rfi_weight_former.sv:113``, capturing   a broadcast that the former ignores. A broadcast
                stuck at 1 in 'accept || capturing' of    that it takes loads all eight beats before its
                g_q[6]'s gate enable                      first product, so the extra load shows only if an
                                                          ignored broadcast arrives while the former is busy
                                                          with the one before. A broadcast that is refused
                                                          because the channel's C is not final finds the
                                                          former idle. The former is busy for about 160
                                                          cycles after a broadcast (block specification,
                                                          section 4.4: broadcast and register 10, former
                                                          140, conversion and last writes 10), and the
                                                          solver broadcasts at most once in 178 cycles
                                                          (section 2.3), so no input brings a broadcast
                                                          during a busy former.
part.  all      22 at two lanes, 24 at four:              The mutant never sets b_zero. It differs from the
                ``rfi_fp_add.sv:56``, b[23] stuck at 1 in RTL only for a b whose exponent field is zero.
                'b[30:23] == 8'd0' of b_zero in the       The first adder's b is a product, an adder result,
                former's first adder                      a held adder result or zero, and the multiplier
                                                          and adder write every result below the normal
                                                          range as a signed zero with a zero fraction, so
                                                          such a b is +-0. Its magnitude is then zero either
                                                          way, and only a_larger changes, when a is +-0 as
                                                          well; the sum is then zero, whose sign the adder
                                                          takes from both_negative and not from the larger
                                                          operand. The output is the same for every input
                                                          the former can give.
part.  control  106 at four lanes (107 at two lanes,      The hold register of the even products is read
                proved equivalent):                       only in the cycle in which an odd product P1 or P3
                ``rfi_weight_former.sv:407``,             arrives, and the mutant's extra load of that odd
                '!tag_j[13][0]' stuck at 1 in             product happens at the end of the same cycle. The
                u_p_hold_gate's enable                    products of a weight arrive as P0, P1, P2, P3,
                                                          two cycles apart, and every channel starts at P0,
                                                          so an even product always reloads the register
                                                          before the next read. Sign-off's proof decided it
                                                          at two lanes and not within its time at four.
====== ======== ========================================= ==================================================

7.4 Results
-----------

The results by level and draw are listed below, from the commands of
section 7.1 (before: the two-lane runs with the committed testbench and the
four-lane runs with the reset_core change only; after: both with the tests
of section 7.2). Each row counts the mutants of the draw of 30 and 20 that
a run caught; the proved and set-aside mutants are replaced and not
counted.

================== ========= ================ ================
level              draw      before           after
================== ========= ================ ================
rfi_partition_l2   all       27 of 30         27 of 30
rfi_partition_l2   control   19 of 20         20 of 20
vsetin_rfi_l2      all       29 of 30         30 of 30
vsetin_rfi_l2      control   20 of 20         20 of 20
rfi_partition      all       27 of 30         27 of 30
rfi_partition      control   19 of 20         19 of 20
vsetin_rfi         all       30 of 30         30 of 30
vsetin_rfi         control   20 of 20         20 of 20
================== ========= ================ ================

Each check passed the bar of 26 of 30 and 14 of 20. The mutant checks took
284 s (rfi_partition_l2), 431 s (vsetin_rfi_l2), 282 s (rfi_partition) and
405 s (vsetin_rfi) at -j 4 with the new tests.

7.5 Coverage
------------

Coverage at both lane counts with the testbench of the working tree on top
of commit a0fd4f7, from
``signoff run signoff/LEVEL.toml --only coverage -j 4 --out /var/cache/vsetin-rfi/t1/cov_LEVEL``
for each of the four levels:

================== ======================== ======================== ========
level              lines                    branches                 seconds
================== ======================== ======================== ========
rfi_partition_l2   99.448 % (720 of 724)    98.983 % (292 of 295)    65.6
vsetin_rfi_l2      99.842 % (2526 of 2530)  99.354 % (769 of 774)    69.4
rfi_partition      99.446 % (718 of 722)    98.980 % (291 of 294)    62.2
vsetin_rfi         99.842 % (2524 of 2528)  99.353 % (768 of 773)    62.4
================== ======================== ======================== ========

The two-lane top's figures equal those of the second two-lane sign-off
with the testbench of bf54d08 (runs/derivative_l2, section 6), so the new
tests reach no new point there. The points not reached are, at every
level that holds them, the FP adder's underflow and overflow results and
the counter and idle-count saturation of section 2 (top only), and one
more: the implied else of the C-final flags in ``rfi_weight_former.sv:57``
(neither final_set nor final_clear). The flags' clock is gated by
final_set or final_clear, so that branch is reached only with scan_en
high, which the bench and sign-off hold low. It would need a
``[[coverage.exclude]]`` in the sign-off configurations, which this work
did not change.

7.6 Four-state runs
-------------------

``tools/run_bench_fourstate.sh`` now takes ``LANES`` (``LANES=2`` builds
from ``designs/vsetin_rfi_l2.json`` or ``designs/vsetin_rfi_l2_sky130.json``
and gives every run ``+cases=tests/cases/lanes2``) and ``FOURSTATE_WORK``
(the folder that holds one build folder for each kit and lane count), and
``THREADS`` caps the simulator's threads. Its first sky130 runs at two lanes
failed all 16 runs although every log showed BENCH PASS: with the sky130
models the simulator ends the log with its own line ``warning: 1 more like
[row 933]`` (the kit's cell library declares ports without a net type), and
the script judged the literal last line. It now judges the last line that
is not one of the simulator's own notes. The runs, from the testbench of
the working tree on top of commit a0fd4f7, with
``FOURSTATE_WORK=/var/cache/vsetin-rfi/t1/fourstate THREADS=2`` and
``KIT`` and ``LANES`` as listed::

    LANES=2 KIT=ihp tools/run_bench_fourstate.sh
    LANES=2 KIT=sky130 tools/run_bench_fourstate.sh
    KIT=ihp tools/run_bench_fourstate.sh
    KIT=sky130 tools/run_bench_fourstate.sh

================ ===== ============================== ================
kit              lanes runs from X, reset runs also   wall time
                       from random two-state values
================ ===== ============================== ================
ihp              2     16 of 16 pass                  70 s
sky130           2     16 of 16 pass                  52 s
ihp              4     16 of 16 pass                  71 s
sky130           4     16 of 16 pass                  50 s
================ ===== ============================== ================

The two-lane workload run printed the same figures as in Verilator
(latency 17 cycles, weight update 326 cycles, 98,338 cycles).

7.7 Bench runs of the new tests
-------------------------------

Every run passed with the new tests, from the testbench of the working tree
on top of commit a0fd4f7:

============================================================================ =========================
command                                                                      result
============================================================================ =========================
``BENCH_WORK=/var/cache/vsetin-rfi/t1/bench scripts/run_bench.sh``           12 of 12 pass
``KIT=sky130 BENCH_WORK=... scripts/run_bench.sh``                           12 of 12 pass
``LANES=2 BENCH_WORK=... scripts/run_bench.sh``                              12 of 12 pass
``KIT=sky130 LANES=2 BENCH_WORK=... scripts/run_bench.sh``                   12 of 12 pass
``signoff run signoff/vsetin_rfi.toml --only lock,design,bench``             bench 16 of 16, design 14
                                                                             of 14, lock failed
``signoff run signoff/vsetin_rfi_l2.toml --only lock,design,bench``          bench 16 of 16, design 14
                                                                             of 14, lock failed
============================================================================ =========================

``BENCH_WORK`` is new in ``scripts/run_bench.sh`` and keeps its build
folders out of the build link of the checkout. The registers runs gave
prefetch_done_cycles 17 and 21 and prefetch_done_writing_cycles 18 and 22,
as before. Both lock failures are the same and not the testbench's: the
working tree's ``signoff/vsetin_rfi_l2.limits.toml`` still had a die goal of
at most 7,000,000 um2 where the locked limits have 6,550,000. Commit 9153fc9
copied the locked file in, and the lock check passes since. In sign-off's build the twelve runs took 9.2 s at four
lanes and 11.6 s at two (the simulator's own wall times), the readback run
3.6 s and 4.3 s of them.

7.8 Not checked
---------------

The gate-level runs were not repeated with the new tests. The reason for
survivor 7/6 is a timing argument over the start gap and the APB write
spacing, and those for 18/20 rest on the solver's broadcast spacing; 22/24
and 106 hold for every input the former can give, but no proof was run on
them outside sign-off. The monitor counts of section 7.2 come from a
development build that is not kept in the project.
