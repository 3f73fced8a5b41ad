.. ============================================================================
.. design_review.rst : faults found in the plan and their fixes
.. ============================================================================

=========================
vsetin-rfi design review
=========================

1 Findings
==========

The plan was reviewed against the statement of work by readers who had no
part in it. Each finding below was shown with a failing case, and the plan
was fixed before the RTL was written. The last column names the testbench
run (tb/README.rst) or layout run (runs/) that shows the fix.

==== ======== ============================================ ============================================ ==================================
id   severity failing case                                 fix                                          covered by
==== ======== ============================================ ============================================ ==================================
R1   serious  The sky130 SRAM model drives its output      The SRAM wrapper registers the macro output  bench run with the sky130 models
              unknown from 1 ns after every rising edge,   on both kits, loaded only at the edge after  (weight readback held through the
              so a consumer that takes the data two edges  a read, so read data holds until the next    APB handshake)
              after a read sees X on sky130 and the word   read.
              on IHP.
R2   serious  The IHP macro's clock-to-output is 6.42 to   Output register beside the macro's pin edge  placed and routed timing of every
              6.73 ns at the slow corner, leaving under    with no logic in front. SRAM clock pins      SRAM path at both corners, flat
              0.5 ns of the period, and its data input     placed early with respect to their           skew script
              needs about 1 ns of hold.                    registers (section 7 of the specification).
R3   serious  The stream carries no channel number, so     Counting starts only after a start gap, and  bench run ``restart``
              ENABLE set mid-stream takes an arbitrary     the filterbank starts every stream at
              beat as channel 0 and mixes channels in      channel 0 after such a gap.
              every C and R.
R4   serious  A beat inside the minimum interval was       Every input beat gives an output beat at     bench run ``overrun``
              dropped with no output, so the beamformer    the fixed latency (zero data when not
              lost its count, and short bursts overran the integrated), OVERRUN is set, and a channel
              solver.                                      that ends while the solver is busy keeps
                                                           its weights and is counted.
R5   serious  A reset of one side cleared the handshake's  Only the request, the acknowledge and the    bench runs ``reset_core``,
              address, data or read-data registers while   state machines are reset. The outcome of a   ``reset_apb`` and ``reset_both``
              the other side still used them.              write caught by either reset is specified.
R6   serious  The area budget assumed 16 um2 a cell while  Budget at 19 um2 a cell, area designed in    first synthesis (runs/), outline
              scan flops are 63.5 um2 and the kit has no   from the first RTL, outline derived from     and utilization at the floorplan
              full adder, so the die came to 7.37 mm2.     the measured area.
R7   serious  The lane rows of the unit table were too     Unit table rebuilt for all lanes with        first synthesis by unit, bench
              small for their own multipliers (16          three-multiplier products, two FP            figure ``weight_update_cycles``
              multipliers and 1,472 flops in four lanes).  multipliers in each weight former, solver
                                                           held to its cycle budget.
R8   minor    After ENABLE is set again, nothing has       While the sequencer is not counting the      bench run ``toggle``
              fetched channel 0, so its first burst uses   weight cache fetches channel 0.
              another channel's weights.
R9   minor    An APB access whose setup phase falls inside PREADY is low while presetn is asserted,     bench run ``reset_apb``
              presetn completes in reset or hangs.         and an access whose setup was missed ends
                                                           with PSLVERR.
R10  minor    In shift mode the partition's reset          scan_mode bypasses the retiming register as  scan shift simulation
              retiming register can reset the partition    it bypasses the synchronizers.
              in mid-shift.
R11  minor    Port registers at 4.7 ns pass sign-off but   Clock arrival windows of section 7 of the    flat insertion and skew script
              lose 0.4 ns at integration against blocks    specification.
              balanced to 5.1 ns.
R12  minor    scan_out leaves partition pins up to         Chains start and end on top flops beside the timing in both modes, scan shift
              1,900 um from the south edge and cannot meet south edge, and scan_out is forced low when  simulation
              8 ns in the func mode.                       scan_mode is 0.
R13  minor    At LANES = 3 the interval is 8 cycles, as at LANES = 3 is not built, and elaboration      none needed
              2, so the third lane adds cells for nothing. refuses it.
==== ======== ============================================ ============================================ ==================================

2 Second review
===============

A second reading of the plan found the cases below. Each is entered with
its outcome.

==== ======== ============================================ ============================================ ==================================
id   severity failing case                                 fix                                          covered by
==== ======== ============================================ ============================================ ==================================
S1   serious  A filterbank that stops after channel 20,    START_GAP is a register. A gap of at least   bench run ``restart``
              sample 29 and starts again at channel 0 is   START_GAP idle cycles restarts the count at
              counted from the old position, since a gap   channel 0, sample 0 with a new integration,
              did not restart the count, and every later   also while counting.
              sum mixes two channels.
S2   serious  After an APB reset, a late acknowledge of a  The core's busy level is synchronized to     bench run ``reset_apb``
              readback taken before the reset completes    pclk, and after presetn the bridge starts
              the next access, so a write is lost.         no access until it is low.
S3   serious  The register count of the plan leaves about  Closed. The outline is derived from the      first synthesis (runs/),
              6 um2 for each remaining cell if the die is  measured area: 6.993 mm2, with partitions    runs/top_closure
              to stay within 7 mm2.                        at 63% of their free area.
S4   serious  Port registers at 4.8 to 5.0 ns, partition   The arrival windows are narrowed so that     flat insertion and skew script
              flops at 4.3 to 4.8 ns and SRAM clocks 0.3   the whole spread is within 0.75 ns (section
              to 0.5 ns earlier spread over 1.2 ns,        7 of the specification).
              against the skew limit of 0.8 ns.
==== ======== ============================================ ============================================ ==================================

3 Later changes
===============

Changes to the architecture after the RTL was written are entered here with
the case that led to them.

==== ======== ============================================ ============================================ ==================================
id   severity failing case                                 fix                                          covered by
==== ======== ============================================ ============================================ ==================================
L1   serious  The solver on four multipliers and four      Two multipliers and two adders. The chain    solver unit test, bench figure
              adders came to 25,300 cells against its      of dependent operations sets the schedule,   ``weight_update_cycles``
              budget of 19,000, and only 22% of the        so it grows from 170 to 173 cycles while
              multiplier slots were used.                  the solver falls to 14,600 cells.
L2   minor    A pivot with an all-ones exponent (for       Such a pivot also fails the solve.           solver unit test
              example DIAG_LOAD set to infinity) passed
              the check and gave meaningless weights with
              inv_ok high.
==== ======== ============================================ ============================================ ==================================

4 Review of the later changes
=============================

The later changes were reviewed by a reader who had no part in them, with
concrete cases run on the RTL. Each fault is entered below with its fix.

==== ======== ============================================ ============================================ ==================================
id   severity failing case                                 fix                                          covered by
==== ======== ============================================ ============================================ ==================================
F1   serious  A restart within about 40 cycles of a burst  A new burst takes the bank other than the    case ``restart`` (stop inside a
              end flipped the partition's sum bank back to one being stored, as in the refcov.          last-frame burst, restart after
              the one still being stored, corrupting C.                                                 exactly START_GAP cycles)
F2   serious  The weight cache fetched a channel only when The cache fetches again when the weight      case ``restart`` (pauses of 150 to
              smp_channel changed, so after a restart or   former writes the channel it holds.          330 cycles after a last-frame
              an ENABLE toggle it held stale or mixed                                                   channel)
              weights.
F3   minor    With START_GAP below about 12 a new          The solver's take guards the channel until   bench run ``relaunch``
              integration's first frame overwrote channel  269 cycles after its last beat, and a burst
              0's C while the former still read it.        that ends sooner leaves the channel out of
                                                           the integration (block specification,
                                                           section 2.3).
F4   minor    A missed channel made the former ignore the  The former keeps a C-final flag per channel  case ``overrun`` (bursts of 116 to
              earlier channel's broadcast, depending on    and accepts any broadcast whose flag is set. 199 cycles)
              the burst length.
F5   minor    The channel 63 restart rule failed for       Covered by START_GAP_MIN (block              case ``restart``
              START_GAP of 10 or less.                     specification, section 2.2).
F6   minor    The PSLVERR windows after each reset did not The outcome is specified by pclk cycle after bench runs ``reset_core`` and
              match the bridge.                            each reset.                                  ``reset_apb``
F7   minor    The clock windows left the SRAM input hold   The hold need is stated (section 7.3) and    hold at the SRAM pins at both
              and the 4.8 ns partition arrival outside the the insertion budget is 1.3 + 3.5 ns.        corners, flat skew script
              budget.
F8   serious  Counting the SRAMs at 63% utilization left   Utilization counts cells against the area    floorplan check, die_area_um2
              0.27 mm2 of every partition empty and gave   the SRAM strip leaves free.                  goal
              a 7.43 mm2 die.
==== ======== ============================================ ============================================ ==================================

The changes of release 1.1 (clock gates on the port, copy, inverse and
datapath registers, the core inset, the hold margins and the chain order)
were reviewed in the same way, with the project bench and a differential
testbench of the old and new RTL (about 80,000 beats with overruns,
restarts, an ENABLE toggle and a reset mid-stream) giving the same
outputs, registers and weights. The findings are listed below.

==== ======== ============================================ ============================================ ==================================
id   severity failing case                                 fix                                          covered by
==== ======== ============================================ ============================================ ==================================
G1   minor    An RTL testbench that drives fb_* with       None in the RTL, since hardware is not       doc/integration.rst, section 2
              nonblocking assignments in a process on      affected: the integration notes require
              the rising edge of clk races the port        fb_* to be driven from a flop or away from
              register's gated clock, and bf_data is       the rising edge in RTL simulation.
              wrong from the first beat.
G2   minor    The port data registers are clocked at 4.51  None in this release; listed as open with    flat timing script (neighbour
              to 4.76 ns, under the plan's window of 4.8   the figures. The neighbour check passes      check), release notes 1.4
              to 5.0 ns, and beamformer hold (+0.192 ns    (fb hold +0.459, bf hold +0.192 ns at the
              fast) is smaller than the 0.2 ns by which    fast corner).
              port arrivals moved between layouts.
G3   minor    The release notes gave 4.51 to 4.84 ns for   Corrected: data registers at 4.51 to 4.76    this document set
              the port registers, which counts bf_valid's  ns, and 1.0.1's beamformer registers noted
              register inside the window, and the          as under the window too.
              integration notes read as if 1.0.1's
              beamformer registers were in it.
==== ======== ============================================ ============================================ ==================================

5 Review of the two-lane derivative
===================================

The plan of the two-lane derivative (vsetin-rfi block specification,
section 9) was reviewed against the RTL that it shares with the four-lane
block. Each fault is entered below with its failing case, its fix and the
runs that cover it.

==== ======== ============================================ ============================================ ==================================
id   severity failing case                                 fix                                          covered by
==== ======== ============================================ ============================================ ==================================
D1   serious  The output stage delayed valid and           The package derives LATENCY = 9 +            two-lane bench with figure
              integrated through fixed lines of 12 stages. SAMPLE_INTERVAL (13 at four lanes, 17 at     ``latency_cycles`` at 17 and exact
              At two lanes the partition emits at m + 13,  two), and both lines are sized from it. The  outputs, equivalence of the
              so bf_valid would leave after 13 cycles with four-lane netlists are shown equal to those  four-lane netlists
              bf_data loaded from stale partition data,    of release 1.1.
              and the partition latency assertion would
              fail on the first integrated beat.
D2   serious  The testbench fixed LATENCY at 13 and the    The testbench takes LATENCY and the least    four-lane cases regenerated byte
              least start gap at 16, the model fixed LANES start gap from the package and its case      for byte, two-lane bench, coverage
              at 4, and the cases drove one beat every 4   folder from a plusarg (``+cases=DIR``), and  and mutants at sign-off
              cycles. At two lanes every second beat would the model takes LANES. A two-lane case set
              overrun against expected data that           in tests/cases/lanes2 runs the workload at 8
              integrates it, and the overrun case's bursts cycles, with the overrun and restart cases
              and solver-miss count are four-lane          timed again. The four-lane cases are
              outcomes.                                    unchanged.
D3   serious  The least start gap of 16 holds only at four The package derives the least start gap as   directed bench run at both lane
              lanes. After a stop in channel 63 right      12 + SAMPLE_INTERVAL (16 and 20), and the    counts with that stop and restarts
              after a first beat that was not integrated,  specification's start rule, the sequencer,   after exactly the least gap and
              the weight cache's prefetch of channel 0     the model and the testbench take it from     after one cycle less
              completes about 12 + SAMPLE_INTERVAL cycles  there.
              after that beat. At two lanes a restart
              after 16 to 19 idle cycles would swap in a
              partly fetched bank, and channel 0's first
              burst would not be cancelled with its own
              weights.
D4   serious  The fixes of D1 and D3 change RTL files      Both four-lane levels are signed off again   whole sign-off of all levels from
              shared with the four-lane block. Sign-off's  from the derivative's release commit.        one clean checkout at the
              levels check compares each level's RTL with  Release 1.1 stays the four-lane hand-off     derivative's release
              the run that it names, so the four-lane top  until then.
              fails until both four-lane levels are signed
              off again, although their netlists are
              equal.
D5   minor    The estimate halved the lanes' cells and     The estimate, the outline arithmetic and the first two-lane synthesis by unit
              left out their per-element state (burst-sum  planned cells (52,000) follow the corrected
              rings, subtraction accumulators), which does figures.
              not halve. A partition needs about 26,000
              cells and 0.44 mm2, not 24,000 and 0.40.
D6   minor    The port registers' window of 4.8 to 5.0 ns  The neighbour check at 5.1 ns is the         flat timing with the neighbour
              was restated, although release 1.1 reached   criterion and the window is the aim (section check
              4.51 to 4.76 ns and passed on the neighbour  7.3 of the specification).
              check.
D7   minor    The interval figure is the smallest spacing  The workload integrates every beat           two-lane bench
              of the stimulus, so a limit of at most 8     (STATUS.OVERRUN stays 0), which the exact
              cycles also passes a workload with overruns. output comparison enforces.
D8   minor    The two-lane hand-off views carry the        The two-lane views go to a hand-off folder   hand-off manifest
              four-lane module names, so they cannot share of their own.
              the four-lane set's folder.
D9   minor    Two more full-size levels with their bench   CI adds the two-lane bench only, and the     CI time in the run record
              and mutants would push CI past its time      mutants stay at sign-off.
              limit.
==== ======== ============================================ ============================================ ==================================

The review found the rest of the derivative sound. At two lanes the beat
interval is 8 cycles, a burst takes 512 cycles and a frame 32,768 cycles,
and the latency is 17 cycles against the limit of 20. The update path
through R at the top is unchanged, and the cross-covariance store ends
about 45 cycles after a burst, so the update stays at 326 of 384 cycles.
The solver uses 173 of the 512 cycles of a channel. Apart from the fixes
above, the partition, the cross-covariance store, the weight cache and the
sequencer derive everything from LANES. Sign-off finds a block's run by its
GDS digest, so the shared module name does not collide there. The outline
arithmetic reproduces the two-lane partition and die at 3:2 (block
specification, section 8).

The covers were run in the derivative's first full pass (runs/derivative_l2),
with the results below.

==== ==================================================================
id   result
==== ==================================================================
D1   met: the two-lane bench passes with FIGURE latency_cycles 17 and
     exact outputs; the four-lane netlists synthesize byte for byte as
     run 32's and are proved equal to the new RTL (1,118 and 1,781
     compare points)
D2   met: the four-lane cases regenerate byte for byte; the two-lane
     bench passes 16 of 16 at sign-off, coverage and mutants pass
     (survivors listed in the run record); the first sign-off found that
     the extended testbench did not compile in the coverage build, which
     was fixed in the testbench
D3   met: the least-start-gap test ends the registers run at both lane
     counts; the restart at the least gap swaps two cycles after channel
     0's bank is whole (one with a former write), one cycle under it is
     not a restart, and a least gap of 9 + SAMPLE_INTERVAL fails the bench
D4   met: both four-lane levels were laid out again and gave SIGNOFF
     PASS in run 33 with the two-lane levels, from commit 13dcd83
     (runs/release_1_2)
D5   met: 25,013 cells a partition and 125,590 in all at the first
     two-lane synthesis
D6   met in run 33: the flow repairs bf hold against the neighbours, and
     the neighbour check reads +0.697 and +0.415 ns (two lanes) and
     +0.876 and +0.506 ns (four lanes) at the slow and fast corners; the
     bf registers stand at 4.78 to 4.94 ns, the fb registers at 4.49 to
     4.65 ns, under the aim
D7   met: the workload checks STATUS.OVERRUN = 0 and the outputs exactly
D8   met: ``make LANES=2 handoff`` writes the two-lane set with its own
     manifest to build/handoff_l2; in run 33 the read-back passed 114 of
     114 items and agreed with sign-off in all 90 figures within 0.5 ps
D9   met: CI runs the two-lane bench as one step, which took 66 s; CI
     passed 13 of 13 steps in about 8 minutes (runs/derivative_l2)
==== ==================================================================

6 Review of the weight hold ECO
===============================

The plan of the weight hold (vsetin-rfi block specification, section 4.4)
was reviewed in one round against the statement of work and the
released design, looking for faults in normal operation, at limits and mode
changes, and against the budgets. The findings are listed below.

==== ======== ============================================ ============================================ ==================================
id   severity failing case                                 fix                                          covered by
==== ======== ============================================ ============================================ ==================================
E1   serious  At INT_FRAMES = 1 a channel's update ends    The rule is stated from the broadcast side.  bench run ``hold``: HOLD written
              about 134 to 154 cycles after its            Weights are frozen from the first dropped    at each cycle offset around a
              broadcast's first beat. A HOLD written one   broadcast, and an update delivered earlier   decision cycle and through the
              cycle after that beat lets all eight beats   completes within a bound that the interface  update after it, with exact
              through, and the channel's weights and valid specification gives (160 cycles after the    outputs and readback after the
              bit change up to about 134 cycles later,     decision cycle). The model completes it.     bound
              long after PREADY. "While HOLD is set no
              weights change" is false for about half of
              all HOLD writes, and a model written from it
              disagrees with the RTL.
E2   serious  At INT_FRAMES = 1023, HOLD set at frame 100  A broadcast is delivered only if HOLD was    bench run ``hold``: HOLD set and
              and cleared at frame 900 delivers every      clear from the first beat of the integration cleared within integrations at
              channel's solve at the end of that           that its solve comes from until the          INT_FRAMES above 1, with channel
              integration, so for the next 131 ms the      broadcast's decision cycle. The mark is      63's broadcast across the
              weights come from R and C of which 800 of    carried with each solve from its channel's   integration boundary, exact
              1023 frames were taken while held. Channel   last beat, as the update stamps are.         outputs and readback
              63's broadcast leaves about 200 cycles into
              the next integration, so releasing at an
              integration's start is not enough either.
E3   minor    The core register changes a cycle after the  The interface specification gives a window   bench run ``hold``: CTRL writes
              request is seen, but PREADY follows only     of 8 clk cycles before the PREADY edge where swept across the window at several
              after the acknowledge crosses back, 5 to 8   the order is free. Decision cycles at or     clk to pclk phases, either outcome
              core cycles later by the clock phase. A      after that edge see the new value, earlier   accepted inside it and only the
              broadcast whose first beat falls in that     ones the old, and the testbench accepts      stated one outside
              window is held or delivered by phase, so no  either outcome inside it.
              fixed cycle count from the write's
              completion exists.
==== ======== ============================================ ============================================ ==================================

The review found the rest of the plan sound. Gating the solver's valid
alone blocks the whole broadcast, since the partitions' copies of data,
channel and status load only with it. The failed-solve and solver-busy
paths stay ungated, so SOLVE_FAIL, SOLVE_MISS, INTEGRATIONS and STATUS count
as stated, and a dropped channel gives no WEIGHT_SAT and no update. The
estimate of a few registers and a few tens of nets lies well within the
ECO's goals, and the partition's files and GDS are unchanged.

The covers were run for release 1.3 (runs/release_1_3), with the results
below.

==== ==================================================================
id   result
==== ==================================================================
E1   met: the hold run writes HOLD with its PREADY edge at every whole
     cycle from 2 before to 10 after a decision cycle and through the
     160 cycles of the update after it, reads the weights back after the
     bound, and passes with the IHP and the sky130 models
E2   met: in the hold run, integration B is held from its first frame to
     its second and all of it is dropped, channel 63 too, whose
     broadcast is decided after C began, and C, the first integration
     to start after the clear, is delivered, with every output beat and
     the weights compared
E3   met: the hold run reaches both outcomes and the window for writes
     that set and clear HOLD, at clk to pclk phases with PREADY edges in
     three quarters of a clk cycle, and accepts either outcome only
     inside the window
==== ==================================================================

7 Review of the release 1.3.1 mends
===================================

The mends of release 1.3.1 (block specification, sections 2.2, 2.3, 3.6
and 9.1) were reviewed in one round against the statement of work and the
released specifications, looking for faults at restarts of every spacing,
at both lane counts, with HOLD, failed and missed solves, and around
BYPASS writes. The findings are listed below.

==== ======== ============================================ ============================================ ==================================
id   severity failing case                                 fix                                          covered by
==== ======== ============================================ ============================================ ==================================
M1   serious  After a stop behind channel 0 and a gap of   The bound was derived from the store's and   bench run ``relaunch`` (part of
              16 cycles, the new burst of channel 0 ends   the former's orders. The former reads RAM 1  ``restart_toggle`` at four lanes):
              at n + 269, outside the guard. The former    word 4 for the last time at the SRAM edge    bursts ending at n + 268 (left out)
              reads C until about n + 306, so the store,   P + 124 at the latest after its accept at    and n + 269 (added) at both phases
              which writes without reading, may tear it    P, and the store starting at A writes it at  of the partition's two-cycle count,
              unless it starts well after the burst ends.  A + 24, so the store is safe from A >=       weights read back and outputs
                                                           P + 101, a burst end at n + 269.             compared exactly
M2   serious  The BYPASS register loads at n + 3, when     None. The register loads at edge n + 4, at   bench run ``bypass_switch`` (part
              reference 0's weight operand of the beat     the end of the cycle in which beat[1] is     of ``restart_toggle`` at four
              sampled at n would already be formed, so     set, and the first weight step uses beat[2]  lanes): writes at every offset
              every change would split one beat.           in the next cycle, so the step and the       over two beat intervals, every
                                                           register agree.                              beat wholly cancelled or 8 x_e
M3   minor    The rule's edge and the write window at a    The specification states the value after     bench run ``bypass_switch``, the
              faster clock.                                edge n + 3, which the register takes at      switch inside the stated window
                                                           n + 4. The window in time is a matter of
                                                           the 140 MHz plan (F1).
M4   serious  The mends change the partition, but release  Every level is laid out again from the       make signoff at both lane counts
              1.3 kept release 1.2's partition and added   sources. The hold is folded into the RTL at  (runs/release_1_3_1)
              the hold as an ECO within 100 cells.         four lanes, and the ECO leaves the build.
M5   minor    Channel c's burst ends at least 80 + 64c     The left-out map holds channels 0 to 2       the specification's bound, and
              cycles after the last beat before a start    only.                                        bench run ``relaunch`` for
              gap, so only channels 0 to 2 can be left                                                  channel 0
              out, not 0 to 3.
M6   minor    The interface specification counts in        The SOLVE_MISS row names left-out channels.  bench run ``relaunch``: SOLVE_MISS
              SOLVE_MISS only channels that end while the                                               read after each trial
              solver is busy.
M7   minor    The requirements accept LANES = 3.           None. The design is not built at three       make lane-count (in CI)
                                                           lanes, elaboration refuses it, and the
                                                           specification lists this as a miss.
==== ======== ============================================ ============================================ ==================================

The review found the rest sound. The worst legal restart ends the new
burst exactly 269 cycles after n at four lanes and 525 at two, so legal
spacing never leaves a channel out. The solver takes channels at least 178
cycles apart and a guard lasts 269 cycles, so two guard entries suffice.
A second restart inside a guard is caught, the update still ends within
384 cycles, and rst_n clears the guards with the C-final flags.
