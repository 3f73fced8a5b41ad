====
Runs
====

Each run that decided something has a record beside this file. Slack is in
ns at the slow corner (hold at the fast corner for sign-off runs), from the
flow's own timing unless the stage is sign-off. Overflow is the global
router's, in tracks; DRC counts the router's violations after the last
detailed routing, or the sign-off deck's markers.

===================================== ============ ======== ======= ======== ========== ======= ==============
record                                stage        WNS      TNS     hold     overflow   DRC     area
===================================== ============ ======== ======= ======== ========== ======= ==============
01_first_synthesis                    synthesis    -1.141   -149.8  n/a      n/a        n/a     976,984 um2
partition_congestion (before)         groute       +0.53    0       +0.10    384        n/a     1.550 mm2 die
partition_congestion (after)          detail route +0.56    0       +0.10    0          0       1.550 mm2 die
partition_clock_tree                  cts          +0.53    0       +0.10    n/a        n/a     1.550 mm2 die
partition_signoff (first)             sign-off     +0.068   0       +0.068   1          0       1.574 mm2 die
partition_signoff (PASS)              sign-off     +0.655   0       +0.040   7          0       1.377 mm2 die
top_congestion (step 1)               groute       -0.71    -31.5   -0.98    62,238     n/a     7.57 mm2 die
top_congestion (step 8)               detail route +0.41    0       +0.11    562        0       7.19 mm2 die
top_timing (run 1)                    sign-off     -0.80    n/a     -0.32    n/a        n/a     7.19 mm2 die
top_timing (run 3)                    sign-off     -0.23    n/a     -0.05    455        0       7.19 mm2 die
top_timing (run 7)                    sign-off     -0.244   -2.44   +0.02    484        0       7.19 mm2 die
top_signoff                           sign-off     -0.244   -2.44   +0.111   484        0       7.19 mm2 die
sky130_reference                      synthesis    -0.58    n/a     n/a      n/a        n/a     154,017 cells
sky130_reference (frozen RTL)         synthesis    -0.48    n/a     n/a      n/a        n/a     168,413 cells
final_rebuild                         flat (own)   +0.149   0       +0.082   n/a        0       7.19 mm2 die
top_closure (run 1)                   sign-off     +0.028   0       +0.198   n/a        n/a     7.19 mm2 die
top_closure (run 2)                   sign-off     -0.004   -0.004  +0.177   n/a        n/a     6.993 mm2 die
top_closure (run 5)                   sign-off     +0.266   0       +0.084   738        n/a     6.993 mm2 die
top_closure (run 7)                   sign-off     +0.199   0       +0.157   n/a        n/a     6.993 mm2 die
partition_signoff (balanced, PASS)    sign-off     +0.733   0       +0.065   n/a        0       1.347 mm2 die
top_closure (run 8, PASS)             sign-off     +0.485   0       +0.190   798        0       6.993 mm2 die
top_closure (run 9, PASS, clean)      sign-off     +0.436   0       +0.036   631        0       6.993 mm2 die
integration_closure (run 12)          detail route +0.545   0       +0.201   174        0       6.993 mm2 die
integration_closure (run 28)          detail route +0.550   0       +0.201   457        0       6.993 mm2 die
release_signoff (run 29, partition)   sign-off     +0.718   0       +0.104   1          0       1.347 mm2 die
release_signoff (run 29, top, PASS)   sign-off     +0.557   0       +0.177   457        0       6.993 mm2 die
eco_supply (run 30, partition)        sign-off     +0.718   0       +0.104   1          0       1.347 mm2 die
eco_supply (run 30, top, PASS)        sign-off     +0.557   0       +0.177   457        0       6.993 mm2 die
area_power (x1, partition)            detail route +0.593   0       +0.091   1          0       39,318 cells
area_power (x1, top)                  detail route +0.514   0       +0.066   456        0       36,166 cells
area_power (v1, partition)            detail route +0.657   0       +0.089   1          0       39,066 cells
area_power (v1, top)                  detail route +0.307   0       +0.074   866        0       37,299 cells
area_power (v2, top)                  detail route -0.102   -0.118  +0.062   2595       0       37,198 cells
area_power (run 32, partition)        sign-off     +0.457   0       +0.097   1          0       1.347 mm2 die
area_power (run 32, top, PASS)        sign-off     +0.305   0       +0.074   883        0       6.993 mm2 die
derivative_l2 (d1, partition)         detail route +0.485   0       +0.064   6          0       1.234 mm2 die
derivative_l2 (d1, top)               detail route +0.725   0       +0.057   348        0       6.474 mm2 die
derivative_l2 (x39, top)              groute       +0.480   0       +0.067   1          n/a     6.474 mm2 die
derivative_l2 (d2, partition)         sign-off     +0.556   0       +0.122   0          0       1.234 mm2 die
derivative_l2 (d2, top)               sign-off     +0.599   0       +0.063   1          0       6.474 mm2 die
release_1_2 (e1 to e9, tops)          groute       n/a      n/a     n/a      0 to 28    n/a     see section 5
release_1_2 (run 33, partition)       sign-off     +0.648   0       +0.078   0          0       1.347 mm2 die
release_1_2 (run 33, top, PASS)       sign-off     +0.654   0       +0.057   1          0       6.993 mm2 die
release_1_2 (run 33, partition_l2)    sign-off     +0.514   0       +0.090   0          0       1.234 mm2 die
release_1_2 (run 33, top_l2, PASS)    sign-off     +0.715   0       +0.069   0          0       6.474 mm2 die
release_1_3 (run 34, ECO top, PASS)   sign-off     +0.654   0       +0.057   1          0       6.993 mm2 die
release_1_3_1 (run 35, partition)     sign-off     +0.700   0       +0.098   0          0       1.347 mm2 die
release_1_3_1 (run 35, top, PASS)     sign-off     +0.756   0       +0.057   0          0       6.993 mm2 die
release_1_3_1 (run 35, partition_l2)  sign-off     +0.401   0       +0.050   0          0       1.234 mm2 die
release_1_3_1 (run 35, top_l2, PASS)  sign-off     +0.752   0       +0.067   1          0       6.474 mm2 die
===================================== ============ ======== ======= ======== ========== ======= ==============

The layout pictures beside this file (vsetin_rfi_layout.png,
rfi_partition_layout.png and their _l2 twins) show the layouts of release
1.3.1, run 35, drawn by flow/picture.tcl with the cells coloured by unit.
eco_edge_before.png and eco_edge_after.png show the metal stack at the
south end of one of the top's VSS straps in releases 1.0 and 1.0.1, drawn
by a script of commit a2e7c0a.
