.. ============================================================================
.. interface.rst : ports, registers and reset behaviour
.. ============================================================================

=====================================
vsetin-rfi interface specification
=====================================

1 Ports
=======

The top-level ports are listed below. All ``fb_*`` and ``bf_*`` signals are
in the clk domain, and all ``apb_*`` signals in the pclk domain.

============== ====== ===== =========================================================
port           dir    width function
============== ====== ===== =========================================================
clk            in     1     core clock, 127.5 MHz
rst_n          in     1     core reset, active low, asynchronous assertion
fb_valid       in     1     input beat
fb_data        in     320   16 elements then 4 references, 8 + 8 bit each
bf_valid       out    1     output beat, LATENCY cycles after each input beat
bf_data        out    384   16 elements, 12 + 12 bit each (3 fraction bits)
pclk           in     1     APB clock, 50 MHz, asynchronous to clk
presetn        in     1     APB reset, active low, asynchronous assertion
apb_psel       in     1     APB3 select
apb_penable    in     1     APB3 enable
apb_pwrite     in     1     APB3 write
apb_paddr      in     12    byte address
apb_pwdata     in     32    write data
apb_prdata     out    32    read data, valid with apb_pready
apb_pready     out    1     transfer done
apb_pslverr    out    1     transfer error, valid with apb_pready
scan_en        in     1     scan shift enable
scan_mode      in     1     scan mode (bypasses reset synchronizers)
scan_in        in     9     chain inputs
scan_out       out    9     chain outputs, low while scan_mode is 0
============== ====== ===== =========================================================

The beat formats, the counting rules and the arithmetic are given in the
block specification (vsetin-rfi block specification, sections 2 and 3).
A beat sampled on ``fb_*`` at clock edge n is driven on ``bf_*`` from edge
n + LATENCY - 1 and sampled by the beamformer at edge n + LATENCY, for
every beat. ``fb_data`` is sampled only with ``fb_valid`` high, and
``bf_data`` holds the last beat while ``bf_valid`` is low (zero after rst_n).

LATENCY and the other figures that depend on the number of lanes in each
partition are listed below. Release 1.1 has four lanes, and the two-lane
derivative has the same ports and registers (block specification,
section 9).

================================= ========== ========== ==========================
figure                            four lanes two lanes  block specification
================================= ========== ========== ==========================
minimum beat interval for         4 cycles   8 cycles   section 2.3
integration (SAMPLE_INTERVAL)
LATENCY                           13 cycles  17 cycles  section 4.3
``bf_*`` driven from edge         n + 12     n + 16     section 4.3
least start gap (START_GAP_MIN)   16 cycles  20 cycles  section 2.2
================================= ========== ========== ==========================

2 Registers
===========

Registers are 32 bits wide at word addresses. An access to an address that
is not listed, or with apb_paddr[1:0] not zero, ends with PSLVERR and changes
nothing. A write to a read-only register or field is ignored without error.
Bits that are not listed read as zero and ignore writes. A register reads
back as written, also where the value is taken otherwise (INT_FRAMES and
START_GAP). The access codes are RO (read only), RW (read and write) and WC
(read, cleared by a write). WC registers are not changed by a read and are
cleared by any write. The counters among them are 16 bits and stop at
0xFFFF.

========= ============= ====== ========== ==============================================
address   name          access reset      function
========= ============= ====== ========== ==============================================
0x000     ID            RO     0x52464931 block identifier
0x004     CTRL          RW     0          [0] ENABLE, [1] BYPASS, [2] HOLD
0x008     INT_FRAMES    RW     1          [9:0] frames per integration, 0 taken as 1
0x00C     DIAG_LOAD     RW     0          FP32 added to R's diagonal before the solve
0x010     START_GAP     RW     16         [15:0] idle cycles that start a count,
                                          values below START_GAP_MIN taken as
                                          START_GAP_MIN
0x014     STATUS        mixed  0          [0] OVERRUN (write 1 to clear),
                                          [1] ARMED, [2] COUNTING, [3] SOLVER_BUSY (RO)
0x018     SOLVE_FAIL    WC     0          channels whose solve failed
0x01C     SOLVE_MISS    WC     0          channels that ended while the solver was busy
                                          or that were left out of the integration
0x020     WEIGHT_SAT    WC     0          weights with a saturated component
0x024     OUT_SAT       WC     0          partition output beats with a saturated
                                          component
0x028     UPDATE_MAX    WC     0          [15:0] largest weight update latency, cycles
0x02C     INTEGRATIONS  WC     0          integrations completed
0x030     WEIGHT_ADDR   RW     0          [11:10] partition, [9:4] channel,
                                          [3:2] element, [1:0] reference
0x034     WEIGHT_DATA   RO     0          [23:0] the addressed weight {im, re}; each
                                          read fetches it from the partition
========= ============= ====== ========== ==============================================

A count starts at the first beat after at least START_GAP idle cycles
(block specification, section 2.2). A START_GAP below START_GAP_MIN
(section 1) reads back as written and acts as START_GAP_MIN. The reset
value of 16 therefore acts as 16 at four lanes and as 20 at two.

ARMED is set while ENABLE is set and the sequencer waits for a start gap,
and is clear while COUNTING is set.
COUNTING is set while beats are counted. SOLVER_BUSY is set from the moment
the solver takes a channel until its broadcast ends. INTEGRATIONS counts the
frames that end an integration. WEIGHT_DATA reads zero for a channel that has
had no update since reset.

Counters and STATUS bits follow their events within the bounds below, in clk
edges after edge n at which fb_* is sampled for the beat that causes the
event (for a solve, the channel's last beat of the integration, and for
INTEGRATIONS, channel 63's).

=============================================== =================================
register or bit                                 moves
=============================================== =================================
STATUS.OVERRUN set                              by n + 4
STATUS.ARMED cleared and COUNTING set at a      by n + 3
start
INTEGRATIONS, SOLVE_MISS                        by n + 40
SOLVE_FAIL                                      by n + 182
STATUS.SOLVER_BUSY                              set by n + 40, cleared from
                                                n + 180 to n + 186
WEIGHT_SAT, UPDATE_MAX                          from n + 174 to n + 336
OUT_SAT                                         by n + LATENCY + 3
STATUS.ARMED and COUNTING after a write to      within four clk cycles after the
ENABLE                                          write is done in the core
                                                (section 3)
=============================================== =================================

HOLD exists from release 1.3 on, at four lanes only (section 2.1). In
release 1.2 and in the two-lane derivative, CTRL bit 2 reads as zero and
ignores writes.

2.1 Weight hold
---------------

CTRL.HOLD keeps the weights that every partition holds, for example while
the station is calibrated. Integrations, solves and outputs go on, and
outputs are formed with the weights held. HOLD is reset to 0 by rst_n and
kept through presetn.

Each solve's broadcast is either delivered to the partitions or dropped
whole. The decision is taken at the broadcast's first beat. A channel's
broadcast leaves the solver in the cycle that begins 174 clk cycles after
edge n, where n is the edge at which fb_* is sampled for the channel's last
beat of the integration. The decision is taken in that cycle. Here HOLD's
value in a cycle is its value after the clk edge that begins the cycle.

A broadcast is delivered only if HOLD was 0 in every cycle from the one that
begins at the edge at which the integration's first beat is sampled, up to
and including the decision cycle. Otherwise it is dropped, and no
partition's weights or weight-valid map change for it. After HOLD is
cleared, the first weights delivered therefore come from the first
integration that starts after the clear. The condition follows each channel
from its own integration, so channel 63's broadcast, which leaves after the
next integration has begun, is judged on the integration that it comes from.

An update whose broadcast was delivered completes in every partition, with
its weights and weight-valid bit written, within 160 clk cycles after its
decision cycle, whatever HOLD does meanwhile. From then on WEIGHT_DATA reads
the held weights until a broadcast is delivered again.

A dropped broadcast counts as follows.

============= ======================================================
register      effect of a dropped broadcast
============= ======================================================
SOLVE_FAIL    counted as without HOLD, also for a dropped failed solve
SOLVE_MISS    counted as without HOLD
INTEGRATIONS  counted as without HOLD
STATUS        SOLVER_BUSY as without HOLD, until the broadcast ends
WEIGHT_SAT    not counted, since no weights are formed
UPDATE_MAX    no figure taken, since the update never ends
============= ======================================================

A write to CTRL sets HOLD in the core within the write window of section 3.
A decision cycle that begins at or after the pclk edge at which PREADY rises
for that write sees the new value, and one that begins more than 8 clk
cycles before it sees the old value. For a decision cycle in between, the
order is free, and the broadcast may be delivered or dropped. The same window applies to the cycles
that decide a broadcast's integration.

3 APB transfers
===============

The APB slave runs in the pclk domain, and every register lives in the core
domain. Each access phase raises a request, held stable with address, data
and direction, which is synchronized to clk. The core performs the access,
raises an acknowledge and holds read data until the request falls. PREADY
rises for one pclk cycle once the acknowledge has been seen, so every access
has wait states. The bridge then waits for the acknowledge to fall before it
accepts the next access.

A read of WEIGHT_DATA waits for the partition's weight SRAM port, whose
priority is weight former writes, then prefetch reads, then the cache's
reread of a word just written to the prefetched channel, then readback. It
returns the weight as the SRAM holds it at the read. A readback of a channel
whose weights are being rewritten returns the old or the new weight; the
order is free.

Every register write is done in the core at a clk edge within the 8 clk
cycles (62.7 ns) before the pclk edge at which PREADY rises for it.
INT_FRAMES and DIAG_LOAD are sampled at the start of each integration, so a
change during an integration applies to the next. Clearing ENABLE stops
counting in the cycle after the write is done and abandons the integration.
A write to a WC register at the clk edge at which an event would change it
leaves the register at zero.

4 Resets
========

4.1 Core reset (rst_n)
----------------------

rst_n clears every core register: the registers, counters, sequencer,
weight-valid maps, burst sums and pipelines. SRAM contents are kept but
unused, since the weight-valid maps are cleared and the first frame of an
integration writes before it reads. While the core is in reset, including the
two synchronizer cycles after rst_n rises, ``fb_valid`` is ignored and
``bf_valid`` is low. Beats in the pipeline when rst_n falls are lost.

An access whose setup phase is sampled while the core is in reset ends with
at most four wait states, with PSLVERR and read data zero. An access whose
setup phase is sampled less than two clk cycles before rst_n falls is not
performed, and ends with PSLVERR and read data zero. An older access in
flight may have been performed, and then ends either normally, with read
data from before the reset, or with PSLVERR. An access that is waiting for
the core when rst_n falls ends by the sixth rising edge of pclk after the
fall. A write caught by the core reset leaves the core registers at their
reset values.

The bridge sees the core leave reset through a synchronized flag that it
must see for two pclk cycles, so the outcome of an access depends on the
rising edge of pclk that samples its setup phase, as listed below.

=================================================== ==========================
rising edge of pclk that samples the setup phase,   outcome
counted from the first after rst_n rises
=================================================== ==========================
1                                                   PSLVERR
2 to 4                                              PSLVERR or performed
                                                    (depends on the phase of
                                                    clk against pclk)
5 and later                                         performed
=================================================== ==========================

The table holds while the bridge is idle. After presetn the bridge first
waits for the core-busy level to be low (section 4.2), and an access that
arrives in that wait is held until the wait ends. When rst_n rises within
four pclk cycles after presetn, an access whose setup phase is sampled at
edge 1 can be held in that wait until the core is seen out of reset, and is
then performed, so its outcome is PSLVERR or performed. The same wait can
hold an access whose setup phase is sampled while the core is in reset
beyond four wait states.

4.2 APB reset (presetn)
-----------------------

presetn clears only the APB state machine, the request and the bridge's copy
of the read data. The address, data and direction registers of the request
and the core's read-data register have no reset, so a reset on one side never
changes what the other side is reading. While presetn is low PREADY is low.
The core registers and the stream are not affected. The APB master is reset
with presetn, so no access phase is held through it.

A write caught by presetn is done whole if the core saw the request before it
fell, otherwise not at all. Software reads the register back to know which.
presetn is released through a two-flop synchronizer: the bridge's own reset
ends just after the second rising edge of pclk that follows the rise of
presetn. A setup phase sampled at the first or the second of these edges is
therefore missed, and that access ends with PSLVERR. An access whose setup
phase is sampled at the third edge or later waits until the synchronized
core-busy level has been low for two pclk cycles, so that the core has ended
any access it took before the reset, and is then performed.

4.3 Minimum reset length
------------------------

Each reset must be held low for at least 160 ns. The figure covers, for
rst_n, the two-flop synchronizer and the partition retiming register
(3 x 7.843 ns) and the reset-state flag reaching the pclk side (2 x 20 ns),
76 ns in all. For presetn it covers the request falling on the clk side
(2 x 7.843 ns plus one cycle) and the core-busy level returning to pclk
(3 x 20 ns), 84 ns in all. Both resets may be applied together.
