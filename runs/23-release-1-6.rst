Release 1.6
===========

Runs, in a clean clone of commit 0516b06 with an empty build folder, on 8
threads: ``make all``, then ``make signoff SIGNOFF_FLAGS="--record -j 8"``,
which found the layouts built and ran the whole sign-off of each level and
the project's checks, then ``signoff run --release`` for each level with an
output folder of its own, and last ``make handoff port-budgets
pll-measured handoff-excerpt`` on the same build. Commit 0516b06 is release
1.6. ``make signoff`` returned 0, as for release 1.5. CI (``.ci/run``
with an empty HOME, in a clean clone of commit af446b5, which adds the
records of runs 22 and 23 to the release) passed in 20 min 14 s, after
the release runs.

Against release 1.5 (run 21), the top's broadcast units have their buffer
clock registers on buffers of their own one level up the tree (run 22),
and the placement and clock stages share one centroid procedure, which
left both levels' databases as they were. The partition's final DEF and
netlist are those of release 1.5, and the top's those of the trial build
of run 22, checksum for checksum.

=====================================  ==================  ==================
Figure (sign-off of commit 0516b06)    cadc_part           cadc_top
=====================================  ==================  ==================
Verdict, whole run with --record       SIGNOFF PASS        SIGNOFF PASS
Verdict, --release                     SIGNOFF PASS        SIGNOFF PASS
Setup WNS, every mode (ns)             +0.263              +1.156
Hold WNS, every mode (ns)              +0.092              +0.136
Static IR drop, worst net              0.14% (VSS)         0.73% (VDDA),
                                                           0.43% (VSS)
Power on the workload (mW)             25.4                165.8
Bench, all runs (s)                    29.7                32.3
Die area (um²), goal                   424,908 / 425,000   5,301,780 / 5,310,000
Cells (synthesis)                      18,272              3,387
=====================================  ==================  ==================

The bench figures come from sign-off runs that shared the machine with
their own other groups (``-j 8``), and moved by up to 5 s from release
1.5's on the same testbench. Against release 1.5 the top's setup slack
grew by 0.01 ns, and the record took up the new figures
(``runs/signoff.csv``).

The project's checks on the same build:

=================  ========  ===================================================
Check              Verdict   Figure
=================  ========  ===================================================
Flat timing        PASS      every mode at ss, tt and ff; worst setup +0.384 ns
                             (func, ss), worst hold +0.097 ns (ff)
Phase matching     PASS      0.370 ns at ss, 0.197 ns at ff
Skew within phase  PASS      ``clk_ph0`` 0.700 ns at ss, 0.250 ns at ff
Scan shift         PASS      four chains, latencies 5,767 to 5,773 cycles
Four-state reset   PASS
Floorplan          PASS      top 53.2%, partition 61.6% routed (52.8% and 58.5%
                             placed)
=================  ========  ===================================================

The hand-off build's worst flat paths in func mode (``make
handoff-excerpt``), the setup path above the hold path at each corner::

   func     ss_100C_1v60   setup  +0.384 clk_ph0: u_part3/g_group[1].cmd[1]$_DFF_PP0_/Q -> u_part3/g_col[31].u_col.acc[15]$_DFF_P_/D
                           hold   +0.276 clk_buf: u_rowbuf.rd_retimed[1][25]$_DFF_P_/Q -> u_rowbuf.u_sram3.u_macro/din0[25]
   func     tt_025C_1v80   setup  +1.091 clk_ph0: u_part2/g_col[76].u_col.sample3$_DFF_P_/Q -> u_part2/g_col[76].u_col.retime3$_DFF_P_/SCD
                           hold   +0.152 clk_buf: u_rowbuf.rd_retimed[2][16]$_DFF_P_/Q -> u_rowbuf.u_sram4.u_macro/din0[16]
   func     ff_n40C_1v95   setup  +1.341 clk_ph0: u_part2/g_col[76].u_col.sample3$_DFF_P_/Q -> u_part2/g_col[76].u_col.retime3$_DFF_P_/SCD
                           hold   +0.097 clk_ph0: u_part2/g_col[25].u_col.sample0$_DFF_P_/Q -> u_part2/g_col[25].u_col.retime0$_DFF_P_/SCD

The worst paths are those of release 1.5 but for the slack of the
buffer clock's hold path into the SRAM at ss (+0.276 ns, +0.249 ns
before). The phase sum is 0.370 ns at ss at column 380 of phase 3, with
mismatches of at most 0.011 ns, and the skew runs from a sampler of
partition 1 to a shadow register of partition 2 (2.759 and 3.214 ns).

The generated port budget table gives the top +0.26 ns on ``rd_addr`` and
+0.31 ns on ``rd_en`` (release 1.5: -0.07 and +0.21 ns), so the top now
meets its share of every partition port, and the PLL table a largest
phase load of 13.0 fF (12.8 fF).

As in every release, the clone has no locked-limits folder beside the
project, so the sign-off's lock comparison was not applicable there. In the
working tree, where that folder is present, ``signoff run --only lock``
passed at both levels.
