.. ============================================================================
.. integration.rst : notes for chip integration
.. ============================================================================

===============================
vsetin-rfi integration notes
===============================

1 Hand-off views
================

The block is delivered as a hardened top level, ``vsetin_rfi``, that contains
four copies of the hardened partition ``rfi_partition``. ``make views``
builds the views listed below into ``build/``.

=================== ===================================== ==========================================
view                top                                   partition
=================== ===================================== ==========================================
GDS                 build/vsetin_rfi/final.gds            build/rfi_partition/final.gds
LEF                 build/vsetin_rfi/views/vsetin_rfi.lef build/rfi_partition/views/rfi_partition.lef
Liberty             build/vsetin_rfi/views/               build/rfi_partition/views/
                    vsetin_rfi_CORNER.lib                 rfi_partition_CORNER.lib
netlist             build/vsetin_rfi/layout/final.v       build/rfi_partition/layout/final.v
SPEF                build/vsetin_rfi/layout/              build/rfi_partition/layout/
                    final_CORNER.spef                     final_CORNER.spef
SDC                 constraints/vsetin_rfi.sdc            constraints/rfi_partition.sdc
=================== ===================================== ==========================================

Each Liberty view is written in a session of its own for its corner, from an
SDC without driving cells, so the fast view carries fast clock-to-output
delays. CORNER is slow, typ or fast. Each corner's SPEF is the extraction
with its capacitance scaled for the corner (1.12 slow, 1.0 typical, 0.88
fast, in the SPEF's capacitance unit), and final.spef beside them is the
extraction as made. The top's GDS contains the partition's GDS by
reference.

2 Clocks and resets
===================

``clk`` enters on the west edge in the middle of the partition stack and
``pclk`` on the south edge. The two clocks are asynchronous, and the only
crossings inside the block are the APB handshake and the reset-state flags.
The filterbank and the beamformer must be balanced to a core clock insertion
of 5.1 ns at the slow corner (vsetin-rfi block specification, section 7.3).
In the delivered layout the block's port registers are clocked at 4.51 to
4.72 ns at the slow corner, ahead of the 4.8 to 5.0 ns that the
specification plans, so a neighbour balanced to 5.1 ns sees up to 0.59 ns
of skew at the ports. The port budgets above are met at sign-off with the
block's own clock arrival.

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
