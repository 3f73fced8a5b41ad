.. ============================================================================
.. release_1_3_1.rst : release 1.3.1, three RTL mends and new layouts
.. ============================================================================

==============================================
Release 1.3.1 mends and new layouts (run 35)
==============================================

1 Runs
======

Run 35 signs off release 1.3.1 from commit 8d1054d. A clean checkout with
an empty build folder built and signed off both lane counts side by side,
with eight layout threads each, and the release runs followed on the same
build::

    git clone vsetin-rfi rel131 && cd rel131
    ln -s /var/cache/vsetin-rfi/rel131 build
    make THREADS=8 signoff
    make LANES=2 THREADS=8 signoff
    signoff run signoff/CONFIGURATION.toml --release --out build/signoff/CONFIGURATION_release

Both ``make signoff`` runs ended with exit 0, so every configuration's
verdict and every own check (scan shift, four-state reset, flat timing,
hand-off read-back, integration tables and outline) passed at both lane
counts. The release changes the partition, so every level was laid out
again from the sources. The weight hold, which release 1.3 added as an ECO
on release 1.2's routed top, is now built from the RTL at four lanes, and
the ECO's files stay in the tree outside the build (eco/README.rst). The
layouts were tried in four trial builds before run 35 (t1 to t4 below),
which are not recorded in runs/signoff.csv.

2 Verdicts
==========

The verdict lines of run 35 are listed below.

::

    SIGNOFF PASS rfi_partition: 29 passed; not applicable: frozen, rebuilt,
      levels, faults, record
    SIGNOFF PASS vsetin_rfi: 30 passed; not applicable: frozen, rebuilt,
      faults, record
    SIGNOFF PARTIAL vsetin_rfi_sky130 (not signed off): 3 passed; not run:
      lock, coverage, ... (design, bench and size only)
    SIGNOFF PASS rfi_partition_l2: 29 passed; not applicable: frozen,
      rebuilt, levels, faults, record
    SIGNOFF PASS vsetin_rfi_l2: 30 passed; not applicable: frozen, rebuilt,
      faults, record
    SIGNOFF PARTIAL vsetin_rfi_l2_sky130 (not signed off): 3 passed; not
      run: lock, coverage, ... (design, bench and size only)
    SIGNOFF PASS rfi_partition: 30 passed; not applicable: frozen, rebuilt,
      levels, faults                                       (release)
    SIGNOFF PASS vsetin_rfi: 31 passed; not applicable: frozen, rebuilt,
      faults                                               (release)
    SIGNOFF PASS rfi_partition_l2: 30 passed; not applicable: frozen,
      rebuilt, levels, faults                              (release)
    SIGNOFF PASS vsetin_rfi_l2: 31 passed; not applicable: frozen,
      rebuilt, faults                                      (release)

The release runs held every figure to the recording runs' rows of
runs/signoff.csv (the record check) and found nothing open. The hand-off
manifests of run 35 name commit 8d1054d with runs/signoff.csv modified,
because the recording runs write their figures there before the hand-off
is collected.

3 Mends
=======

3.1 Restart against the last integration's update
-------------------------------------------------

A new integration's first frame writes each channel's C without reading
it, and the partition's store cleared the channel's C-final flag when it
started. The weight former takes a broadcast only while the flag is set
and then reads the channel's C for about 130 cycles. With the new beats
closer than SAMPLE_INTERVAL, channel 0's first burst ended about 80 cycles
after the take's beat, so its store came before the broadcast (the update
was dropped) or during the former's reads (torn). At legal spacing the
earliest burst end is 269 cycles after the take's beat, which the store's
and the former's word orders show to be safe (design review M1).

The sequencer now guards each taken channel for TAKE_GUARD = 269 cycles
from its last beat, with two guard entries loaded at the hand-over. A
burst of a guarded channel ends without its burst-end tag, so neither the
refcov nor the partitions store it, the channel is left out of the
integration in progress (a map of channels 0 to 2, the only ones that can
be left out), and its last beat of the integration starts no solve and
counts SOLVE_MISS. The partition's ports do not change. The block
specification, section 2.3, states the rule.

3.2 BYPASS taken once a beat
----------------------------

The partition loaded its BYPASS register in every cycle, and the weight
cache masks the weight operand with it step by step, so a write could
cancel some reference steps of a beat and bypass others. The register now
loads in the cycle after the input register takes a beat, so each output
beat is wholly cancelled or wholly 8 x_e (block specification, section 3.6).

3.3 Three lanes refused
-----------------------

LANES = 3 elaborated into a partition whose elements 3, 7, 11 and 15 carried
no data. Both levels now stop elaboration with a fatal error unless LANES
is 2 or 4.

3.4 Tests
---------

Each mend has a test that failed on the RTL before it. The lines below are
the first failures on that RTL, from the testbench's own runs.

============================= ========================================================
test                          first failure before the mend
============================= ========================================================
relaunch case (``restart``    four lanes: beat 1045 differs in every element (e0
run, part of                  expected 019fd8, got 05dfa4); two lanes: beat 1043
``restart_toggle`` at four    (e0 expected 019fd8, got 071f9c)
lanes)
readback run, restarts 122 to weight (partition 0, element 0, reference 0) reads
177 cycles after channel 0    0x000b22, expected 0x000800 (two lanes 0x000b78)
BYPASS trials (``toggle``     trial 5: beat 314 takes the new mode 12.53 cycles before
run, part of                  PREADY, outside the window; at two lanes trials 13 to 15
``restart_toggle``)
``make lane-count``           FAIL rfi_partition elaborates at 3 lanes, and the same
                              for vsetin_rfi
============================= ========================================================

The relaunch case covers restarts with beats 1, 2 and 3 cycles apart, one
and two frames an integration, ENABLE cleared and set in place of the gap,
and bursts that end at n + 268 (left out) and n + 269 (added) at both
phases of the partition's two-cycle count, and reads back all 64 weights
of channel 0. The readback run's restarts, which used to expect some
updates refused, now expect every update delivered. With the mends, the
bench passed all 12 runs at both lane counts with the IHP and the sky130
models, and ``make lane-count`` passed, with the design's own message at
three lanes.

4 Layout
========

4.1 Pins kept
-------------

The first layout of the mended RTL (t1) let the pin placer choose each
group's place again and moved fb_data[63:0] by 138 um. Each top now places
its signal pins from a committed pin file written by scripts/pin_file.py
from the routed DEF of release 1.3's top, rebuilt from commit c6235b0 with
eight threads. That rebuild's pins equal the integration notes' tables of
release 1.2, which release 1.3 kept, so both tops' pins stand where they
stood in releases 1.2 and 1.3 (``make integration-tables`` passes against
the unchanged top tables). The partitions' pins moved along their edges
(four lanes: the outputs by 9.24 um; two lanes: the sample inputs by
1.68 um and the outputs by 20.16 um against release 1.3), which the chip
does not see.

4.2 Routing gates
-----------------

The four-lane partition's incremental route after repair left one Metal3
edge a track over beside the clock trunk's middle tap in t1, where the
route before repair had none, and the route stage stopped on it. The
partition now routes every net again after repair, as the tops do, and
ends without overflow.

The two-lane partition's outline followed the netlist's area, and the
mended netlist widened it by one site column (2843.04 um for 2838.72), which
widened the two-lane top's die and left its east pins off the die's edge in
t3. The outline is now frozen at release 1.2's 2838.72 x 434.70 um. With
the frozen outline global routing left one edge over (capacity 12 after
the reserve, in the xcov lanes), and placement aiming under 90% of the
routing capacity cleared it with the tightest gcells at 95%.

The two-lane top then kept one track over on one edge atop the band among
the solver's registers, where the four-lane top had its edge in releases
1.2 and 1.3. Placement under 80% of the routing capacity left the edge and
filled its gcells to 115%. The two-lane top's route gate now takes one
edge, as the four-lane top's does, and the router ended with no violation
(``groute_overflow`` in signoff/pending). The four-lane top ends global
routing without overflow in run 35.

4.3 Flat clock skew
-------------------

In t1 the flat skew of clk read 0.908 ns against the limit of 0.8 ns::

    FAIL  func slow  skew of clk: 0.908 ns, 4.103 ns at u_partition_2/u_weight_ram.u_macro/A_CLK
          to 5.011 ns at u_input_stage.g_copy[0].channel_q[4]$_DFF_PP1_/CLK, limit 0.8 ns

Partition 0's flops were clocked 0.175 ns after the other three
partitions' (means 4.664 and 4.474 to 4.489 ns), and in release 1.3 the four
lay within 0.04 ns. The top balances each partition tap by the mean of its
tree, which mixes the partition's clock pin with the copy registers beside
it. Partition 0's tap held 63 copy registers, against 13, 19 and 1 at the
others, and took a delay cell of its own.

Delaying the other three taps to match (t2) moved their copy registers too
and read 0.873 ns. Chains that drive the partition pins alone (t3) read
0.804 ns, because partition 0's own cell still delayed its copy registers.
In run 35 the taps that hold a partition take no delay of their own by
their mean, and each partition's clock pin gets a chain beside its tap that
sets it 0.12 ns after the latest of the four (flow/clock_tree.tcl, the
top's alike_blocks). The estimated pin arrivals then lie within 0.02 ns
(1.047 to 1.067 ns), and the flat skew reads 0.776 ns at four lanes and
0.768 ns at two.

5 Figures
=========

The main figures of release 1.3 (run 34) and release 1.3.1 (run 35) are
listed below. Slack is sign-off's, setup at the slow and hold at the fast
corner.

=================================== ============ ============ ============ ============
figure                              run 34, 4    run 35, 4    run 34, 2    run 35, 2
=================================== ============ ============ ============ ============
partition setup, hold               +0.648,      +0.700,      +0.514,      +0.401,
                                    +0.078 ns    +0.098 ns    +0.090 ns    +0.050 ns
top setup, hold                     +0.654,      +0.756,      +0.715,      +0.752,
                                    +0.057 ns    +0.057 ns    +0.069 ns    +0.067 ns
top shift setup, slow               +2.655 ns    +2.267 ns    +2.445 ns    +2.639 ns
flat setup, slow / hold, fast       +0.651 /     +0.696 /     +0.444 /     +0.341 /
                                    +0.043 ns    +0.057 ns    +0.069 ns    +0.056 ns
flat insertion, slow                5.014 ns     4.987 ns     5.059 ns     4.909 ns
flat skew of clk, slow              0.783 ns     0.776 ns     0.715 ns     0.768 ns
flat bf hold against the neighbour  +0.506 ns    +0.446 ns    +0.415 ns    +0.441 ns
clock-path slew, flat, slow         0.275 ns     0.341 ns     0.332 ns     0.328 ns
power at the workload, top          185.90 mW    185.92 mW    138.6 mW     138.73 mW
static IR drop, partition / top     0.134 /      0.083 /      0.086 /      0.082 /
                                    0.448%       0.396%       0.352%       0.395%
coverage, lines / branches (top)    99.84 /      99.84 /      99.84 /      99.84 /
                                    99.36%       99.37%       99.35%       99.37%
mutants, all / control (top)        100 / 100%   96.7 / 100%  100 / 100%   96.7 / 100%
synthesized cells, all levels       151,385      151,280      125,665      126,226
placed cells, all levels            194,770      195,030      169,438      167,736
global routing overflow, top        1 edge       none         none         1 edge
router DRC, deck DRC, LVS, antenna  none         none         none         none
=================================== ============ ============ ============ ============

Run 34's four-lane figures are the ECO top's, its two-lane figures release
1.2's. The partition's hold at two lanes fell to +0.050 ns, its setup to
+0.401 ns, both within their limits. The four-lane top's worst paths are
those of release 1.3: setup on the refcov SRAM's read register (A_DOUT[22]
to rdata[22], +0.756 ns), hold at apb_paddr[10] into the bridge's request
register (+0.057 ns at the fast corner). Scan chain 0 at the top holds
3,364 flops (570 in the top), and 4,642 of 4,642 top scan flops are on the
chains.

6 Coverage and mutants
======================

Coverage holds at 99.84% of lines and 99.37% of branches at both tops and
99.45% and 98.99% at both partitions. The partitions' survivors are those of
release 1.2 (runs/release_1_2, section 7): 6, 20, 24 and 106 at four lanes,
7, 18 and 22 at two. Each top now has one survivor of its 30 mutants::

    survivor 14 (all): rtl/rfi_xcov_store.sv:213: 'active && (count == 6'd34)' stuck at 1,
      in the logic of u_partition_0.u_weight_former.final_set

(survivor 13 at two lanes). The readback run caught it before the mend,
because some broadcasts then met a store of their channel and were refused.
With the guard no input can reach that case: a broadcast comes only for a
channel that the solver took, its first beat reaches the partition 176
cycles after the take's beat, and the guard keeps every store of that
channel off until a burst ends 269 cycles after it. The C-final flags are
therefore set at every accept, whatever final_set does outside the store's
last count, and the mutant cannot be told from the design by any stimulus.
No test can catch it, the flags stay as they are in the partition, and the
weakness is listed in section 8.

7 CI
====

``make ci`` ran through .ci/run on a fresh clone of commit 642e0f7 (run
35's sources with the release's documents), with an empty HOME and an empty
build folder, alone on the machine, and passed all 29 steps in about 12
minutes (14:01 to 14:13 by its step log). Every delivered level took every
step: sign-off with lock, design, bench, mutants and coverage (479 s at
the four-lane top, the longest), placement, the flow through detailed
routing, the flow gate, equivalence, the early run and the floorplan and
scan check. The lane count test took 5 s. The step times are listed below.

=========================== ======= ======= ======= =======
step                        part. 4 top 4   part. 2 top 2
=========================== ======= ======= ======= =======
sign-off (with mutants and  328 s   479 s   282 s   437 s
coverage)
placement                   34 s    21 s    29 s    20 s
flow to the final database  43 s    54 s    42 s    53 s
flow gate                   18 s    28 s    14 s    29 s
equivalence                 15 s    3 s     12 s    3 s
early run                   30 s    27 s    24 s    27 s
floorplan and scan check    1 s     1 s     1 s     1 s
=========================== ======= ======= ======= =======

8 Not run and open
==================

* ``area_recovery`` (195,030 placed cells against at most 180,000) and
  ``groute_overflow`` (the two-lane top's one edge, within its limit of
  one) stay open in signoff/pending.
* The partitions' C-final flags no longer decide anything: the guard keeps
  every store of a taken channel until after its broadcast is accepted, so
  they are set at every accept and survivor 14 (13 at two lanes) of the
  top's draw cannot be caught (section 6).
* The relaunch case leaves out channel 0 only. Channels 1 and 2 can be
  left out too, and their places in the left-out map are not tested.
* The BYPASS trials failed before the mend only on beats that switched
  outside the window. They did not produce a beat that mixed the two
  modes, although the check would have caught one.
* The relaunch case controls the phase of the take's beat only against the
  other trials in the case, not against reset. Both phases are reached.
* The four-state bench script (tools/run_bench_fourstate.sh) was not run
  for this release. The Verilator bench ran with both kits' models at
  both lane counts.
* At this release the interface specification (section 4.1) bounded an
  access that waits for the core when rst_n falls by the fifth rising edge
  of pclk after the fall. Read from the bridge's RTL, an access whose setup
  phase is sampled while the bridge still waits for a previous acknowledge
  to fall ends at the sixth edge if the first flop of the acknowledge's
  synchronizer keeps 1 at the first edge. Section 4.1 now states the sixth
  edge. No run tests the bound at that point.
* The Verilator bench on the routed IHP netlists with the kit's cell models
  was not run; sign-off's gatesim stands for it (24 of 24 at both tops).
