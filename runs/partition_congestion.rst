===========================================
Partition congestion west of the SRAM strip
===========================================

The first global route of the partition ended with 384 tracks of overflow
on 161 gcell edges, all vertical, in the 50 um gap between the west edge and
the first SRAM, above the logic band:

::

    Metal2   95508   43860   45.92%   0 /  6 / 326
    Metal4  232297   69177   29.78%   0 /  2 /  58
    violation type: Vertical congestion
      srcs: net:inv_data_q[20] ... net:ref_q[0] net:ref_q[30] ...
      bbox = (21.6000, 295.2000) - (28.8000, 302.4000)

The placer had put input registers (``ref_q``, ``inv_data_q``) in the gap,
above the band that holds the pins, so their wires ran up a column 50 um
wide.

The blockage over the SRAM strip now starts at the west edge, so every cell
sits in the logic band or east of the strip.

================= ======== =======
figure            before   after
================= ======== =======
overflow (tracks) 384      0
setup at groute   +0.53    +0.59
================= ======== =======
