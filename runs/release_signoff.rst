.. ============================================================================
.. release_signoff.rst : whole sign-off of release 1.0
.. ============================================================================

=============================
Release sign-off run (run 29)
=============================

1 Run
=====

Run 29 is the whole sign-off of commit 55ed0a0 from a clean checkout,
built from an empty build folder with eight layout threads::

    git clone vsetin-rfi clean && cd clean
    ln -s /var/cache/vsetin-rfi/final build
    make THREADS=8 signoff
    signoff run signoff/rfi_partition.toml --release --out build/signoff/rfi_partition_release
    signoff run signoff/vsetin_rfi.toml --release --out build/signoff/vsetin_rfi_release

``make signoff`` synthesized and laid out both levels and the sky130
reference, ran the sign-off command on both levels with ``--record``
(runs/signoff.csv holds the figures), judged the sky130 reference on
design, bench and size, and ran the project's own checks. The release runs
followed on the same build and compared their figures with that record.
The layouts are those of scratch run 28 (runs/integration_closure), and the
top's final DEF of the two builds is identical byte for byte.

2 Verdicts
==========

The verdicts of the sign-off command are listed below. Not applicable
means that the check had nothing to judge: the lock copy is compared by CI,
no view is frozen or rebuilt, no fault is listed, and the recording run
writes the record rather than compare it.

=================== =================== ========================================
run                 verdict             checks
=================== =================== ========================================
rfi_partition       SIGNOFF PASS        28 passed, 6 not applicable
rfi_partition,      SIGNOFF PASS        29 passed, 5 not applicable (record
release                                 compared)
vsetin_rfi          SIGNOFF PASS        29 passed, 5 not applicable
vsetin_rfi, release SIGNOFF PASS        30 passed, 4 not applicable (record
                                        compared)
sky130 reference    SIGNOFF PARTIAL     design, bench and size passed, the rest
                                        not run (a synthesized reference)
=================== =================== ========================================

3 Figures
=========

The figures below are those of the recording runs (report.json of each
level).

================================ ================ ================
figure                           rfi_partition    vsetin_rfi
================================ ================ ================
setup slack, func, slow          +0.718 ns        +0.557 ns
setup slack, func, typical       +2.686 ns        +2.520 ns
setup slack, func, fast          +3.630 ns        +3.034 ns
setup slack, shift, slow         +30.682 ns       +1.289 ns
hold slack, func, slow           +0.250 ns        +0.578 ns
hold slack, func, typical        +0.161 ns        +0.308 ns
hold slack, func, fast           +0.104 ns        +0.177 ns
hold slack, shift, fast          +0.104 ns        +0.177 ns
synthesized cells                31,341           25,683
placed cells                     41,013           44,715
registers                        5,765            4,672
die area                         1.347 mm2        6.993 mm2
cell area, standard cells        0.707 mm2        0.690 mm2
utilization                      85.9%            89.1%
wire length                      2.09 m           2.97 m
router violations, deck DRC      0, 0             0, 0
power (workload)                 41.8 mW          211.7 mW
static IR drop                   0.103%           0.331%
line and branch coverage         99.4%, 99.3%     99.8%, 99.5%
mutants killed                   90%              100%
================================ ================ ================

The top's cell counts do not include the partitions. The whole block
holds 25,683 + 4 x 31,341 = 151,047 synthesized cells and 44,715 + 4 x
41,013 = 208,767 placed cells, as sign-off's placed cell figure counts
them. The top's power counts each partition with the 41.84 mW of its own
run. Global routing of the top ended with an overflow of 457 tracks on 404
edges before detailed routing, which ended with no violation; the
partition's overflow was 1 track.

4 Own checks
============

The project's own checks ran on the same build after the sign-off
commands, with the results below (build/checks and the run's log).

================================ ========================================================
check                            result
================================ ========================================================
scan shift                       11 chains traced (2,794 and 2,795 flops in the
                                 partition, 3,357 to 3,359 in the top's core chains, 86
                                 in chain 8) and 96 bits shifted through each, no bit
                                 wrong
reset                            every control output known within 64 cycles of reset
                                 at both levels
flat timing, func, slow          setup +0.549 ns, hold +0.260 ns, insertion 5.005 ns,
                                 skew 0.688 ns, clock-path slew 0.317 ns over 45,893 pins
flat timing, func, fast          setup +3.130 ns, hold +0.106 ns, skew 0.335 ns,
                                 clock-path slew 0.160 ns
flat timing, shift               setup +1.366 ns (slow), hold +0.106 ns (fast), same
                                 clock figures
ports against neighbours         smallest slack bf hold +0.386 ns (slow, 5.1 ns) and
                                 +0.270 ns (fast, 2.13 ns); fb hold +1.402 and
                                 +0.547 ns
hand-off read-back               first FAIL, up to 87 ps apart on the flow's SPEF; then
                                 114 of 114 figures within 0.5 ps on sign-off's
                                 extraction (commit 648db07)
integration tables               pins, straps and SRAM ties read, no mismatch
================================ ========================================================

The clock figures at the slow corner are listed below (mid arrivals).

============================== ==================
sinks                          arrival (ns, slow)
============================== ==================
fb port registers              4.847 to 4.902
bf port registers              4.739 to 4.815
partition SRAM clock pins      4.318 to 4.411
latest clk sink                5.005
============================== ==================

The beamformer port registers lie up to 0.06 ns before the window of 4.80
to 5.00 ns of the specification's section 7.3, which is a target; the
binding insertion, skew and neighbour checks pass.

5 Worst paths
=============

The five worst setup and hold paths of each level, mode and corner are
listed below with the two largest stage delays of each data path. The top
is timed with the partition's Liberty views, so a path from a partition
shows the partition's whole arc as one stage.

.. generated by scripts/path_summary.py from build/signoff/rfi_partition

rfi_partition, func, fast_1p32V_m40C, setup:

========== ==================================== ================== ==========================================================================================
slack (ns) start                                end                largest stage delays (ns)
========== ==================================== ================== ==========================================================================================
+3.630     u_weight_cache.rbk_data[9]$_DFF_PP0_ rbk_data[9]        rebuffer5580 (dlygate4sd3_1) 0.477, u_weight_cache.rbk_data[9]$_DFF_PP0_ (sdfrbpq_1) 0.241
+3.645     smp_valid                            u_ref_gate.u_cell  _25808_ (or4_1) 0.212, max_cap7365 (buf_2) 0.205
+3.693     u_weight_cache.rbk_data[6]$_DFF_PP0_ rbk_data[6]        rebuffer5579 (dlygate4sd2_1) 0.337, rebuffer1663 (dlygate4sd2_1) 0.276
+3.709     smp_valid                            ref_q[1]$_DFF_PP0_ _37181_ (inv_2) 0.250, rebuffer5601 (buf_2) 0.181
+3.723     u_weight_cache.rbk_data[5]$_DFF_PP0_ rbk_data[5]        rebuffer1660 (dlygate4sd3_1) 0.511, rebuffer1662 (inv_2) 0.235
========== ==================================== ================== ==========================================================================================

rfi_partition, func, fast_1p32V_m40C, hold:

========== ============================================ =========================================== ===========================================================================================
slack (ns) start                                        end                                         largest stage delays (ns)
========== ============================================ =========================================== ===========================================================================================
+0.104     g_subtract[1].u_lane.acc_re[0][22]$_DFF_PP0_ out_data[35]$_DFF_PP0_                      g_subtract[1].u_lane.acc_re[0][22]$_DFF_PP0_ (sdfrbpq_1) 0.193
+0.106     u_weight_former.g_q[6].q_beat[1]$_DFF_PP0_   u_weight_former.g_q[7].q_beat[1]$_DFF_PP0_  u_weight_former.g_q[6].q_beat[1]$_DFF_PP0_ (sdfrbpq_1) 0.129
+0.109     u_weight_former.g_q[3].q_beat[4]$_DFF_PP0_   u_weight_former.g_q[4].q_beat[4]$_DFF_PP0_  u_weight_former.g_q[3].q_beat[4]$_DFF_PP0_ (sdfrbpq_1) 0.133
+0.112     u_weight_former.g_q[0].q_beat[43]$_DFF_PP0_  u_weight_former.g_q[7].q_beat[10]$_DFF_PP0_ u_weight_former.g_q[0].q_beat[43]$_DFF_PP0_ (sdfrbpq_1) 0.135
+0.112     u_weight_former.weight_high[4]$_DFF_PP0_     u_weight_ram.u_macro                        hold10327 (dlygate4sd3_1) 0.239, u_weight_former.weight_high[4]$_DFF_PP0_ (sdfrbpq_1) 0.128
========== ============================================ =========================================== ===========================================================================================

rfi_partition, func, slow_1p08V_125C, setup:

========== ==================== ============================== =======================================================================================
slack (ns) start                end                            largest stage delays (ns)
========== ==================== ============================== =======================================================================================
+0.718     u_xcov_ram_0.u_macro u_xcov_ram_0.rdata[7]$_DFF_P_  u_xcov_ram_0.u_macro (RM_IHPSG13_1P_512x64_c2_bm_bist) 6.763, rebuffer688 (buf_1) 0.107
+0.723     u_weight_ram.u_macro u_weight_ram.rdata[19]$_DFF_P_ u_weight_ram.u_macro (RM_IHPSG13_1P_512x64_c2_bm_bist) 6.762, rebuffer638 (buf_1) 0.105
+0.724     u_weight_ram.u_macro u_weight_ram.rdata[23]$_DFF_P_ u_weight_ram.u_macro (RM_IHPSG13_1P_512x64_c2_bm_bist) 6.766, rebuffer640 (buf_1) 0.114
+0.724     u_xcov_ram_0.u_macro u_xcov_ram_0.rdata[29]$_DFF_P_ u_xcov_ram_0.u_macro (RM_IHPSG13_1P_512x64_c2_bm_bist) 6.759, rebuffer699 (buf_1) 0.107
+0.724     u_weight_ram.u_macro u_weight_ram.rdata[17]$_DFF_P_ u_weight_ram.u_macro (RM_IHPSG13_1P_512x64_c2_bm_bist) 6.758, rebuffer637 (buf_1) 0.107
========== ==================== ============================== =======================================================================================

rfi_partition, func, slow_1p08V_125C, hold:

========== ======================================== ==================== ===========================================================================================
slack (ns) start                                    end                  largest stage delays (ns)
========== ======================================== ==================== ===========================================================================================
+0.250     smp_ref[55]                              ref_q[55]$_DFF_PP0_  _37289_ (mux2_1) 0.145, input6275 (buf_1) 0.095
+0.253     u_weight_former.weight_high[4]$_DFF_PP0_ u_weight_ram.u_macro hold10327 (dlygate4sd3_1) 0.555, u_weight_former.weight_high[4]$_DFF_PP0_ (sdfrbpq_1) 0.307
+0.259     smp_ref[26]                              ref_q[26]$_DFF_PP0_  _37237_ (a22oi_1) 0.092, input6243 (buf_1) 0.089
+0.260     smp_ref[52]                              ref_q[52]$_DFF_PP0_  input6272 (buf_1) 0.096, _37284_ (a22oi_1) 0.091
+0.264     u_weight_former.weight_high[2]$_DFF_PP0_ u_weight_ram.u_macro hold10325 (dlygate4sd3_1) 0.566, u_weight_former.weight_high[2]$_DFF_PP0_ (sdfrbpq_1) 0.297
========== ======================================== ==================== ===========================================================================================

rfi_partition, func, typ_1p20V_25C, setup:

========== ===================================== ================== ==========================================================================================
slack (ns) start                                 end                largest stage delays (ns)
========== ===================================== ================== ==========================================================================================
+2.686     u_weight_cache.rbk_data[9]$_DFF_PP0_  rbk_data[9]        rebuffer5580 (dlygate4sd3_1) 0.776, u_weight_cache.rbk_data[9]$_DFF_PP0_ (sdfrbpq_1) 0.389
+2.774     u_weight_cache.rbk_data[6]$_DFF_PP0_  rbk_data[6]        rebuffer5579 (dlygate4sd2_1) 0.570, rebuffer1663 (dlygate4sd2_1) 0.451
+2.797     smp_valid                             ref_q[1]$_DFF_PP0_ _37181_ (inv_2) 0.410, rebuffer5601 (buf_2) 0.327
+2.838     smp_valid                             u_ref_gate.u_cell  max_cap7365 (buf_2) 0.336, rebuffer597 (inv_2) 0.328
+2.857     u_weight_cache.rbk_data[12]$_DFF_PP0_ rbk_data[12]       rebuffer1603 (dlygate4sd2_1) 0.630, rebuffer1604 (inv_2) 0.439
========== ===================================== ================== ==========================================================================================

rfi_partition, func, typ_1p20V_25C, hold:

========== ========================================== ========================================== ===========================================================================================
slack (ns) start                                      end                                        largest stage delays (ns)
========== ========================================== ========================================== ===========================================================================================
+0.161     u_weight_former.weight_high[4]$_DFF_PP0_   u_weight_ram.u_macro                       hold10327 (dlygate4sd3_1) 0.350, u_weight_former.weight_high[4]$_DFF_PP0_ (sdfrbpq_1) 0.191
+0.167     u_weight_former.weight_high[2]$_DFF_PP0_   u_weight_ram.u_macro                       hold10325 (dlygate4sd3_1) 0.356, u_weight_former.weight_high[2]$_DFF_PP0_ (sdfrbpq_1) 0.185
+0.194     u_weight_former.g_q[6].q_beat[1]$_DFF_PP0_ u_weight_former.g_q[7].q_beat[1]$_DFF_PP0_ u_weight_former.g_q[6].q_beat[1]$_DFF_PP0_ (sdfrbpq_1) 0.188
+0.198     u_weight_former.g_q[5].q_beat[9]$_DFF_PP0_ u_weight_former.g_q[7].q_beat[9]$_DFF_PP0_ u_weight_former.g_q[5].q_beat[9]$_DFF_PP0_ (sdfrbpq_1) 0.192
+0.198     smp_ref[55]                                ref_q[55]$_DFF_PP0_                        _37289_ (mux2_1) 0.086, input6275 (buf_1) 0.059
========== ========================================== ========================================== ===========================================================================================

rfi_partition, shift, fast_1p32V_m40C, setup:

========== ==================================== ============================================ ==========================================================================================
slack (ns) start                                end                                          largest stage delays (ns)
========== ==================================== ============================================ ==========================================================================================
+34.300    rst_n                                g_subtract[2].u_lane.acc_im[0][10]$_DFF_PP0_ rebuffer3968 (buf_1) 0.187, rebuffer4106 (buf_1) 0.167
+34.302    rst_n                                g_subtract[2].u_lane.acc_im[0][11]$_DFF_PP0_ rebuffer3968 (buf_1) 0.187, rebuffer4106 (buf_1) 0.167
+34.303    rst_n                                g_subtract[2].u_lane.acc_im[0][8]$_DFF_PP0_  rebuffer3968 (buf_1) 0.187, rebuffer4106 (buf_1) 0.167
+34.303    rst_n                                g_subtract[2].u_lane.acc_im[0][12]$_DFF_PP0_ rebuffer3968 (buf_1) 0.187, rebuffer4106 (buf_1) 0.167
+35.787    u_weight_cache.rbk_data[9]$_DFF_PP0_ rbk_data[9]                                  rebuffer5580 (dlygate4sd3_1) 0.477, u_weight_cache.rbk_data[9]$_DFF_PP0_ (sdfrbpq_1) 0.241
========== ==================================== ============================================ ==========================================================================================

rfi_partition, shift, fast_1p32V_m40C, hold:

========== ============================================ =========================================== ===========================================================================================
slack (ns) start                                        end                                         largest stage delays (ns)
========== ============================================ =========================================== ===========================================================================================
+0.104     g_subtract[1].u_lane.acc_re[0][22]$_DFF_PP0_ out_data[35]$_DFF_PP0_                      g_subtract[1].u_lane.acc_re[0][22]$_DFF_PP0_ (sdfrbpq_1) 0.193
+0.106     u_weight_former.g_q[6].q_beat[1]$_DFF_PP0_   u_weight_former.g_q[7].q_beat[1]$_DFF_PP0_  u_weight_former.g_q[6].q_beat[1]$_DFF_PP0_ (sdfrbpq_1) 0.129
+0.109     u_weight_former.g_q[3].q_beat[4]$_DFF_PP0_   u_weight_former.g_q[4].q_beat[4]$_DFF_PP0_  u_weight_former.g_q[3].q_beat[4]$_DFF_PP0_ (sdfrbpq_1) 0.133
+0.112     u_weight_former.g_q[0].q_beat[43]$_DFF_PP0_  u_weight_former.g_q[7].q_beat[10]$_DFF_PP0_ u_weight_former.g_q[0].q_beat[43]$_DFF_PP0_ (sdfrbpq_1) 0.135
+0.112     u_weight_former.weight_high[4]$_DFF_PP0_     u_weight_ram.u_macro                        hold10327 (dlygate4sd3_1) 0.239, u_weight_former.weight_high[4]$_DFF_PP0_ (sdfrbpq_1) 0.128
========== ============================================ =========================================== ===========================================================================================

rfi_partition, shift, slow_1p08V_125C, setup:

========== ==================== ============================================ =======================================================================================
slack (ns) start                end                                          largest stage delays (ns)
========== ==================== ============================================ =======================================================================================
+30.682    rst_n                g_subtract[2].u_lane.acc_im[0][9]$_DFF_PP0_  rebuffer3968 (buf_1) 0.472, rebuffer4106 (buf_1) 0.427
+30.683    rst_n                g_subtract[2].u_lane.acc_im[0][10]$_DFF_PP0_ rebuffer3968 (buf_1) 0.472, rebuffer4106 (buf_1) 0.427
+30.684    rst_n                g_subtract[2].u_lane.acc_im[0][11]$_DFF_PP0_ rebuffer3968 (buf_1) 0.472, rebuffer4106 (buf_1) 0.427
+30.686    rst_n                g_subtract[2].u_lane.acc_im[0][12]$_DFF_PP0_ rebuffer3968 (buf_1) 0.472, rebuffer4106 (buf_1) 0.427
+32.875    u_xcov_ram_0.u_macro u_xcov_ram_0.rdata[7]$_DFF_P_                u_xcov_ram_0.u_macro (RM_IHPSG13_1P_512x64_c2_bm_bist) 6.763, rebuffer688 (buf_1) 0.107
========== ==================== ============================================ =======================================================================================

rfi_partition, shift, slow_1p08V_125C, hold:

========== ======================================== ==================== ===========================================================================================
slack (ns) start                                    end                  largest stage delays (ns)
========== ======================================== ==================== ===========================================================================================
+0.250     smp_ref[55]                              ref_q[55]$_DFF_PP0_  _37289_ (mux2_1) 0.145, input6275 (buf_1) 0.095
+0.253     u_weight_former.weight_high[4]$_DFF_PP0_ u_weight_ram.u_macro hold10327 (dlygate4sd3_1) 0.555, u_weight_former.weight_high[4]$_DFF_PP0_ (sdfrbpq_1) 0.307
+0.259     smp_ref[26]                              ref_q[26]$_DFF_PP0_  _37237_ (a22oi_1) 0.092, input6243 (buf_1) 0.089
+0.260     smp_ref[52]                              ref_q[52]$_DFF_PP0_  input6272 (buf_1) 0.096, _37284_ (a22oi_1) 0.091
+0.264     u_weight_former.weight_high[2]$_DFF_PP0_ u_weight_ram.u_macro hold10325 (dlygate4sd3_1) 0.566, u_weight_former.weight_high[2]$_DFF_PP0_ (sdfrbpq_1) 0.297
========== ======================================== ==================== ===========================================================================================

rfi_partition, shift, typ_1p20V_25C, setup:

========== ==================================== ============================================ ==========================================================================================
slack (ns) start                                end                                          largest stage delays (ns)
========== ==================================== ============================================ ==========================================================================================
+32.995    rst_n                                g_subtract[2].u_lane.acc_im[0][10]$_DFF_PP0_ rebuffer3968 (buf_1) 0.293, rebuffer4106 (buf_1) 0.265
+32.996    rst_n                                g_subtract[2].u_lane.acc_im[0][8]$_DFF_PP0_  rebuffer3968 (buf_1) 0.293, rebuffer4106 (buf_1) 0.265
+32.996    rst_n                                g_subtract[2].u_lane.acc_im[0][11]$_DFF_PP0_ rebuffer3968 (buf_1) 0.293, rebuffer4106 (buf_1) 0.265
+32.997    rst_n                                g_subtract[2].u_lane.acc_im[0][12]$_DFF_PP0_ rebuffer3968 (buf_1) 0.293, rebuffer4106 (buf_1) 0.265
+34.843    u_weight_cache.rbk_data[9]$_DFF_PP0_ rbk_data[9]                                  rebuffer5580 (dlygate4sd3_1) 0.776, u_weight_cache.rbk_data[9]$_DFF_PP0_ (sdfrbpq_1) 0.389
========== ==================================== ============================================ ==========================================================================================

rfi_partition, shift, typ_1p20V_25C, hold:

========== ========================================== ========================================== ===========================================================================================
slack (ns) start                                      end                                        largest stage delays (ns)
========== ========================================== ========================================== ===========================================================================================
+0.161     u_weight_former.weight_high[4]$_DFF_PP0_   u_weight_ram.u_macro                       hold10327 (dlygate4sd3_1) 0.350, u_weight_former.weight_high[4]$_DFF_PP0_ (sdfrbpq_1) 0.191
+0.167     u_weight_former.weight_high[2]$_DFF_PP0_   u_weight_ram.u_macro                       hold10325 (dlygate4sd3_1) 0.356, u_weight_former.weight_high[2]$_DFF_PP0_ (sdfrbpq_1) 0.185
+0.194     u_weight_former.g_q[6].q_beat[1]$_DFF_PP0_ u_weight_former.g_q[7].q_beat[1]$_DFF_PP0_ u_weight_former.g_q[6].q_beat[1]$_DFF_PP0_ (sdfrbpq_1) 0.188
+0.198     u_weight_former.g_q[5].q_beat[9]$_DFF_PP0_ u_weight_former.g_q[7].q_beat[9]$_DFF_PP0_ u_weight_former.g_q[5].q_beat[9]$_DFF_PP0_ (sdfrbpq_1) 0.192
+0.198     smp_ref[55]                                ref_q[55]$_DFF_PP0_                        _37289_ (mux2_1) 0.086, input6275 (buf_1) 0.059
========== ========================================== ========================================== ===========================================================================================

vsetin_rfi, func, fast_1p32V_m40C, setup:

========== ============ ==================================== ================================================================
slack (ns) start        end                                  largest stage delays (ns)
========== ============ ==================================== ================================================================
+3.034     fb_data[271] u_input_stage.in_data[271]$_DFF_PP0_ hold15728 (dlygate4sd3_1) 0.289, hold15727 (dlygate4sd3_1) 0.281
+3.037     fb_data[32]  u_input_stage.in_data[32]$_DFF_PP0_  hold15898 (dlygate4sd3_1) 0.298, hold15897 (dlygate4sd3_1) 0.264
+3.040     fb_data[286] u_input_stage.in_data[286]$_DFF_PP0_ hold15693 (dlygate4sd3_1) 0.289, hold15694 (dlygate4sd3_1) 0.286
+3.042     fb_data[50]  u_input_stage.in_data[50]$_DFF_PP0_  hold15934 (dlygate4sd3_1) 0.295, hold15933 (dlygate4sd3_1) 0.261
+3.046     fb_data[145] u_input_stage.in_data[145]$_DFF_PP0_ hold15732 (dlygate4sd3_1) 0.296, hold15731 (dlygate4sd3_1) 0.287
========== ============ ==================================== ================================================================

vsetin_rfi, func, fast_1p32V_m40C, hold:

========== ============== ================================== ===============================
slack (ns) start          end                                largest stage delays (ns)
========== ============== ================================== ===============================
+0.177     apb_paddr[7]   u_apb_bridge.req_addr[7]$_DFF_P_   input7755 (dlygate4sd3_1) 0.236
+0.178     apb_pwdata[26] u_apb_bridge.req_wdata[26]$_DFF_P_ input7768 (dlygate4sd3_1) 0.236
+0.178     apb_pwdata[27] u_apb_bridge.req_wdata[27]$_DFF_P_ input7769 (dlygate4sd3_1) 0.237
+0.179     apb_pwdata[24] u_apb_bridge.req_wdata[24]$_DFF_P_ input7766 (dlygate4sd3_1) 0.238
+0.180     apb_paddr[11]  u_apb_bridge.req_addr[11]$_DFF_P_  input7752 (dlygate4sd3_1) 0.238
========== ============== ================================== ===============================

vsetin_rfi, func, slow_1p08V_125C, setup:

========== ===================================== ============================================ ============================================================================
slack (ns) start                                 end                                          largest stage delays (ns)
========== ===================================== ============================================ ============================================================================
+0.557     u_solver.g_mul[1].u_mul.y[16]$_DFF_P_ u_solver.g_mul[1].u_mul.s1_high[30]$_DFF_P_  hold25856 (dlygate4sd3_1) 0.659, _34670_ (xnor2_1) 0.503
+0.569     u_solver.u_conv_high.y[10]$_DFF_P_    u_solver.g_add[1].u_add.s1_small[1]$_DFF_P_  _29297_ (and4_2) 0.845, u_solver.u_conv_high.y[10]$_DFF_P_ (sdfrbpq_1) 0.726
+0.596     u_solver.u_conv_high.y[10]$_DFF_P_    u_solver.g_add[1].u_add.s1_small[22]$_DFF_P_ _29297_ (and4_2) 0.845, u_solver.u_conv_high.y[10]$_DFF_P_ (sdfrbpq_1) 0.726
+0.606     u_solver.u_conv_high.y[10]$_DFF_P_    u_solver.g_add[1].u_add.s1_small[5]$_DFF_P_  _29297_ (and4_2) 0.845, u_solver.u_conv_high.y[10]$_DFF_P_ (sdfrbpq_1) 0.726
+0.611     u_solver.g_mul[1].u_mul.y[16]$_DFF_P_ u_solver.g_mul[1].u_mul.s1_high[29]$_DFF_P_  hold25856 (dlygate4sd3_1) 0.659, rebuffer1248 (buf_2) 0.478
========== ===================================== ============================================ ============================================================================

vsetin_rfi, func, slow_1p08V_125C, hold:

========== ================================================ ================================================ ===========================================================================================
slack (ns) start                                            end                                              largest stage delays (ns)
========== ================================================ ================================================ ===========================================================================================
+0.578     u_input_stage.g_copy[3].inv_data_q[46]$_DFF_PP0_ u_input_stage.g_copy[3].inv_data_q[48]$_DFF_PP0_ u_input_stage.g_copy[3].inv_data_q[46]$_DFF_PP0_ (sdfrbpq_1) 0.336, hold18584 (buf_1) 0.109
+0.579     apb_paddr[7]                                     u_apb_bridge.req_addr[7]$_DFF_P_                 input7755 (dlygate4sd3_1) 0.535
+0.579     apb_pwdata[26]                                   u_apb_bridge.req_wdata[26]$_DFF_P_               input7768 (dlygate4sd3_1) 0.536
+0.580     apb_pwdata[27]                                   u_apb_bridge.req_wdata[27]$_DFF_P_               input7769 (dlygate4sd3_1) 0.538
+0.583     u_refcov.g_bank[1].slots[1][1][19]$_DFF_PP0_     u_refcov.g_bank[1].slots[1][0][19]$_DFF_PP0_     u_refcov.g_bank[1].slots[1][1][19]$_DFF_PP0_ (sdfrbpq_1) 0.299, hold17437 (buf_1) 0.106
========== ================================================ ================================================ ===========================================================================================

vsetin_rfi, func, typ_1p20V_25C, setup:

========== ============ ==================================== ================================================================
slack (ns) start        end                                  largest stage delays (ns)
========== ============ ==================================== ================================================================
+2.521     fb_data[32]  u_input_stage.in_data[32]$_DFF_PP0_  hold15898 (dlygate4sd3_1) 0.450, hold15897 (dlygate4sd3_1) 0.395
+2.528     fb_data[50]  u_input_stage.in_data[50]$_DFF_PP0_  hold15934 (dlygate4sd3_1) 0.445, hold15933 (dlygate4sd3_1) 0.390
+2.532     fb_data[271] u_input_stage.in_data[271]$_DFF_PP0_ hold15728 (dlygate4sd3_1) 0.436, hold15727 (dlygate4sd3_1) 0.426
+2.543     fb_data[286] u_input_stage.in_data[286]$_DFF_PP0_ hold15693 (dlygate4sd3_1) 0.440, hold15694 (dlygate4sd3_1) 0.430
+2.545     fb_data[25]  u_input_stage.in_data[25]$_DFF_PP0_  hold15950 (dlygate4sd3_1) 0.428, hold15949 (dlygate4sd3_1) 0.386
========== ============ ==================================== ================================================================

vsetin_rfi, func, typ_1p20V_25C, hold:

========== ============== ================================== ===============================
slack (ns) start          end                                largest stage delays (ns)
========== ============== ================================== ===============================
+0.308     apb_paddr[7]   u_apb_bridge.req_addr[7]$_DFF_P_   input7755 (dlygate4sd3_1) 0.338
+0.309     apb_pwdata[26] u_apb_bridge.req_wdata[26]$_DFF_P_ input7768 (dlygate4sd3_1) 0.339
+0.309     apb_pwdata[27] u_apb_bridge.req_wdata[27]$_DFF_P_ input7769 (dlygate4sd3_1) 0.340
+0.312     apb_pwdata[24] u_apb_bridge.req_wdata[24]$_DFF_P_ input7766 (dlygate4sd3_1) 0.342
+0.313     apb_paddr[11]  u_apb_bridge.req_addr[11]$_DFF_P_  input7752 (dlygate4sd3_1) 0.342
========== ============== ================================== ===============================

vsetin_rfi, shift, fast_1p32V_m40C, setup:

========== ================================ ===================================== ===================================================================================
slack (ns) start                            end                                   largest stage delays (ns)
========== ================================ ===================================== ===================================================================================
+4.929     u_apb_bridge.req_addr[5]$_DFF_P_ u_regs.update_max[6]$_DFFE_PP0P_      hold25978 (dlygate4sd3_1) 0.262, u_apb_bridge.req_addr[5]$_DFF_P_ (sdfrbpq_2) 0.214
+4.997     u_apb_bridge.req_addr[5]$_DFF_P_ u_regs.update_max[3]$_DFFE_PP0P_      u_apb_bridge.req_addr[5]$_DFF_P_ (sdfrbpq_2) 0.214, _22755_ (nor2_1) 0.191
+4.999     u_apb_bridge.req_addr[4]$_DFF_P_ u_regs.rdata[10]$_DFF_P_              _22521_ (nand4_1) 0.261, u_apb_bridge.req_addr[4]$_DFF_P_ (sdfrbpq_1) 0.215
+5.010     u_apb_bridge.req_addr[4]$_DFF_P_ u_regs.rdata[16]$_DFF_P_              _22577_ (a22oi_1) 0.300, rebuffer2463 (buf_1) 0.232
+29.081    apb_psel                         u_apb_bridge.apb_prdata[27]$_DFF_PP0_ _21637_ (nand4_1) 0.225, rebuffer7669 (buf_2) 0.157
========== ================================ ===================================== ===================================================================================

vsetin_rfi, shift, fast_1p32V_m40C, hold:

========== ============== ================================== ===============================
slack (ns) start          end                                largest stage delays (ns)
========== ============== ================================== ===============================
+0.177     apb_paddr[7]   u_apb_bridge.req_addr[7]$_DFF_P_   input7755 (dlygate4sd3_1) 0.236
+0.178     apb_pwdata[26] u_apb_bridge.req_wdata[26]$_DFF_P_ input7768 (dlygate4sd3_1) 0.236
+0.178     apb_pwdata[27] u_apb_bridge.req_wdata[27]$_DFF_P_ input7769 (dlygate4sd3_1) 0.237
+0.179     apb_pwdata[24] u_apb_bridge.req_wdata[24]$_DFF_P_ input7766 (dlygate4sd3_1) 0.238
+0.180     apb_paddr[11]  u_apb_bridge.req_addr[11]$_DFF_P_  input7752 (dlygate4sd3_1) 0.238
========== ============== ================================== ===============================

vsetin_rfi, shift, slow_1p08V_125C, setup:

========== ================================ ===================================== ===================================================================================
slack (ns) start                            end                                   largest stage delays (ns)
========== ================================ ===================================== ===================================================================================
+1.392     u_apb_bridge.req_addr[4]$_DFF_P_ u_regs.rdata[21]$_DFF_P_              _22597_ (a22oi_1) 0.761, rebuffer2468 (buf_1) 0.724
+1.402     u_apb_bridge.req_addr[5]$_DFF_P_ u_regs.update_max[1]$_DFFE_PP0P_      hold25941 (dlygate4sd3_1) 0.591, u_apb_bridge.req_addr[5]$_DFF_P_ (sdfrbpq_2) 0.566
+1.403     u_apb_bridge.req_addr[4]$_DFF_P_ u_regs.rdata[10]$_DFF_P_              _22521_ (nand4_1) 0.758, u_apb_bridge.req_addr[4]$_DFF_P_ (sdfrbpq_1) 0.559
+1.454     u_apb_bridge.req_addr[4]$_DFF_P_ u_regs.rdata[23]$_DFF_P_              _22605_ (a22oi_1) 0.735, rebuffer2470 (buf_1) 0.712
+26.413    apb_psel                         u_apb_bridge.apb_prdata[27]$_DFF_PP0_ _21637_ (nand4_1) 0.506, rebuffer12313 (buf_2) 0.482
========== ================================ ===================================== ===================================================================================

vsetin_rfi, shift, slow_1p08V_125C, hold:

========== ============================================ ============================================ =======================================================================================
slack (ns) start                                        end                                          largest stage delays (ns)
========== ============================================ ============================================ =======================================================================================
+0.579     apb_paddr[7]                                 u_apb_bridge.req_addr[7]$_DFF_P_             input7755 (dlygate4sd3_1) 0.535
+0.579     apb_pwdata[26]                               u_apb_bridge.req_wdata[26]$_DFF_P_           input7768 (dlygate4sd3_1) 0.536
+0.580     apb_pwdata[27]                               u_apb_bridge.req_wdata[27]$_DFF_P_           input7769 (dlygate4sd3_1) 0.538
+0.583     u_refcov.g_bank[1].slots[1][1][19]$_DFF_PP0_ u_refcov.g_bank[1].slots[1][0][19]$_DFF_PP0_ u_refcov.g_bank[1].slots[1][1][19]$_DFF_PP0_ (sdfrbpq_1) 0.299, hold17437 (buf_1) 0.106
+0.585     u_refcov.g_bank[1].slots[1][3][24]$_DFF_PP0_ u_refcov.g_bank[1].slots[1][2][24]$_DFF_PP0_ u_refcov.g_bank[1].slots[1][3][24]$_DFF_PP0_ (sdfrbpq_1) 0.300, hold17460 (buf_1) 0.106
========== ============================================ ============================================ =======================================================================================

vsetin_rfi, shift, typ_1p20V_25C, setup:

========== ================================ ===================================== ===================================================================================
slack (ns) start                            end                                   largest stage delays (ns)
========== ================================ ===================================== ===================================================================================
+3.692     u_apb_bridge.req_addr[4]$_DFF_P_ u_regs.rdata[16]$_DFF_P_              _22577_ (a22oi_1) 0.522, rebuffer2463 (buf_1) 0.401
+3.707     u_apb_bridge.req_addr[5]$_DFF_P_ u_regs.update_max[6]$_DFFE_PP0P_      hold25978 (dlygate4sd3_1) 0.390, u_apb_bridge.req_addr[5]$_DFF_P_ (sdfrbpq_2) 0.335
+3.750     u_apb_bridge.req_addr[4]$_DFF_P_ u_regs.rdata[10]$_DFF_P_              _22521_ (nand4_1) 0.425, u_apb_bridge.req_addr[4]$_DFF_P_ (sdfrbpq_1) 0.338
+3.752     u_apb_bridge.req_addr[4]$_DFF_P_ u_regs.rdata[21]$_DFF_P_              _22597_ (a22oi_1) 0.439, rebuffer2468 (buf_1) 0.414
+28.108    apb_psel                         u_apb_bridge.apb_prdata[27]$_DFF_PP0_ _21637_ (nand4_1) 0.323, rebuffer12313 (buf_2) 0.269
========== ================================ ===================================== ===================================================================================

vsetin_rfi, shift, typ_1p20V_25C, hold:

========== ============== ================================== ===============================
slack (ns) start          end                                largest stage delays (ns)
========== ============== ================================== ===============================
+0.308     apb_paddr[7]   u_apb_bridge.req_addr[7]$_DFF_P_   input7755 (dlygate4sd3_1) 0.338
+0.309     apb_pwdata[26] u_apb_bridge.req_wdata[26]$_DFF_P_ input7768 (dlygate4sd3_1) 0.339
+0.309     apb_pwdata[27] u_apb_bridge.req_wdata[27]$_DFF_P_ input7769 (dlygate4sd3_1) 0.340
+0.312     apb_pwdata[24] u_apb_bridge.req_wdata[24]$_DFF_P_ input7766 (dlygate4sd3_1) 0.342
+0.313     apb_paddr[11]  u_apb_bridge.req_addr[11]$_DFF_P_  input7752 (dlygate4sd3_1) 0.342
========== ============== ================================== ===============================

6 Not checked
=============

The sign-off command noted the limits of its own checks in this run, and
they are listed below.

* Equivalence compared the layout netlists with the RTL with scan_en,
  scan_mode and the scan inputs held at 0, and did not compare scan_out.
  It is not a full proof: 488 of 18,243 compare points of the partition
  and 248 of 15,635 of the top rest on 20,000 random cycles.
* The deck DRC treats the SRAM macros and, at the top, the partition as
  black boxes (the partition passed in its own run), and density was not
  checked. The router's checker skips some LEF58_ENCLOSURE rules, and nets
  with a non-default rule were held to the LEF's spacing.
* Static IR drop is taken with ideal supplies at the strap ends (top) and
  at the TopMetal1 pins (partition). Power comes from a run without cell
  delays, so glitch power is left out.
* The top is timed with the partition's Liberty views, not flat; the
  project's flat check stands for the flat case (section 4).
* The shift mode only shifts the chains, and its paths were not searched
  for false paths. rst_n and presetn are timed by set_max_delay alone.
* Coverage leaves out points in constant functions and three listed
  defaults. The partition's mutant draw kept three survivors (6, 19 and
  23), and the top's control draw kept survivor 92; runs/coverage_mutants
  gives the reasons.
* The sky130 reference was judged on design, bench and size only.

The gate-level simulation of sign-off ran its own bench items; the
project's four-state runs of tools/run_bench_fourstate.sh were not repeated
in this run.
