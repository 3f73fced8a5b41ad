============================
Equivalence of the netlists
============================

Each level's routed netlist (``layout/final.v``, with scan flip-flops,
stitched chains, clock trees and repair cells) was proved equal to its RTL
by ``make equivalence-LEVEL``: the reference comes from the RTL, the scan
outputs are taken off both designs, scan_en and scan_mode are held low, and
the synthesis stages guide the search.

============== =========================== ============================
level          verdict                     time
============== =========================== ============================
rfi_partition  EQUIVALENT (exit 0)         22 s
vsetin_rfi     EQUIVALENT (exit 0)         about 1 minute, partitions as boxes
============== =========================== ============================

The partition's register check in sign-off had failed on 304 registers of
the weight former while this proof passed; that module is listed as
retimed in the partition's configuration.
