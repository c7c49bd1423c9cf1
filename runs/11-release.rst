Release 1.0
===========

Runs, in a clean clone with an empty build folder, on 8 threads. First
``make signoff`` of commit c3d2955 built both levels from the RTL to GDS and
ran the project's checks, while its sign-off runs stopped at once because
``--release`` and ``--record`` cannot be given together, and its check of
the feed points failed: the 70 um lanes had moved four of the top's met5
feed points, which the sign-off configuration still listed at their old
places. Commit 3fd7cfa took the points from the grid stage, and in the same
clone, with the build unchanged, ``make signoff SIGNOFF_FLAGS="--record -j
8"`` ran the whole sign-off of both levels and the checks again. Then
``signoff run --release`` ran for each level. Commit 3fd7cfa is release 1.0.
CI (``.ci/run`` with an empty HOME, in a clean clone of 3fd7cfa) passed in
22 min 45 s; its run at c3d2955 had failed on the same feed points.

=====================================  ==================  ==================
Figure (sign-off of commit 3fd7cfa)    cadc_part           cadc_top
=====================================  ==================  ==================
Verdict, whole run with --record       SIGNOFF PASS        SIGNOFF PASS
Verdict, --release                     SIGNOFF PASS        SIGNOFF PASS
Setup WNS, every mode (ns)             +0.256              +0.761
Hold WNS, every mode (ns)              +0.117              +0.117
Static IR drop, worst net              0.14% (VSS)         0.72% (VDDA),
                                                           0.42% (VSS)
Power on the workload (mW)             25.1                164.6
Bench, all runs (s)                    29.5                30.0
Die area (um²), goal                   424,908 / 425,000   5,301,780 / 5,310,000
Cells (synthesis)                      18,272              3,345
=====================================  ==================  ==================

The project's checks on the same build:

=================  ========  ===================================================
Check              Verdict   Figure
=================  ========  ===================================================
Flat timing        PASS      every mode at ss, tt and ff; worst setup +0.384 ns
                             (func, ss), worst hold +0.102 ns (capture, ff)
Phase matching     FAIL      0.438 ns at ss at 191 of 512 columns, 0.217 ns at ff
Skew within phase  FAIL      ``clk_ph0`` 1.854 ns at ss, passes at ff
Scan shift         PASS      four chains, latencies 5,767 to 5,773 cycles
Four-state reset   PASS
Floorplan          PASS      top 52.9% placed, partition 58.5% placed
=================  ========  ===================================================

In the clone there is no locked-limits folder beside the project, so the
sign-off's lock comparison was not applicable there. The limits files in
``signoff/`` are copies of the locked ones, taken unchanged in commit
57efa5a.

The two failing checks are the misses that stand in ``signoff/pending``,
with their attempts in runs 08 and 09. The hand-off views and tables were
written from the same build by ``make handoff port-budgets pll-measured``.
The worst flat path of each mode and corner, from the hand-off timing
(``make handoff-excerpt``)::

   func     ss_100C_1v60   setup  +0.384 clk_ph0: u_part2/g_group[1].cmd[1]$_DFF_PP0_/Q -> u_part2/g_col[31].u_col.acc[15]$_DFF_P_/D
                           hold   +0.450 clk_buf: u_rowbuf.rd_retimed[2][26]$_DFF_P_/Q -> u_rowbuf.u_sram5.u_macro/din0[26]
   func     tt_025C_1v80   setup  +1.481 clk_ph0: u_part1/g_col[76].u_col.sample3$_DFF_P_/Q -> u_part1/g_col[76].u_col.retime3$_DFF_P_/SCD
                           hold   +0.231 asynchronous: u_part0/u_rst_sync.stage[1]$_DFF_PN0_/Q -> u_part0/rd_data[9]$_DFFE_PP0P_/RESET_B
   func     ff_n40C_1v95   setup  +1.604 clk_ph0: u_part1/g_col[12].u_col.sample3$_DFF_P_/Q -> u_part1/g_col[12].u_col.retime3$_DFF_P_/SCD
                           hold   +0.117 st_clk: u_fmt.st_valid$_DFF_PP0_/Q -> st_valid
   shift    ss_100C_1v60   setup  +2.814 clk_scan: scan_in[3] -> u_part0/g_col[100].u_col.sample3$_DFF_P_/SCD
                           hold   +0.525 clk_scan: u_part2/g_col[109].u_col.retime0$_DFF_P_/Q -> u_part2/g_col[111].u_col.count_down$_DFF_P_/SCD
   shift    tt_025C_1v80   setup  +4.632 clk_scan: scan_in[3] -> u_part0/g_col[100].u_col.sample3$_DFF_P_/SCD
                           hold   +0.232 st_clk: u_fmt.st_valid$_DFF_PP0_/Q -> st_valid
   shift    ff_n40C_1v95   setup  +5.393 clk_scan: scan_in[3] -> u_part0/g_col[100].u_col.sample3$_DFF_P_/SCD
                           hold   +0.117 st_clk: u_fmt.st_valid$_DFF_PP0_/Q -> st_valid
   capture  ss_100C_1v60   setup  +2.814 clk_scan: scan_in[3] -> u_part0/g_col[100].u_col.sample3$_DFF_P_/SCD
                           hold   +0.510 clk_scan: u_part2/g_col[45].u_col.retime3$_DFF_P_/Q -> u_part2/g_col[45].u_col.flipped$_DFF_P_/D
   capture  tt_025C_1v80   setup  +4.632 clk_scan: scan_in[3] -> u_part0/g_col[100].u_col.sample3$_DFF_P_/SCD
                           hold   +0.213 clk_scan: u_part2/g_col[45].u_col.retime3$_DFF_P_/Q -> u_part2/g_col[45].u_col.flipped$_DFF_P_/D
   capture  ff_n40C_1v95   setup  +5.393 clk_scan: scan_in[3] -> u_part0/g_col[100].u_col.sample3$_DFF_P_/SCD
                           hold   +0.102 clk_scan: u_part2/g_col[9].u_col.retime3$_DFF_P_/Q -> u_part2/g_col[9].u_col.flipped$_DFF_P_/D


