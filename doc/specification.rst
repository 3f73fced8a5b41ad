.. ============================================================================
.. specification.rst : vsetin-rfi block specification
.. ============================================================================

=================================
vsetin-rfi block specification
=================================

1 Design
========

vsetin-rfi is the reference-antenna interference canceller of the station
processing ASIC. It serves 16 station elements and four reference signals
taken from two dual-polarized auxiliary horns. For each of 64 channels it
integrates the reference covariance R (4 x 4, Hermitian) and the
element-to-reference cross-covariance C (16 x 4), forms the weights
W = C R^-1 and emits every element sample minus its weighted references,
y_e = x_e - sum_k W_ek r_k. Weights from one integration are applied during
the next.

The block is built on IHP SG13G2 and closed at 127.5 MHz at the slow corner
(1.08 V, 125 C). A sky130 synthesis of the same RTL is kept as a reference.
It has two levels. The top, ``vsetin_rfi``, contains the reference-covariance
accumulator, the FP32 Cholesky solver, the integration sequencer, the APB3
registers and the port registers. The partition, ``rfi_partition``, is
hardened once and placed four times (``u_partition_0`` to ``u_partition_3``).
Partition p handles elements 4p to 4p+3.

The block is sized by LANES, the number of cross-covariance and subtraction
lanes in each partition. The block has four. A derivative with two lanes
is built from the same RTL as levels of its own (section 9). Where a figure
depends on the lane count, both values are given.

The ports, registers and every outcome visible at them are specified in the
interface document (vsetin-rfi interface specification). This document gives
the function, the arithmetic, the units and the physical plan.

2 Stream
========

2.1 Beats, bursts and frames
----------------------------

An input beat is one channel-sample, qualified by ``fb_valid``. Element e
(0 to 15) is ``fb_data[16e+15:16e]`` and reference k (0 to 3) is
``fb_data[256+16k+15:256+16k]``. Each sample has its real part in the low
byte and its imaginary part in the high byte, both two's complement. The
filterbank sends each channel as a burst of 64 samples, channels 0 to 63 in
turn, so a frame holds 4,096 beats. The stream has no backpressure and no
channel number.

An output beat carries element e as ``bf_data[24e+23:24e]`` with the real
part in the low 12 bits. Every input beat gives exactly one output beat,
``LATENCY`` cycles after it (section 4.3), whatever the block's state, so the
beamformer can count beats.

2.2 Counting
------------

The sequencer counts beats only while CTRL.ENABLE is set. Setting ENABLE arms
it. Counting starts at the first beat that follows at least START_GAP cycles
with ``fb_valid`` low, and that beat is channel 0, sample 0 of frame 0 of a
new integration. The same gap restarts the count in the same way while the
block is counting, so a filterbank that stops and starts again is always
counted from its first beat. START_GAP must therefore be set longer than any
pause that can occur inside a stream. Clearing ENABLE stops counting at once
and abandons the integration in progress.

While the sequencer is not counting, the weight cache holds channel 0's
weights ready, so the first burst after ENABLE uses them. A restart gap while
counting gives the cache no time to fetch channel 0, so the first burst after
such a restart is cancelled with zero weights (its output is 8 x_e), unless
the count stopped in channel 63, whose successor is channel 0. Every later
burst uses the newest update of its channel whose wgt_done pulse came at
least 12 cycles before the burst's bank swap (section 4.2).

START_GAP has a least value, ``START_GAP_MIN = 12 + SAMPLE_INTERVAL`` idle
cycles, which is 16 at four lanes and 20 at two. A smaller START_GAP is kept
as written and taken as START_GAP_MIN. The least value covers the weight
cache's fetch of channel 0 after a stop in channel 63. When the stop comes
right behind a first beat of channel 63 that was not integrated, that fetch
ends 12 + SAMPLE_INTERVAL cycles after the beat, and a restart must not swap
the fetched bank in any sooner. A new integration's first frame does not
overwrite a C that the weight former still reads, because the solver's
take guards the channel (section 2.3).

Idle cycles count towards START_GAP whether or not ENABLE is set. Only a
change of ENABLE from 0 to 1 arms the sequencer, so a write that leaves
ENABLE set does not re-arm it. A solve and a weight update in progress
complete after ENABLE is cleared or the count restarts.

Once counting, every beat advances the sample count. Sample 63 of channel 63
ends a frame, and INT_FRAMES frames form one integration. INT_FRAMES and
DIAG_LOAD are sampled at the first beat of each integration.

2.3 Minimum beat interval and integration
-----------------------------------------

A lane performs one complex multiply-accumulate per cycle, so the minimum
beat interval is ``SAMPLE_INTERVAL = 4 * ceil(4 / LANES)`` cycles. The
figures that follow from it are listed below.

================================= ================= =================
figure                            four lanes        two lanes
================================= ================= =================
SAMPLE_INTERVAL                   4 cycles          8 cycles
sample rate of each element       31.88 Msample/s   15.94 Msample/s
burst (64 beats)                  256 cycles        512 cycles
frame (4,096 beats)               16,384 cycles     32,768 cycles
================================= ================= =================

A counted beat is integrated when at least SAMPLE_INTERVAL cycles have
passed since the last integrated beat, so the first beat after a start gap
of SAMPLE_INTERVAL - 1 cycles or more always is. A counted beat that comes
sooner is not integrated, still advances the sample count, and sets
STATUS.OVERRUN. An overrun in the cycle of a write that clears OVERRUN
leaves it set.

A beat that is not integrated (not counting, or inside the interval) gives an
output beat of zero data. An integrated beat gives the cancelled samples of
section 3.6.

At the end of each burst (sample 63) the burst sums are added into C and R.
At the end of the last frame of an integration the channel's C and R are
final and R is offered to the solver. The solver is free for a channel
whose last beat comes at least 178 cycles after the last beat of the channel
it took before. Otherwise the channel keeps its old weights and SOLVE_MISS is
counted. The earlier channel still gets its update, so a miss costs only the
missed channel. The solver uses the DIAG_LOAD sampled for the integration
that produced the channel's R.

The solver's take guards the channel's C until the weight former has read
it. Let channel c's last beat of an integration be sampled on fb_* at edge n
and be taken by the solver. A later burst of channel c whose last beat
(sample 63, integrated or not) is sampled before edge n + 269 is not added
into C or R, and channel c is left out of the integration in progress. None
of its bursts is added until that integration ends, it keeps its weights
(the update of the take arrives as usual, within 384 cycles of n), and at
its last beat of the integration no solve is started and SOLVE_MISS is
counted. The rule holds at both lane counts, for a new integration started
by a restart gap or by setting ENABLE again, and whatever HOLD does.

At legal spacing (beats SAMPLE_INTERVAL apart and a start gap of at least
START_GAP_MIN) a burst of channel c ends at edge n + 269 or later, and no
channel is left out. Only a new integration whose beats overrun can
leave a channel out. Its burst of channel c ends at least 80 + 64c cycles
after the last beat before the start gap (84 + 64c at two lanes), so only
channels 0 to 2 can be left out.

3 Arithmetic
============

Every step below is exact integer arithmetic or one of the three FP32
operations of section 3.2, in the order given. The reference model
(``model/``) follows the same order, so it matches the RTL bit for bit and
the testbench compares outputs exactly.

3.1 Products and sums
---------------------

A product with a conjugate is formed as

* ``p = u conj(v)``: ``p.re = u.re v.re + u.im v.im``,
  ``p.im = u.im v.re - u.re v.im``.

For every integrated beat the partition forms ``x_e conj(r_k)`` for its four
elements and the four references, and the top forms ``r_i conj(r_j)`` for
i > j and ``|r_k|^2 = r_k.re^2 + r_k.im^2``. Products are 17 + 17 bit. Burst
sums over 64 samples are kept in 23 + 23 bit registers. The first frame of an
integration writes the burst sums into the SRAM, and later frames add to
them, giving the integrated C and R as 32 + 32 bit two's complement integers.
INT_FRAMES is 1 to 1023, and 1023 x 64 x 32,768 = 2,145,386,496 fits.

3.2 FP32 operations
-------------------

The solver and the weight former use IEEE 754 binary32 with these rules.

* ``fadd(a, b)`` and ``fmul(a, b)`` round to nearest, ties to even. The
  significand is rounded to 24 bits as if the exponent range were unbounded.
  A product with a zero operand and no infinite one is a zero with the
  product's sign.
  ``fsub(a, b)`` is ``fadd(a, -b)``, where negation flips the sign bit.
* An input with a zero exponent field is taken as a zero of its sign
  (flush to zero). A result whose exponent after rounding is below the
  smallest normal exponent is a zero: its sign is the product's sign for
  ``fmul``, and for ``fadd`` the sign of the exact sum.
* An exact zero sum is +0, unless both operands are -0.
* A result above the largest finite value is an infinity of its sign. An
  input with an all-ones exponent field is taken as an infinity of its sign
  (its fraction is ignored). ``inf - inf`` and ``0 x inf`` give +0. These
  values do not occur in normal operation and are specified so that model
  and RTL agree.
* ``fconv(i)`` converts a 32-bit two's complement integer to binary32,
  rounding to nearest, ties to even. ``fconv(0)`` is +0.

3.3 Reciprocal square root
--------------------------

``rsqrt(d)`` is formed from a table seed and two Newton steps. For a positive
normal d with unbiased exponent E = 2q + s (s is 0 or 1) and fraction bits
f[22:0], the table index is ``{s, f[22:18]}`` (6 bits). Table entry i holds
the 8-bit value ``t = round(256 / sqrt(m))`` with
``m = 2^s (1 + (f5 + 0.5) / 32)``, where f5 is the index's low five bits and
round is half away from zero. Every entry lies in 128 to 255. The seed is
the binary32 value ``t x 2^(-8-q)``, that is sign 0, biased exponent
``127 - q - 1`` and fraction ``{t[6:0], 16'b0}``.

The seed is formed from the bit fields in the same way whatever d is.

Each Newton step takes y to ``fmul(y, fsub(1.5, fmul(fmul(h, y), y)))`` with
``h = fmul(d, 0.5)``, evaluated in exactly that order. Two steps follow the
seed.

3.4 Solver
----------

The solver takes the integrated R of one channel (the 16 integers of the
refcov SRAM words, section 5) and produces Q = R^-1 as 16 FP32 values.

Loading: ``A_kk = fadd(fconv(R_kk), DIAG_LOAD)`` for k = 0..3, and
``A_ij = (fconv(R_ij.re), fconv(R_ij.im))`` for i > j.

Cholesky factor A = L L^H, with L lower triangular and a real diagonal. For
j = 0..3 in turn:

* ``d_j = A_jj``, then ``d_j = fsub(d_j, n_jk)`` for k = 0..j-1 in turn, with
  ``n_jk = fadd(fmul(L_jk.re, L_jk.re), fmul(L_jk.im, L_jk.im))``.
* If d_j is zero or negative (sign bit set, or zero exponent), the solve has
  failed (section 3.7).
* ``g_j = rsqrt(d_j)``, the reciprocal of L_jj.
* For each i > j: ``t = A_ij``, then ``t = t - L_ik conj(L_jk)`` for
  k = 0..j-1 in turn (components with fsub, the product as in section 3.1
  with ``fmul``, ``fadd`` for the real part and ``fsub`` for the imaginary
  part), then ``L_ij = (fmul(t.re, g_j), fmul(t.im, g_j))``.

Inverse of the factor, X = L^-1 (lower triangular): ``X_jj = g_j``. For each
i > j: ``s = (fmul(L_ij.re, g_j), fmul(L_ij.im, g_j))``, then
``s = s + L_ik X_kj`` for k = j+1..i-1 in turn, with the plain complex
product ``re = fsub(fmul(u.re, v.re), fmul(u.im, v.im))``,
``im = fadd(fmul(u.re, v.im), fmul(u.im, v.re))`` and component-wise fadd,
then ``X_ij = (fmul(s.re, -g_i), fmul(s.im, -g_i))``.

Product Q = X^H X:

* Diagonal: ``Q_aa = fmul(g_a, g_a)``, then ``Q_aa = fadd(Q_aa, n)`` for
  k = a+1..3 in turn, with ``n = fadd(fmul(X_ka.re, X_ka.re),
  fmul(X_ka.im, X_ka.im))``.
* Below the diagonal, a > b: ``s = (fmul(g_a, X_ab.re), fmul(g_a, X_ab.im))``,
  then ``s = s + conj(X_ka) X_kb`` for k = a+1..3 in turn, with
  ``re = fadd(fmul(u.re, v.re), fmul(u.im, v.im))``,
  ``im = fsub(fmul(u.re, v.im), fmul(u.im, v.re))``, u = X_ka, v = X_kb.
  Then ``Q_ab = s``.

The 16 values are broadcast in this order, two per beat (low word first):
Q00, Q11, Q22, Q33, Q10.re, Q10.im, Q20.re, Q20.im, Q30.re, Q30.im,
Q21.re, Q21.im, Q31.re, Q31.im, Q32.re, Q32.im.

The solver executes this operation graph on two multipliers, two adders, two
converters and a seed unit from a static schedule that a script generates
from the graph (``rtl/gen/gen_solver.py``). The schedule fixes the number of
cycles and the graph fixes the result. The chain of dependent operations,
not the number of units, sets the schedule's length: four multipliers and
four adders gave 170 cycles at 25,300 cells, two of each give 173 cycles at
14,600 cells. The broadcast leaves in cycles 166 to 173 after the first R
word, and the solver is busy until then.

A pivot with an all-ones exponent field also fails.

3.5 Weight former
-----------------

For each element e of the partition (0..3 in turn) and each reference k
(0..3 in turn), with ``c_j = (fconv(C_ej.re), fconv(C_ej.im))`` and
``q_jk`` equal to Q_jk for j > k, conj(Q_kj) for j < k and (Q_jj, +0) for
j = k:

* ``P_j = c_j q_jk`` with the plain complex product of section 3.4,
* ``W_ek = fadd(fadd(P_0, P_1), fadd(P_2, P_3))`` component-wise.

Each component is then converted to 12 bits with 10 fraction bits: the value
times 1024 is rounded half away from zero to an integer and saturated to
-2048 .. 2047. A weight with either component saturated is counted in
WEIGHT_SAT. A component that rounds to exactly -2048 is in range and is not
counted. If the solve failed, all 16 weights of the channel are written as
zero and nothing is counted in WEIGHT_SAT.

The weight former uses two FP32 multipliers and two FP32 adders, one complex
product every two cycles.

3.6 Subtraction
---------------

For an integrated beat of channel c, with the 12 + 12 bit weights W_ek that
the partition holds for c (zero until the channel's first update since
reset):

* ``acc = sum_k W_ek r_k``, exact complex integer (units of 2^-10), with the
  complex product formed by three real multipliers,
* ``diff = x_e 2^10 - acc``, component-wise,
* ``y_e = floor((diff + 64) / 128)``, that is 3 fraction bits rounded half
  up, saturated to -2048 .. 2047.

An output beat with any component saturated in a partition is counted in
OUT_SAT (once per partition and beat). With CTRL.BYPASS set, ``y_e = 8 x_e``
for integrated beats and the weights are not used.

BYPASS is taken once for each beat, so every output beat is either wholly
cancelled or wholly 8 x_e. An integrated beat sampled on fb_* at edge n
takes CTRL.BYPASS as the core register holds it after edge n + 3. With the
register write window (vsetin-rfi interface specification, section 3), a
write that changes BYPASS switches the mode once, between two integrated
beats. A beat sampled no earlier than 3 clk cycles before the pclk edge at
which PREADY rises for the write takes the new value, and a beat sampled
more than 11 clk cycles before that edge takes the old value.

3.7 Failed solve
----------------

A pivot d_j that is zero or negative marks the channel's solve as failed. Its
weights are written as zero (and marked valid), and the solver counts
SOLVE_FAIL.
DIAG_LOAD is the intended remedy for a singular or ill-conditioned R.

4 Units and pipeline
====================

4.1 Units
---------

The top contains these units.

=================== ===========================================================
unit                function
=================== ===========================================================
rfi_input_stage     ``fb_*`` port registers, one kept copy of the references
                    and of the inverse broadcast per partition
rfi_sequencer       gap detection, sample, channel and frame counters, tags,
                    interval check, overrun, update latency measurement
rfi_refcov          10 products per beat, burst sums, read-add-write of R,
                    hand-over of the final R to the solver
rfi_solver          conversion, loading, Cholesky, L^-1, Q = X^H X, broadcast
rfi_apb_regs        APB3 slave in the pclk domain, four-phase handshake,
                    core register file
rfi_output_stage    ``bf_*`` port registers, zero beats for beats that are
                    not integrated
=================== ===========================================================

The partition contains these units.

=================== ===========================================================
unit                function
=================== ===========================================================
rfi_xcov_lane       x LANES, products x_e conj(r_k), burst sums in two banks
rfi_xcov_store      read-add-write of the burst sums into the two xcov SRAMs
rfi_weight_former   Q store, W = C Q, conversion, weight SRAM writes,
                    weight-valid map
rfi_weight_cache    prefetch of the next channel's 16 weights, readback
rfi_subtract_lane   x LANES, y_e = x_e - sum_k W_ek r_k, one reference a cycle
=================== ===========================================================

Shared leaf modules are ``rfi_fp_mul``, ``rfi_fp_add``, ``rfi_fp_from_int``,
``rfi_sram_512x64``, ``rfi_clock_gate``, ``rfi_sync`` and
``rfi_reset_sync``. The kit-specific wrappers (``rfi_sram_512x64``,
``rfi_clock_gate``) have an IHP and a sky130 variant with identical cycle
behaviour (``rtl/ihp/`` and ``rtl/sky130/``).

4.2 Partition interface
-----------------------

The top drives the partition from registers, and the partition registers
every input at its edge. The sample group carries one integrated beat per
``smp_valid`` cycle, never closer than SAMPLE_INTERVAL cycles. The tags are
events that can come with ``smp_valid`` low, because the first or last beat
of a burst may not be integrated.

================= =============================================================
signal            meaning
================= =============================================================
smp_valid         an integrated beat: smp_elem (elements 4p..4p+3, 16 bits
                  each as on fb_data) and smp_ref (the four references)
smp_channel       channel of the current burst, changing with smp_first and
                  held until the next; 63 while the sequencer is not counting,
                  so the weight cache prefetches channel 0
smp_first         first beat of a burst (sample 0): the burst's bank starts
                  from zero
smp_last          last beat of a burst (sample 63): the burst's sums go to
                  the SRAM once the last products have landed
smp_int_first     held for the burst: it is in the first frame of its
                  integration (the SRAM is written, not added to)
smp_int_last      held for the burst: it is in the last frame, so the
                  channel's C is final after this burst's read-add-write
inv_valid         beat of the inverse broadcast, 8 beats per channel in
                  consecutive cycles; inv_data holds two FP32 values in the
                  order of section 3.4, low word first
inv_channel       channel of the broadcast, held during its 8 beats
inv_ok            the solve succeeded; held during the 8 beats
wgt_done          one-cycle pulse when the channel's 8 weight words are
                  written
rbk_req           one-cycle pulse requesting weight rbk_addr
                  (channel x 16 + e x 4 + k)
rbk_ack           one-cycle pulse; rbk_data holds the weight from then until
                  the next rbk_ack
cfg_bypass        CTRL.BYPASS, taken at the second edge after the input
                  register takes a beat (section 3.6)
sts_weight_sat    one-cycle pulse per saturated weight
sts_out_sat       one-cycle pulse per output beat with a saturated component
out_valid         output beat of an integrated beat, out_data element e' at
                  [24e'+23:24e']
================= =============================================================

The sequencer does not raise smp_last for a burst of a channel that is left
out of its integration (section 2.3), so neither the refcov nor the
partitions store that burst.

Each lane keeps its burst sums in two banks. A new burst takes the bank
other than the one being stored while a store is pending or active, and
otherwise the bank other than the last burst's. A restart right after a
burst end therefore never writes into the sums still being stored.

The weight former keeps a C-final flag for each channel, cleared by reset.
The store clears a channel's flag when it starts on the channel and sets it
when it ends the read-add-write of a burst with smp_int_last. The former
starts on a broadcast whose channel's flag is set and ignores any other, as
well as any broadcast that arrives while it is busy. With inv_ok low it runs
the same schedule and writes zeros. The xcov SRAM ports are shared by time: the
store issues on odd cycles and the weight former on even cycles, so the
former never waits. The weight SRAM port is shared in this priority: weight
former writes, prefetch reads, rereads, readback reads. A reread takes a
word that the former has just written to the channel in the shadow bank
back into the shadow, one cycle after the write when the port is free. One
readback may be outstanding at a time, and it waits at most 40 cycles.

The weight cache's active bank takes the shadow at the first integrated beat
of a burst, or SAMPLE_INTERVAL cycles after smp_first, whichever comes first,
so the last beat of the previous burst still finds its own weights. After
the swap the shadow fetches the next channel. Every later weight former write
to the shadow's channel is read again into the shadow, and the channel's
weight-valid bit is followed once that read has landed, so the swap takes the
weights the SRAM holds. An update whose wgt_done pulse comes at least 12
cycles before the swap is always taken whole. A swap during an update takes
the words written until a few cycles before it.

4.3 Latency
-----------

The data latency is ``LATENCY = 9 + SAMPLE_INTERVAL`` register stages, 13 at
four lanes and 17 at two, against the limit of 20 cycles. A lane takes one
product for each element and reference that it serves, four at four lanes
and eight at two, so the weight operand, the complex multiply and the
accumulations take SAMPLE_INTERVAL + 2 stages. At the partition, a beat
sampled by the input register at edge m leaves the output register at edge
m + 9 at four lanes and m + 13 at two. The stages are listed below, with S
standing for SAMPLE_INTERVAL.

============= ========== ========= ============================================
stage         four lanes two lanes step
============= ========== ========= ============================================
1             1          1         top input register (west strip)
2             2          2         sequencer tags, kept per-partition copy of
                                   the references
3             3          3         partition input register
4 to S + 5    4 to 9     4 to 13   weight operand, complex multiply, S
                                   accumulations
S + 6, S + 7  10, 11     14, 15    subtraction, rounding, saturation
S + 8         12         16        partition output register
S + 9         13         17        top output register (east strip)
============= ========== ========= ============================================

The output stage carries each beat's valid and integrated flags beside the
partitions in delay lines sized from LATENCY, so that the port register
takes the partitions' output in stage LATENCY. An assertion in simulation
checks that every partition's ``out_valid`` arrives with the integrated
line's last stage.

4.4 Weight update
-----------------

New weights must be in every partition within 384 cycles of a channel's last
integrated sample, and the solver must accept one channel per burst at the
minimum interval (256 cycles at four lanes, 512 at two). The sequencer
measures each channel's update latency from the edge at which the input
register takes the channel's last integrated sample to the edge at which the
partitions' wgt_done is set, and keeps the largest in UPDATE_MAX. The
planned budget is listed below.

============================================================== ==========
step                                                           cycles
============================================================== ==========
last sample to final burst sum                                 8
read-add-write of R, handed to the solver                      18
solver (load, Cholesky chain, inverse and product)             180
broadcast (8 beats) and partition register                     10
weight former (64 complex products on two multipliers)         140
conversion and the last weight SRAM writes                     10
total                                                          366
============================================================== ==========

The budget does not depend on the lane count. The solver's schedule is the
same at both, so the solver is busy for 173 of the 256 cycles of a channel
at four lanes and 173 of 512 at two. The path through R lies in the top and
is unchanged, and at two lanes the partition's cross-covariance store ends
about 45 cycles after a burst, long before the broadcast arrives. The
update therefore ends about 326 cycles after the channel's last integrated
sample at both lane counts, as the workload run of release 1.1 measured at
four lanes.

CTRL.HOLD (vsetin-rfi interface specification, section 2.1) keeps every
partition's weights while a station is calibrated. The sequencer marks an
integration as held once HOLD is seen set in any cycle from its first beat
on. The mark is taken with each channel at its last beat of the
integration, passed to the solver with the channel at the hand-over and
held until the broadcast, as the update's time stamps are, and a HOLD seen
set at any time in between also marks it. At the broadcast's first beat the
sequencer delivers the broadcast only if the mark is clear and HOLD is
clear, and keeps that decision for the broadcast's eight beats. A dropped
broadcast loads none of the partitions' broadcast registers, so no weight
and no weight-valid bit changes, and the weight former sees no broadcast.

The other units work as without the hold. The counters behave as follows
for a dropped broadcast:

* SOLVE_FAIL counts a failed solve, since the solver raises its failure
  ahead of the gate.
* SOLVE_MISS and INTEGRATIONS count in the refcov and the sequencer, which
  the gate does not reach.
* STATUS.SOLVER_BUSY takes the solver's own valid and stays set until the
  dropped broadcast ends.
* WEIGHT_SAT does not count, because no weights are formed.
* UPDATE_MAX takes no figure, because the update's stamp is loaded only by a
  delivered broadcast and no weight write ends it.

Outputs are formed with the weights that the partitions hold, and BYPASS
and weight readback work as without the hold.

The hold is built where ``rfi_pkg`` sets HOLD_BUILT, that is at four lanes.
It stands in ``rfi_apb_regs`` (the bit, its reset and its read-back),
``rfi_sequencer`` (four registers for the hold marks and the decision, and
the gate on the solver's valid) and the wiring in ``vsetin_rfi``. The
two-lane block does not have it, and its CTRL bit 2 reads as zero.

5 Memories
==========

All 13 memories are 512 x 64 single-port SRAMs behind ``rfi_sram_512x64``
(ports ``clk``, ``ce``, ``we``, ``addr[8:0]``, ``wdata[63:0]``,
``rdata[63:0]``, whole-word writes). On IHP the wrapper holds
RM_IHPSG13_1P_512x64_c2_bm_bist with the BIST inputs tied off and A_DLY tied
to 1. On sky130 it holds two sky130_sram_2kbyte_1rw1r_32x512_8, read through
the 1RW port.

The wrapper registers the macro output in flops with no logic in front,
loaded only at the edge after a read. A read with ``ce`` high and ``we`` low
at edge t drives ``rdata`` from edge t+1 until the edge after the next read,
on both kits. A write does not change ``rdata``. Contents are undefined after
reset.

The word maps are given below, with the low 32 bits of a word named first.

================ ========= ====================================================
instance         level     words of channel c (address 8c + w)
================ ========= ====================================================
u_refcov_ram     top       w0 R00, R11; w1 R22, R33; w2 R10.re, R10.im;
                           w3 R20; w4 R30; w5 R21; w6 R31; w7 R32
u_xcov_ram_0     partition w = 4 (e mod 2) + k: C_ek.re, C_ek.im for local
                           elements e = 0, 1
u_xcov_ram_1     partition the same for local elements e = 2, 3
u_weight_ram     partition w = 2e + k/2: W_e,2m in bits 23:0 and W_e,2m+1 in
                           bits 47:24 (m = k/2), each {im[11:0], re[11:0]},
                           bits 63:48 zero
================ ========= ====================================================

The first frame of an integration writes the burst sums and later frames
add to them, so no SRAM is read before it is written. In the last frame the
refcov reads and adds but does not write back, because it hands the sums to
the solver and the next integration writes first.

Weights are single-buffered. At four lanes channel c is rewritten while the
stream is on channels c+1 and c+2 and next read about 15,500 cycles later.
At two lanes it is rewritten while the stream is on channel c+1 and next
read about 31,400 cycles later. Each partition keeps a 64-bit weight-valid
map, cleared by reset, and uses zero weights for a channel until its first
update.

6 Clocks, resets, modes and scan
================================

The two clocks are listed below.

========= ====== ========================= ==================
clock     port   func                      shift
========= ====== ========================= ==================
clk       clk    127.5 MHz (7.843 ns)      25 MHz (40 ns)
pclk      pclk   50 MHz (20 ns)            25 MHz (40 ns)
========= ====== ========================= ==================

pclk is asynchronous to clk. The modes are ``func`` (scan_mode = 0,
scan_en = 0) and ``shift`` (scan_mode = 1, scan_en = 1).

``rst_n`` resets the core domain and ``presetn`` the APB domain. Both assert
asynchronously and are released through ``rfi_reset_sync`` (two flops). The
partitions receive the synchronized core reset at their ``rst_n`` pin and
retime it by one register, so all four leave reset in the same cycle. In
shift mode scan_mode bypasses the reset synchronizers and the retiming
register, and scan_en drives the clock gates' test enable.

The only crossings are the APB request/acknowledge handshake, the core-busy
level and the reset-state flags, each through ``rfi_sync`` (two flops). The
behaviour of each reset alone, and its minimum length, are given in the
interface document.

Scan chains 2p and 2p+1 (core domain) start on a top flop beside the south
edge, run through partition p's ``scan_in[1:0]`` to ``scan_out[1:0]`` and end
on a top flop beside the south edge. Chain 8 holds the pclk domain. No chain
mixes clocks or ends on a synchronizer's first stage. ``scan_out`` is forced
low when scan_mode is 0. The scan ports stand in the RTL with outputs tied
low until the chains are stitched in the layout.

7 Floorplan and clocking
========================

7.1 Outline
-----------

The die is a 3:2 rectangle, long from west to east. The four partitions form
a stack of rows, because every partition takes its inputs from the west edge
and sends its outputs to the east edge, and no signal crosses a partition.
The top's own logic lies in an L along the south edge (APB, scan, refcov and
solver) and the west edge (filterbank port registers and the kept copies).
A narrow strip on the east edge holds the beamformer port registers.

The first floorplan uses the regions below. Section 8 derives the outline
from the measured area and gives the coordinates in use.

============= ============== ================ =====================================================
region        x (um)         y (um)           contents
============= ============== ================ =====================================================
south band    0 to 3240      0 to 230         refcov SRAM at the band's north side (pins facing
                                              south), refcov, solver, sequencer, APB, scan I/O
west strip    0 to 120       240 to 2150      fb port registers, kept copies beside each
                                              partition, clock root and trunk
partition p   120 to 3210    240 + 480p to    u_partition_p, orientation R0
                             710 + 480p
east strip    3210 to 3240   240 to 2150      bf port registers and buffers
============= ============== ================ =====================================================

A partition is 3090 x 470 um. Its three SRAMs form a strip along the north
edge (xcov 0, xcov 1, weight, from west to east, starting 60 um from the west
edge, 20 um apart), pins facing south into a logic band 265 um tall. The
cross-covariance lanes sit under the xcov SRAMs, the weight former between
xcov 1 and the weight SRAM, and the subtraction lanes in the open area east
of the strip. The SRAMs block Metal1 to Metal4, so the partition's long
west-to-east routes use Metal5. Channels between partitions are 10 um wide,
within the limit of 40 um.

The two-lane partition keeps the same SRAM strip and arrangement in a
lower outline, and the two-lane top the same regions around its stack
(section 8).

7.2 Layers and power
--------------------

The partition routes signals on Metal1 to Metal5. Its grid has Metal1 rails,
Metal5 straps across the SRAMs' Metal4 supply pins and TopMetal1 straps,
which are its supply pins. The top routes signals up to TopMetal1. Its grid
has Metal1 rails, TopMetal1 straps over its own regions and TopMetal2 straps
that carry power only and join the partitions' TopMetal1 pins. The static IR
limit of 3% a rail is shared as 1.5% for the top and 1.5% for the partition,
since the drops add. The top is fed at both ends of each TopMetal2 strap.

7.3 Clock arrival windows
-------------------------

The clock root is at the west edge in the middle of the stack. The insertion
budget at the slow corner is 1.3 ns from the port to a partition pin and
3.5 ns inside the partition, 4.8 ns against the limit of 5.1 ns. Skew over
every flop and SRAM of the flat design must stay within 0.8 ns, and the SRAM
clock pins must be early with respect to the registers that take their
output. These three rules bind, and the flat timing check fails where one
is broken. The windows below meet them with a spread of 0.75 ns. They are
targets for the clock tree and are reported, not enforced. For the port
registers the criterion is their timing against the neighbours, which the
flat timing check tests directly against a clock at 5.1 ns, and their
window is the aim. Release 1.1 clocks its port data registers at 4.51 to
4.76 ns, under the window, and passes that check. The windows and the check
are the same at both lane counts.

============================================ ==================
sinks                                        arrival (ns, slow)
============================================ ==================
SRAM clock pins                              4.25 to 4.40
SRAM output registers (in the wrappers)      4.70 to 4.80
other partition flops                        4.45 to 4.80
top port registers (fb and bf)               4.80 to 5.00
other top flops, scan chain ends included    4.45 to 5.00
============================================ ==================

The filterbank and the beamformer are balanced to 5.1 ns, so the top's fb
and bf port registers sit at the late end of the spread. The scan chains
shift at 25 MHz with budgets of 9 and 8 ns, so their end flops need no
window of their own and stay with the south band's trees. The windows and
the skew limit apply to clk. The pclk domain (the APB bridge and scan
chain 8) has a short tree of its own and is not balanced to clk, since the
two clocks are asynchronous.

At the fast corner the neighbours' registers are taken to be clocked at
2.13 ns. This is 5.1 ns scaled by 0.417, the ratio of this block's latest
clk arrival at the fast and the slow corner (2.058 and 4.938 ns in the
layout of the first full sign-off), which holds for any tree built of the
same cells. The flat timing check times fb_* and bf_* against a clock that
arrives at 5.1 ns (slow) and 2.13 ns (fast), with the budgets of 3.5 and
3.1 ns and minimum delays of 0 ns, setup and hold, in both modes.

The SRAM inputs (A_ADDR, A_DIN, A_MEN, A_WEN) need up to 1.05 ns of hold at
the slow corner. Their clock pins lead the driving flops by as little as
0.05 ns in these windows, so each SRAM input path needs about 1.0 ns of
minimum delay (1.4 ns with the 5% derate). Hold repair adds these delay cells
in the layout, and section 8 counts them.

7.4 Transition limits
---------------------

The kit's Liberty allows 2.507 ns of transition at the slow corner, which is
the last point of its tables. Between 1.263 ns and that point the delay and
the setup and hold tables have a single interpolation step, so figures read
there are least accurate. The data limit is therefore 1.26 ns, which is
also 16% of the 7.843 ns period.

A clock edge must stay sharp, because slew adds to the skew and to the
setup and hold times of every register. The clock-path limit is 0.40 ns at
the slow corner, 5% of the period, which lies between the table points of
0.329 and 0.641 ns. Sign-off also holds the clock pins to 0.15 ns at the
typical corner.

=============================== ========= =====================================
net                             limit     set by
=============================== ========= =====================================
data (every pin)                1.26 ns   set_max_transition on the design
clock path, clk and pclk        0.40 ns   set_max_transition -clock_path
=============================== ========= =====================================

Both levels set these limits in their constraints. The flat timing check
reads the slew at every pin of each clock tree (trunk and tree buffers,
delay cells, clock gates and the clock pins of flops and SRAMs) at both
corners and in both modes, and fails where one is over the limit.

8 Area and outline
==================

8.1 Measured area
-----------------

The outline is derived from the measured area of the synthesis of each
level (runs/01_first_synthesis and later runs). When its outline was
derived, the four-lane partition held about 31,300 cells and 0.527 mm2 of
cell area, and three SRAMs of 0.150 mm2 each. It is mapped at the balanced
goal, which meets the clock by the synthesis estimate with 3.5% less cell
area than mapping for speed. The four-lane top holds about 26,000 cells and
0.42 mm2 of cell area, and one SRAM, mapped for speed because of the
solver's FP chain. The partition is larger than the plan's 27,000 cells,
mostly in the two FP multipliers of the weight former and in the lanes'
multipliers, and the top is smaller than the plan's 30,000 because the
solver uses two multipliers and two adders (design review L1).

The two-lane partition holds 25,013 cells and 0.456 mm2 of cell area
(455,913 um2 as the floorplan reads it), with the same SRAMs and mapping.
Its lanes lose half their multipliers but none of their per-element state
(the burst-sum rings and the subtraction accumulators), so it keeps 80% of
the four-lane partition's cells. The plan estimated 26,000 cells and
0.44 mm2 (design review D5). The statement of work's estimate of about
92,000 cells in all scaled a four-lane estimate in which the lanes were a
larger share. The two-lane top holds about as many cells as the four-lane
top.

The synthesized cells of each level are listed below, at four lanes from
release 1.1 and at two lanes from the synthesis of the derivative's first
full pass, as sign-off counts them. The plan for the two-lane levels was 26,000 cells a partition and about
129,600 in all.

================================== ============ ============
level                              four lanes   two lanes
================================== ============ ============
partition                          31,384       25,013
top                                25,606       25,538
all levels (four partitions, top)  151,142      125,590
================================== ============ ============

8.2 Die terms
-------------

The die is the partition stack with the south band below it, the west strip
beside it and the east strip after it (section 7.1). The top's own logic is
small against the area that routing needs around the stack. The west strip
carries the references and the inverse to the four partitions and the
readback data back, about 350 vertical wires, and the south band carries
the refcov and the solver with the wires between them and the west strip.
The plan's strips (120 and 30 um) and south band (240 um) overflowed at
global routing, and narrower strips than 200 and 64 um overflowed again
(runs/top_closure). In the four-lane layout the top's own cells fill about
a third of the strips and band, so their size is set by routing and not by
cells.

The terms of the die are listed below. Sections 8.3 and 8.4 derive both
outlines from them and from the cell areas of section 8.1. Rows are
3.78 um tall and sites 0.48 um wide at both lane counts.

================================== ============ ============
term                               four lanes   two lanes
================================== ============ ============
south band                         300 um       300 um
west strip                         200 um       200 um
east strip                         64 um        64 um
channel between partitions         10 um        10 um
north margin                       10 um        10 um
partition utilization              63%          63%
================================== ============ ============

The two-lane top keeps the four-lane top's terms. The congestion map of the
first two-lane top showed the refcov spilled from the band into the east
strip and the solver's register file crowded, and neither a taller band
(330 um) nor a wider west strip (240 um) removed the overflow, which
followed the units wherever the placer drew them. The top's placement
settings and the band region fixed it instead (runs/derivative_l2, sections
4 and 5).

8.3 Partition
-------------

A partition's SRAM strip takes no cells, so utilization is counted against
the area that the strip leaves free (design review F8). The strip is the
three SRAMs (784.48 x 191.34 um), their 20 um gaps, the 60 um west offset
and a 10 um halo, 2463.44 um long, and the SRAM height with its 12 um pin
halo and one row, 207.12 um tall, 0.510 mm2 in all. The partition's area A
is this strip plus the cell area at 63%.

The partition's height h and width w keep the die at 3:2. The die is w + E
wide, where E is the west and east strips, and 4h + N tall, where N is the
south band, three channels and the north margin. A 3:2 die needs
w + E = 1.5 (4h + N), that is w = 6h + c with c = 1.5 N - E. With w h = A
this gives

    h = (sqrt(c^2 + 24 A) - c) / 12

rounded up to whole rows, and w = A / h rounded up to whole sites.

The figures are listed below. The four-lane outline was derived with the
plan's terms (E = 150 um, N = 280 um), which the partition's floorplan kept
after the top's strips and band were widened, and it was frozen at release
1.0. It therefore does not follow from the terms of section 8.2. The
two-lane outline is derived from them (E = 264 um, N = 340 um).

================================== ==================== ====================
quantity                           four lanes           two lanes
================================== ==================== ====================
cell area                          0.527 mm2            0.456 mm2
area A                             0.510 + 0.527 / 0.63 0.510 + 0.456 / 0.63
                                   = 1.347 mm2          = 1.234 mm2
c = 1.5 N - E                      270 um               246 um
height h                           453.60 um (120 rows) 434.70 um (115 rows)
width w                            2969.76 um           2838.72 um
================================== ==================== ====================

In the four-lane layout the cells take 85% of the partition with the SRAMs
counted, after scan, clock tree and repair. The two-lane outline is not
frozen, and it follows the two-lane netlist until the derivative's RTL
freeze (section 9.2).

8.4 Top
-------

The die is w + 200 + 64 um wide, rounded up to whole sites. The partition
pitch p is the partition and its channel, h + 10 um, rounded up to whole
rows. The die is 300 + 4p um tall, rounded up to whole rows, because the
north margin above the last partition takes the place of a fourth channel.
The figures are listed below.

================================== ==================== ====================
quantity                           four lanes           two lanes
================================== ==================== ====================
partition pitch p                  464.94 um            446.04 um
die width                          3234.24 um           3102.72 um
die height                         2162.16 um           2086.56 um
die area                           6.993 mm2            6.474 mm2
aspect                             1.50:1               1.49:1
================================== ==================== ====================

Both dies are within the limit of 7 mm2. They fall slightly short of 3:2
because h is rounded up to whole rows, which shortens w, and the pitch and
the height are rounded up as well.

9 Two-lane derivative
=====================

9.1 Levels
----------

The two-lane derivative is the block built with LANES = 2. It has the same
ports, clocks (clk, pclk), modes (func, shift), port prefixes, partition
instances (``u_partition_0`` to ``u_partition_3``), partition pin names and
targets as the four-lane block, and its levels keep the module names
``rfi_partition`` and ``vsetin_rfi``. LANES is set by the package
``rfi_lanes_pkg`` alone, in ``rtl/rfi_lanes_pkg.sv`` (4) or
``rtl/lanes2/rfi_lanes_pkg.sv`` (2). Each design description lists one of
the two ahead of ``rtl/rfi_pkg.sv``, which derives SAMPLE_INTERVAL, LATENCY
and START_GAP_MIN from it.

The requirements accept 2 to 4 lanes. LANES = 3 is not built, and both
``rfi_partition`` and ``vsetin_rfi`` stop elaboration with an error for
any LANES other than 2 or 4 (design review R13). This is a miss against
the requirements' range.

The levels and the sky130 references of both lane counts are listed below.

==================== ===== ============= ================================= ================================= ====================================
level                lanes top module    design description                configuration                     limits
==================== ===== ============= ================================= ================================= ====================================
rfi_partition        4     rfi_partition designs/rfi_partition.json        signoff/rfi_partition.toml        signoff/rfi_partition.limits.toml
vsetin_rfi           4     vsetin_rfi    design.json                       signoff/vsetin_rfi.toml           signoff/vsetin_rfi.limits.toml
vsetin_rfi_sky130    4     vsetin_rfi    designs/vsetin_rfi_sky130.json    signoff/vsetin_rfi_sky130.toml    none, synthesis only
rfi_partition_l2     2     rfi_partition designs/rfi_partition_l2.json     signoff/rfi_partition_l2.toml     signoff/rfi_partition_l2.limits.toml
vsetin_rfi_l2        2     vsetin_rfi    designs/vsetin_rfi_l2.json        signoff/vsetin_rfi_l2.toml        signoff/vsetin_rfi_l2.limits.toml
vsetin_rfi_l2_sky130 2     vsetin_rfi    designs/vsetin_rfi_l2_sky130.json signoff/vsetin_rfi_l2_sky130.toml none, synthesis only
==================== ===== ============= ================================= ================================= ====================================

``make LANES=2`` builds the two-lane levels into build/rfi_partition_l2 and
build/vsetin_rfi_l2, and ``make`` without LANES builds the four-lane
levels. The two-lane hand-off views carry the four-lane module names, so
they go to a hand-off folder of their own (build/handoff_l2). Sign-off finds
a level's run by its GDS digest, so the shared module names do not collide
there.

Every level is laid out from the sources. The weight hold ECO of release
1.3 (its patches in eco/, its stage flow/eco.tcl, its design descriptions
and its configuration signoff/vsetin_rfi-eco.toml) takes no part in the
build, and its files are kept as they ran at commit c6235b0.

9.2 Limits and sign-off
-----------------------

The two-lane levels are held to the four-lane targets, except that the
workload run's beat interval may be up to 8 cycles. That figure is the
smallest spacing of the stimulus, so it would also pass a workload with
overruns. The two-lane workload sends one beat every 8 cycles and
integrates every beat (STATUS.OVERRUN stays 0), and the exact comparison of
its outputs enforces this.

The two-lane partition's outline follows its netlist (section 8.3). At the
derivative's RTL freeze it joined the specification's limits as a die area
goal of at most 1,240,000 um2 (1,233,992 um2 laid out), and the two-lane
die goal fell to at most 6,550,000 um2 (6,473,990 um2).

The two lane counts share every RTL file but the lanes package, and
sign-off compares each level's RTL with the run that it names (design
review D4). After a change to a shared file the levels of both lane counts
are therefore laid out and signed off again, as they are for release 1.3.1.
