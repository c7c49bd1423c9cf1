Release 1.2
===========

Runs, in a clean clone of commit d3dc025 with an empty build folder, on 8
threads: ``make signoff SIGNOFF_FLAGS="--record -j 8"``, which built both
levels from the RTL to GDS, ran the whole sign-off of each level and the
project's checks, then ``signoff run --release`` for each level with an
output folder of its own, and last ``make handoff port-budgets
pll-measured handoff-excerpt`` on the same build. Commit d3dc025 is release
1.2. CI (``.ci/run`` with an empty HOME, in a clean clone of d3dc025)
passed in 27 min 25 s, beside the release runs.

Against release 1.1 (run 13), the top's phase trees start with an
inverting test mux and an inverter (run 14), the benches share their port
declarations, and the flow scripts share the stage preamble and table
writer. The partition's layout is unchanged: its final DEF and netlist are
those of release 1.1, checksum for checksum.

=====================================  ==================  ==================
Figure (sign-off of commit d3dc025)    cadc_part           cadc_top
=====================================  ==================  ==================
Verdict, whole run with --record       SIGNOFF PASS        SIGNOFF PASS
Verdict, --release                     SIGNOFF PASS        SIGNOFF PASS
Setup WNS, every mode (ns)             +0.256              +0.431
Hold WNS, every mode (ns)              +0.117              +0.116
Static IR drop, worst net              0.14% (VSS)         0.73% (VDDA),
                                                           0.42% (VSS)
Power on the workload (mW)             25.1                165.1
Bench, all runs (s)                    29.4                29.0
Die area (um²), goal                   424,908 / 425,000   5,301,780 / 5,310,000
Cells (synthesis)                      18,272              3,345
=====================================  ==================  ==================

The project's checks on the same build:

=================  ========  ===================================================
Check              Verdict   Figure
=================  ========  ===================================================
Flat timing        PASS      every mode at ss, tt and ff; worst setup +0.384 ns
                             (func, ss), worst hold +0.102 ns (capture, ff)
Phase matching     PASS      0.343 ns at ss, 0.184 ns at ff
Skew within phase  FAIL      ``clk_ph0`` 1.767 ns at ss, passes at ff
Scan shift         PASS      four chains, latencies 5,767 to 5,773 cycles
Four-state reset   PASS
Floorplan          PASS      top 52.9% placed, partition 58.5% placed
=================  ========  ===================================================

The phase sums and the skew equal those of the trial build of run 14 to the
picosecond: the flow repeats itself on a pinned thread count.

In the clone there is no locked-limits folder beside the project, so the
sign-off's lock comparison was not applicable there. The limits files in
``signoff/`` are copies of the locked ones, taken unchanged in commit
57efa5a.

The failing check is the miss that stands in ``signoff/pending``, with its
attempts in runs 08, 12 and 14. The top's setup WNS fell from +0.781 to
+0.431 ns on a scan link into the divider register (run 14). The worst
flat path of each mode and corner, from the hand-off timing (``make
handoff-excerpt``)::

   func     ss_100C_1v60   setup  +0.384 clk_ph0: u_part0/g_group[1].cmd[1]$_DFF_PP0_/Q -> u_part0/g_col[31].u_col.acc[15]$_DFF_P_/D
                           hold   +0.454 asynchronous: u_part0/u_rst_sync.stage[1]$_DFF_PN0_/Q -> u_part0/rd_data[9]$_DFFE_PP0P_/RESET_B
   func     tt_025C_1v80   setup  +1.486 clk_ph0: u_part3/g_col[76].u_col.sample3$_DFF_P_/Q -> u_part3/g_col[76].u_col.retime3$_DFF_P_/SCD
                           hold   +0.231 asynchronous: u_part2/u_rst_sync.stage[1]$_DFF_PN0_/Q -> u_part2/rd_data[9]$_DFFE_PP0P_/RESET_B
   func     ff_n40C_1v95   setup  +1.610 clk_ph0: u_part3/g_col[12].u_col.sample3$_DFF_P_/Q -> u_part3/g_col[12].u_col.retime3$_DFF_P_/SCD
                           hold   +0.116 st_clk: u_fmt.st_last$_DFFE_PP0P_/Q -> st_last
   shift    ss_100C_1v60   setup  +2.763 clk_scan: scan_in[0] -> u_part0/g_col[26].u_col.sample3$_DFF_P_/SCD
                           hold   +0.525 clk_scan: u_part2/g_col[109].u_col.retime0$_DFF_P_/Q -> u_part2/g_col[111].u_col.count_down$_DFF_P_/SCD
   shift    tt_025C_1v80   setup  +4.632 clk_scan: scan_in[0] -> u_part0/g_col[26].u_col.sample3$_DFF_P_/SCD
                           hold   +0.237 st_clk: u_fmt.st_last$_DFFE_PP0P_/Q -> st_last
   shift    ff_n40C_1v95   setup  +5.396 clk_scan: scan_in[0] -> u_part0/g_col[26].u_col.sample3$_DFF_P_/SCD
                           hold   +0.116 st_clk: u_fmt.st_last$_DFFE_PP0P_/Q -> st_last
   capture  ss_100C_1v60   setup  +2.763 clk_scan: scan_in[0] -> u_part0/g_col[26].u_col.sample3$_DFF_P_/SCD
                           hold   +0.510 clk_scan: u_part2/g_col[45].u_col.retime3$_DFF_P_/Q -> u_part2/g_col[45].u_col.flipped$_DFF_P_/D
   capture  tt_025C_1v80   setup  +4.632 clk_scan: scan_in[0] -> u_part0/g_col[26].u_col.sample3$_DFF_P_/SCD
                           hold   +0.213 clk_scan: u_part2/g_col[45].u_col.retime3$_DFF_P_/Q -> u_part2/g_col[45].u_col.flipped$_DFF_P_/D
   capture  ff_n40C_1v95   setup  +5.396 clk_scan: scan_in[0] -> u_part0/g_col[26].u_col.sample3$_DFF_P_/SCD
                           hold   +0.102 clk_scan: u_part2/g_col[9].u_col.retime3$_DFF_P_/Q -> u_part2/g_col[9].u_col.flipped$_DFF_P_/D
