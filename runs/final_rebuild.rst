.. ============================================================================
.. final_rebuild.rst : both levels rebuilt from a clean clone, own checks
.. ============================================================================

==========================================
Final rebuild and the project's own checks
==========================================

Both levels were rebuilt from a clean clone at commit b2684ee, which holds
the scan fix that keeps every SRAM read register out of the chains. Synthesis
to fill took 2 min 19 s for both levels at six threads, and the views 20 s.
The project's own checks then ran on the routed netlists.

================================ ============================================
check                            result
================================ ============================================
scan shift, partition            both chains pass, 96 bits each
scan shift, top                  chains 0 to 8 pass (3,357 to 3,359 flops,
                                 chain 8 with 86), 0 wrong bits
control outputs after reset      known at both levels, seed 1
flat setup, func slow            +0.149 ns (recovery at the output stage)
flat hold, func slow and fast    +0.145 ns and +0.082 ns
clock insertion, slow            4.980 ns, limit 5.1 ns
clk skew, slow and fast          1.371 ns and 0.689 ns, limit 0.8 ns (fails)
pclk skew, slow                  0.019 ns over its 94 registers
================================ ============================================

The skew runs from the partitions' SRAM clock pins at 3.61 ns to the solver's
registers at 4.98 ns. The partition's own tree holds its SRAMs early of its
registers, and the top's tree reaches its south band late, so neither level
meets the windows of the specification's section 7.3 alone. Only the flat
check sees this, and it stays listed as open.

The partition's sign-off on this rebuild passed every check except the
record of figures, because the clone's runs/signoff.csv predated the last
recorded run. The top was not signed off again on this rebuild; its figures
in the README come from runs/top_signoff on the layout before the scan fix.
The flat timing read the flow's own extraction, not the sign-off corners.
