.. ============================================================================
.. README.rst : weight hold ECO of release 1.3
.. ============================================================================

=======================
Weight hold ECO (1.3)
=======================

1 Contents
==========

Release 1.3 added the weight hold (CTRL.HOLD) to release 1.2's routed
four-lane top as a functional ECO. The files that built, checked and
signed it off are kept as they ran. They are listed below.

==================================== ==========================================
file                                 contents
==================================== ==========================================
eco/\*.patch                         RTL, model, testbench and case changes,
                                     applied in name order to a copy of the
                                     sources
flow/eco.tcl                         ECO stage on the routed top
flow/settings_vsetin_rfi_eco.tcl     settings of that stage
flow/eco_picture.tcl                 close view of the added cells
signoff/vsetin_rfi-eco.toml          sign-off configuration of the ECO top
designs/vsetin_rfi_eco.json          design description of the patched
designs/vsetin_rfi_eco_sky130.json   sources, IHP and sky130
==================================== ==========================================

The present build does not use these files. The weight hold is part of
the RTL at four lanes, every level is laid out from the sources, and the
patches no longer apply to them.

2 Running the ECO
=================

The ECO ran at commit c6235b0 (release 1.3), on release 1.2's routed top,
which that commit's Makefile rebuilds first. It is run again from a
checkout of that commit with the targets of its Makefile::

    git checkout c6235b0
    make eco
    make signoff
    make handoff

``make eco`` applies the patches to a copy of the sources, synthesizes
it again and runs the ECO stage with its views and pictures. ``make
signoff`` signs off the partition, release 1.2's top, the ECO top and the
sky130 reference and runs the own checks, and ``make handoff`` writes the
release 1.3 hand-off set (the partition and the ECO top).
