======================
sky130 reference build
======================

The RTL of the design, with the sky130 SRAM and clock gate wrappers, was
synthesized by the same script as the IHP levels, flat, with
``sky130_fd_sc_hd`` at ``ss_100C_1v60`` and the typical Liberty of
``sky130_sram_2kbyte_1rw1r_32x512_8``, the only one that the kit ships.

============================ =============
figure                       value
============================ =============
cells                        154,017
registers                    27,728
SRAM macros                  26 (two a memory)
area with macros             8,912,350 um2
unmapped cells               none
estimate at 7.843 ns         0.58 ns short
============================ =============

The latest path runs from the solver's operand select
(``u_solver.select_q``) into the first stage of a multiplier. The reference
is held to a clean synthesis only and is not laid out, so the miss stands.
