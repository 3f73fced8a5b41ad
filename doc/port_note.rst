.. ============================================================================
.. port_note.rst : sky130 to IHP SG13G2 port figures
.. ============================================================================

=====================
vsetin-rfi port note
=====================

1 Design
========

vsetin-rfi moved from sky130 to IHP SG13G2. The same RTL builds for both
kits. Only the two kit wrappers differ: ``rfi_sram_512x64`` and
``rfi_clock_gate`` have a variant for each kit in ``rtl/ihp/`` and
``rtl/sky130/``, with identical cycle behaviour. The IHP build is the product
and is laid out as a top level with four copies of a hardened partition. The
sky130 build is a synthesized reference only.

2 Memories
==========

Each of the 13 memories is a 512 x 64 single-port SRAM behind
``rfi_sram_512x64``. The macros of each kit are listed below.

============ ====================================== ========== ============
kit          macro                                  per memory macros
============ ====================================== ========== ============
IHP SG13G2   RM_IHPSG13_1P_512x64_c2_bm_bist        1          13
sky130       sky130_sram_2kbyte_1rw1r_32x512_8      2          26
============ ====================================== ========== ============

The sky130 macro is 32 bits wide, so a memory takes two, read and written
through the 1RW port. The sky130 macro gives read data after the falling
edge and the IHP macro at the next rising edge. Both wrappers register the
macro output at the edge after a read, so the same testbench passes with
either kit's models.

3 Synthesis figures
===================

Both builds were synthesized by the same script at the slow corner of their
kit (IHP slow_1p08V_125C, sky130 ss_100C_1v60). The IHP figures count the
partition once for each of its four copies. They are taken before scan
insertion, the clock tree and repair.

=========================== ============= ============= ========================
figure                      IHP SG13G2    sky130        run
=========================== ============= ============= ========================
cells                       151,142       170,692       run 32
registers                   27,732        27,728        run 32
cells                       151,280       168,598       run 35
registers                   27,778        27,774        run 35
SRAM macros                 13            26
unmapped cells              none          none
slack at 7.843 ns (est.)    -1.35 ns      -0.15 ns      run 32
=========================== ============= ============= ========================

The figures come from the synthesis of release 1.1 (run 32, commit
c461b65), which gave 31,384 cells in each partition and 25,606 in the top,
151,142 in the whole block. Release 1.2 (run 33) synthesized the same
partition and a top of 25,789 cells against the partition's newer timing
view, 151,325 in all, with the same sky130 count. After layout, the same run holds 39,482
placed cells in each partition and 38,477 in the top, 196,405 in the whole
block (release 1.0.1: 151,047 and 208,767). The partition is mapped at the
balanced goal and the top for speed. Release 1.3.1 (run 35, commit
8d1054d) synthesized the mended RTL with the weight hold to 31,361 cells
in each partition and 25,836 in the top, and the sky130 reference of the
same RTL to 168,598 cells with 26 macros and no unmapped cell. The sky130 figures come from one flat
synthesis of the same RTL in the same run. The IHP slack is the
partition's worst estimated slack; the sky130 figure is the estimated
period of 7.99 ns against 7.843 ns. Cells are counted as sign-off counts
them, without the SRAM macros, which have a row of their own, and without
the top's four partition instances.

The two-lane derivative (block specification, section 9) was synthesized
on both kits from the same RTL with the two-lane lanes package. Its
figures are listed below, counted as above, from the derivative's first
full pass (build d2) and from release 1.2 (run 33), whose top was
synthesized against the partition's newer timing view.

=========================== ============= ============= ========================
figure, two lanes           IHP SG13G2    sky130        run
=========================== ============= ============= ========================
cells                       125,590       145,380       derivative, build d2
cells                       125,665       145,380       run 33
cells                       126,226       147,260       run 35
SRAM macros                 13            26
unmapped cells              none          none
=========================== ============= ============= ========================

The IHP figures count 25,013 cells in each partition (25,135 in run 35),
and 25,538 (d2), 25,613 (run 33) and 25,686 (run 35) in the top. Sign-off
passed the sky130 reference's design, bench and size checks at two lanes in
all three runs.

The slack figures are synthesis estimates with ideal clocks, before repair.
The IHP levels are timed again in the layout (runs/). The sky130 build is held
only to a clean synthesis, and the kit's SRAM view is typical only, so its
timing figure is an estimate.

4 Testbench on both kits
========================

The testbench passes all 12 runs unchanged on the RTL with either kit's
wrappers and models, on the IHP netlists at sign-off, and on the sky130
synthesized netlist (runs/sky130_reference). For the sky130 netlist the
kit's flop cells are replaced by nonblocking models in the simulation
(tb/sky130_fd_sc_hd_flops.v), because the Verilator build runs the kit's
flop primitives as blocking updates.
