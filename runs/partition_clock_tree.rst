======================================
Partition clock trunk and tree balance
======================================

The partition clock enters at the west pin and runs along the middle of the
logic band on a trunk balanced in x: a root buffer at the pin, one buffer at
the middle, two at the quarters and four taps at the eighths, on Metal4 and
Metal5 under a double-width rule. The tree builder then builds a tree below
each tap and below each clock gate.

1 Before
========

The leaf trees come out balanced each on its own. The 31 clock gates of the
partition sit on the tap trees, so a gated register is later by the gate
and its own tree. Registers spread over 1.1 ns at the slow corner:

::

    slow flops 5607 min 0.577 mean 1.125 max 1.682

The stock tree of the tool over the whole clock gave 1.37 to 1.65 ns, a
spread of 0.28 ns, but builds its own trunk from the pin.

2 Fix
=====

Each clock gate and each SRAM clock pin gets a driver of its own on the tap's
input net, outside the leaf trees, grouped under hub buffers to keep the
fanout limit of 8. After the trees are built, a chain of delay cells at the
root lifts the latest tree to the target, and each early tap tree, gate tree
and SRAM driver gets a chain of its own, sized from the measured mean in up
to four rounds that each fill 85% of the deficit.

========================= ===================== =====================
figure                    trees on their own    balanced
========================= ===================== =====================
register latency (slow)   0.58 to 1.68 ns       3.15 to 3.42 ns
SRAM clock pins           balanced with flops   2.93 to 2.96 ns
setup after the tree      +0.43 ns              +0.53 ns
========================= ===================== =====================

The first sign-off run failed the fanout limit on the trunk, where
27 gate and SRAM drivers hung on one net; the hub buffers fixed that.

3 Calibration
=============

The target is set on estimated wires. Sign-off measured a mean of 3.67 ns
against a target of 3.35 ns, so the target is now 3.1 ns, for about 3.4 ns
at sign-off.
