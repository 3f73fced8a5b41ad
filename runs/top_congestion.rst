=================================
Top floorplan against congestion
=================================

The first top floorplan followed the plan: a south band 240 um tall, a west
strip of 120 um, an east strip of 30 um, channels of 10 um and the refcov
SRAM at x = 600 um. Each step below was judged at global route, from the
same netlists, with the partition's abstract blocking Metal1 to TopMetal1.

1 Steps
=======

The table lists the overflow after each step. An edge is a gcell edge with
more demand than tracks.

=== ============================================================= ========== =============
#   change                                                        overflow   die (mm2)
=== ============================================================= ========== =============
1   plan floorplan                                                62,238     7.57
2   fences for the strips and the south band                      no place   7.57
3   port registers by their pins, channels closed to routing      70,214     7.60
4   west strip 200 um                                             44,789     7.78
5   south band 320 um                                             11,236     8.06
6   east strip 64 um, SRAM pin halo 12 um                         10,687     8.09
7   partition outline at 63% of its free area (new abstract)      11,722     7.19
8   refcov SRAM at the east end of the band                       107        7.19
=== ============================================================= ========== =============

2 Diagnosis
===========

Step 1 overflowed on Metal2 (98.9% used) and Metal4, in three places: the
east strip, where the placer had put refcov and solver cells
(``u_refcov.product[0][0][3]`` was among the crowded nets at x = 3300 um);
the west strip, which carries the references from the middle of the west
edge down to refcov, the inverse from the solver up to the four partitions
and the readback data down again, about 350 vertical wires; and the south
band below the SRAM.

Fences (step 2) failed: the placer closes a region that holds cells to all
others, so tree and repair buffers had no rows (GPL-0301), and an exclusive
east strip left its registers' clock buffers outside it (setup -5.1 ns after
the tree).

Closing the channels (step 3) sent the long west-to-east nets into the
south band, which then showed the west strip's shortage in full. Widening
the west strip and the south band (steps 4 and 5) removed most of it. The
last crowd sat under the refcov SRAM, between its 140 pins, its read
registers and the APB pins; at the east end of the band (step 8) the SRAM is
clear of the APB pins and of the wires from the west strip.

3 Result
========

With step 8 the top routed in 6 s with no violation, after one fix: three
APB pins on the south edge shorted to the via stack that a TopMetal1 strap
drops to the edge rail, so the south pins now keep 4 um clear of every
strap.

=================== ============ ============
figure              step 1       step 8
=================== ============ ============
overflow (tracks)   62,238       107 (562 after repair)
setup at groute     -0.71 ns     +0.48 ns
hold at groute      -0.98 ns     +0.11 ns
router violations   not routed   0
=================== ============ ============

The die is 3274 x 2196 um, 7.19 mm2, against the specification's 7 mm2.
