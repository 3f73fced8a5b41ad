.. ============================================================================
.. coverage_mutants.rst : coverage and mutants of the top-level testbench
.. ============================================================================

=================================================
Coverage and mutants of the top-level testbench
=================================================

1 Starting point
================

Both levels are judged with the one top-level testbench, the partition
through its instance ``dut.u_partition_0``. The last partition run before
this work reached 88.8 % of branches (237 of 267) and caught 21 of 30
mutants over all modules. The RTL has changed since, and that run's lines
no longer match the current files.

At the start of this work neither check could run, because the int2 run
failed at beat 4417. The cause was in the testbench, where a mode 1 write
still in flight stretched the next gaps into a restart, and it was fixed
separately. After the interface changes of this work the reset_apb and
reset_both runs fail on two reset outcomes (section 5), and sign-off
measures coverage and mutants only when every run passes.

2 Method
========

Coverage and mutants were therefore measured with sign-off's own commands
on a scratch copy of the testbench in which only those two outcome rules
are relaxed: an access in pclk cycle 2 after presetn may end with PSLVERR,
and an access in pclk cycle 1 after rst_n may be performed when presetn
was applied too. Every other check is as committed. The committed
configuration gives the same figures once those runs pass, apart from
mutants that only the two rules would catch.

3 Coverage
==========

The figures are listed below. The first measurement is the testbench after
the interface changes, before the tests of section 4 and the exclusions.

========================= ================= ================= =================
level and figure          earlier run       first measured    after
========================= ================= ================= =================
partition, lines          n/a               99.17 % 713/719   99.44 % 713/717
partition, branches       88.8 % 237/267    98.98 % 290/293   99.32 % 290/292
top, lines                n/a               99.44 % 2505/2519 99.84 % 2505/2509
top, branches             n/a               98.70 % 756/766   99.48 % 759/763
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
  overflow results.

A search of the model's solver and weight former over extreme DIAG_LOAD
values (up to the largest finite value and down to the smallest normal)
and near-singular, equal and zero references found no operands that drive
the FP adder into overflow or underflow.

4 Mutants
=========

The results by level and draw are listed below.

================= ========= ================ ================ ================
level             draw      earlier run      first measured   after
================= ========= ================ ================ ================
partition         all       21 of 30         25 of 30 (fail)  26 of 30
partition         control   n/a              17 of 20         18 of 20
top               all       n/a              26 of 30         28 of 30
top               control   n/a              20 of 20         19 of 20
================= ========= ================ ================ ================

The survivors of the first measurement were answered by these tests:

* The singular case ends with a channel in which only reference 0 carries
  element data, so C_e0 = (-1736, 310) for every element. Its weight
  (e, 1) is 190 when each tie in the C x Q products rounds to even and 191
  when it rounds up. The operands were found with the bit-exact model and
  the weight is among those read back at the end. This catches a stuck
  sticky bit in the weight former's first multiplier.
* The readback run's first frame uses the round pattern, whose C terms are
  exactly +-65536. A leading-zero count that takes a word with 16 low zero
  bits for zero turns these weights into zeros.
* Every weight that the readback run reads during an update is followed
  with repeated reads until the update is over, at random spacing. A write
  of a word before its second weight has arrived shows as another
  element's weight.
* The readback run restarts the count right after channel 1 ends, so the
  weight cache rereads channel 1's words while they are written, and
  follows a weight of channel 1 in each partition through that update.

The survivors left are listed below with the reason that no test was
written for them.

====== ======== ======================================= ==========================================
level  draw     mutant                                  reason
====== ======== ======================================= ==========================================
part.  all      ``rfi_weight_cache.sv:86``, '!changed'  The extra read comes only when the channel
                stuck at 1 in prefetch_request          changes during a prefetch, and the next
                                                        prefetch loads that word again before any
                                                        swap can use it.
part.  all      ``rfi_fp_from_int.sv:70``, sticky       The converter rounds only for C of 2^24 and
                inverted in the rounding increment      more, which needs integrations of 9 frames
                                                        or more at full scale.
part.  all      ``rfi_weight_former.sv:105``,           Matters only for a broadcast that arrives
                capturing stuck at 1 in the Q gate      while the former is busy. The former ends a
                enable                                  channel before the solver can broadcast the
                                                        next one, at least 178 cycles later.
part.  all      ``rfi_fp_add.sv:56``, exponent bit 0    Changes only a subnormal operand, and the
                stuck at 1 in b_zero of the former's    former's adders take only products and
                first adder                             sums, which are never subnormal.
part.  control  ``rfi_partition.sv:60``, rst_n inverted Acts only while scan_mode is high, where the
                in the scan-mode reset select           testbench applies one reset and no stream.
part.  control  ``rfi_weight_cache.sv:285``,            Lets the shadow's valid bit follow the map
                tag_prefetch[1] stuck at 0 in           one cycle earlier during a prefetch read,
                shadow_settled                          which differs only if the map bit changes
                                                        in that cycle.
top    all      ``rfi_fp_mul.sv:34``, s1_low[6] stuck   Bit 6 of the low partial product is set
                at 0 in partition 3's first multiplier  only for C of 18 bits or more, and a weight
                                                        then moves only at a 12.10 boundary.
top    all      ``rfi_xcov_store.sv:213``, final_set    Shows only when a solved channel's
                stuck at 1                              broadcast meets its next read-add-write.
                                                        The cases keep a solved channel's sums
                                                        unstored for more than 450 cycles, because
                                                        the model cannot time that race.
top    control  ``rfi_weight_cache.sv:125``,            Reads a prefetch's eight words in another
                prefetch_word[2] inverted               order with the tags following, and shows
                                                        only in a race with a write of the same
                                                        word. It was caught in two of the three
                                                        measurements, so it is caught by chance.
====== ======== ======================================= ==========================================

5 Reset outcomes against the interface
======================================

The testbench placed pclk's rising edges at 3.1 ns + n x 20 ns, which are
its falling edges. Cycles after a reset were therefore counted from a
falling edge, and for a reset rising in the second half of a pclk cycle
the access judged as the first was sampled by the second rising edge. The
first-edge rule now in section 4.2 of the interface specification agrees
with what that counting showed. With the edges counted from the first
rising edge at 13.1 ns, two outcomes differ from the specification:

* An access sampled by the second rising edge after presetn rises ends
  with PSLVERR, where the specification says it is performed. A scratch
  sweep over 16 phases of presetn's release gave PSLVERR at edges 1 and 2
  in every phase and OK from edge 3 on, as section 4.2 said before its
  last revision.
* With both resets, presetn rising 22 to 30 ns before rst_n, an access in
  pclk cycle 1 after rst_n is performed with the correct data, where
  section 4.1 gives PSLVERR.

The lines from the testbench are::

    BENCH FAIL reset_apb: read of START_GAP in pclk cycle 2 after presetn rising 5.2 ns after a pclk edge ended APB_ERROR with 0x00000000, expected 0x00000018
    BENCH FAIL reset_both: RESET_BOTH 0.2 ns into a TRANSFER_WRITE (presetn -29.6 ns): read of START_GAP in pclk cycle 1 after rst_n in pclk cycle 3 after presetn ended APB_OK with 0x00000010, expected PSLVERR and zero

Either the specification or the design must change. The testbench keeps
both checks as the specification states them, so reset_apb and reset_both
fail until then, in both kits. Sign-off's bench check gives::

    OPEN  bench        13 of 16 items passed, 54 s

6 Not checked
=============

Counters and the idle counter are not driven to 0xFFFF, and the FP adder's
overflow and underflow are not reached (section 3). The figures of sections
3 and 4 come from the scratch copy of section 2, not from the committed
configuration, which cannot measure while two runs fail.

One intermediate state of the testbench waited on forked reads with
``wait fork``, which the Verilator build with split functions cannot
compile (``__Vtrigprevexpr`` not declared). A flag replaced it, and every
later build compiled.
