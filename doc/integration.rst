.. ============================================================================
.. integration.rst : notes for chip integration
.. ============================================================================

===============================
vsetin-rfi integration notes
===============================

1 Hand-off views
================

The block is delivered as a hardened top level, ``vsetin_rfi``, that contains
four copies of the hardened partition ``rfi_partition``. ``make handoff``
collects the views of each level from the layout and view targets into
``build/handoff/LEVEL/``, with a manifest that gives the sha256 of each file,
the commit and whether the work tree was clean. The views of each level and
the check that reads each one are listed below.

============ ===================== ==============================================
view         file                  checked by
============ ===================== ==============================================
GDS          LEVEL.gds             sign-off of the level (deck DRC and LVS)
LEF abstract LEVEL.lef             partition: sign-off of the top; top: none
Liberty      LEVEL_CORNER.lib      partition: sign-off timing of the top;
                                   top: none
netlist      LEVEL.v               own checks (scan shift, reset, flat timing)
                                   and the SDC read-back
SPEF         LEVEL_CORNER.spef     SDC read-back
SDC          LEVEL_MODE_CORNER.sdc SDC read-back
============ ===================== ==============================================

CORNER is slow, typ or fast and MODE is func or shift. Each Liberty view is
written in a session of its own for its corner, from an SDC without driving
cells, so the fast view carries fast clock-to-output delays. Each corner's
SPEF is the layout flow's extraction with its capacitance scaled for the
corner (1.12 slow, 1.0 typical, 0.88 fast, in the SPEF's capacitance unit).
The top's GDS contains the partition's GDS by reference.

The top is laid out and signed off with the partition as a macro: its
abstract for placement and routing, its Liberty view of each corner for
timing and its GDS for DRC and LVS. The flat timing check (``make
flat-timing``) times the top with the partition's netlist and SPEF instead.

Each SDC stands alone, so it reads no other file and no environment
variable. It holds the clocks, the case analysis of its mode, derates,
drivers, loads and the exceptions with their reasons. Each port delay is
the budget of section 3 plus the clock arrival of the final layout at that
corner, taken at the register nearest the mean arrival, early for ``-min``
and late for ``-max``. flow/handoff_sdc.tcl writes the files from the
constraints that the sign-off reads.

``make handoff-check`` reads each SDC back on the level's netlist and the
hand-off SPEF of its corner, the top with the partition's Liberty views, and
holds the worst slack of each kind of path (registers, outputs, recovery and
removal) to the last whole sign-off run within 5 ps. On the layouts of that
run it fails, because the sign-off extracts the layout afresh and its
parasitics differ from the hand-off SPEF. ``make handoff-check`` found the
worst hold slack of the partition 50 ps and the output setup slack of the
top 338 ps away from the sign-off figures, both at the slow corner. With the
clock arrival taken from the sign-off's extraction (``SPEF`` set for
flow/handoff_sdc.tcl) and ``make handoff-check HANDOFF_PARASITICS=signoff``,
every figure of both levels, modes and corners agrees within 0.5 ps.

2 Clocks and resets
===================

``clk`` enters on the west edge in the middle of the partition stack and
``pclk`` on the south edge. The two clocks are asynchronous, and the only
crossings inside the block are the APB handshake and the reset-state flags.
The filterbank and the beamformer must be balanced to a core clock insertion
of 5.1 ns at the slow corner (vsetin-rfi block specification, section 7.3).
In the signed-off layout (runs/top_closure, run 9) the block's port
registers are clocked at 4.51 to 4.72 ns at the slow corner, ahead of the
4.8 to 5.0 ns that the specification plans, and a bf output then misses
hold by 0.086 ns against a neighbour clocked at 5.1 ns. The layout that
the current scripts build (runs/integration_closure, run 12, not yet
signed off) clocks them at 4.85 to 4.99 ns, and the project's flat check
times fb_* and bf_* against a neighbour clock at 5.1 ns (slow) and
2.13 ns (fast): in run 12 every slack was positive, the smallest being
bf hold at +0.171 ns (fast). The port budgets below are met at sign-off
with the block's own clock arrival.

``rst_n`` and ``presetn`` are asynchronous, active low and must be held for
at least 160 ns. Each can be applied alone (vsetin-rfi interface
specification, section 4).

3 Port timing
=============

The port budgets below are the specification's and are counted from the
mean clock arrival at the block's port registers.

============== ======== =============== ===============
ports          clock    input delay     output delay
============== ======== =============== ===============
fb_*           clk      3.5 ns          none
bf_*           clk      none            3.1 ns
apb_*          pclk     9.0 ns          8.0 ns
scan_*         clk      9.0 ns          8.0 ns
============== ======== =============== ===============

Inputs are taken as driven by sg13g2_buf_2 and outputs load 20 fF.

4 Power
=======

The top's supply pins are TopMetal2 straps, VDD and VSS, which carry power
only. They must be fed at both ends from the chip grid. The static IR drop of
1.5% allowed inside the block assumes this feed, and the remaining 1.5% of
the 3% budget belongs to the chip grid above it.

5 Test
======

Scan uses ``scan_en``, ``scan_mode``, ``scan_in[8:0]`` and ``scan_out[8:0]``.
Chains 0 to 7 are in the core domain (two through each partition) and chain
8 holds the pclk domain. scan_mode must be high for the whole of a scan test,
because it bypasses the reset synchronizers. scan_out is low whenever
scan_mode is low.
