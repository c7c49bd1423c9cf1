Release 1.7
===========

Runs, in a clean clone of commit ff8f7e5 with an empty build folder, on 8
threads: ``make all``, then ``make signoff SIGNOFF_FLAGS="--record -j 8"``,
which found the layouts built and ran the whole sign-off of each level and
the project's checks, then ``signoff run --release`` for each level with an
output folder of its own, and last ``make handoff port-budgets
pll-measured handoff-excerpt`` on the same build. Commit ff8f7e5 is release
1.7. ``make signoff`` returned 0, as for release 1.6. CI (``.ci/run``
with an empty HOME, in a clean clone of commit bddd5dd, which adds the
records of runs 24 and 25 to the release) passed in 23 min 8 s, after the
release runs.

Against release 1.6 (run 23), the top's phase trunks have inverting roots
and nodes, the top register tree an inverting tap and root, and the
broadcast read registers take the buffer clock two levels up, with delay
on the scan clock in the test modes (run 24). The partition's final DEF
and netlist are those of release 1.6, and the top's those of trial 5 of
run 24, checksum for checksum.

=====================================  ==================  ==================
Figure (sign-off of commit ff8f7e5)    cadc_part           cadc_top
=====================================  ==================  ==================
Verdict, whole run with --record       SIGNOFF PASS        SIGNOFF PASS
Verdict, --release                     SIGNOFF PASS        SIGNOFF PASS
Setup WNS, every mode (ns)             +0.263              +1.151
Hold WNS, every mode (ns)              +0.092              +0.134
Static IR drop, worst net              0.14% (VSS)         0.73% (VDDA),
                                                           0.43% (VSS)
Power on the workload (mW)             25.4                165.8
Bench, all runs (s)                    26.2                28.3
Die area (um²), goal                   424,908 / 425,000   5,301,780 / 5,310,000
Cells (synthesis)                      18,272              3,387
=====================================  ==================  ==================

Against release 1.6 the top's setup slack fell by 0.005 ns and its hold
slack by 0.002 ns, its routed cell area grew from 105,502 to 107,297 um²
with 251 more hold buffers (run 24), and the record took up the new
figures (``runs/signoff.csv``). The bench figures come from sign-off runs
that shared the machine with their own other groups (``-j 8``).

The project's checks on the same build:

=================  ========  ===================================================
Check              Verdict   Figure
=================  ========  ===================================================
Flat timing        PASS      every mode at ss, tt and ff; worst setup +0.384 ns
                             (func, ss), worst hold +0.096 ns (ff)
Phase matching     PASS      0.334 ns at ss, 0.184 ns at ff
Skew within phase  PASS      ``clk_ph0`` 0.682 ns at ss, 0.250 ns at ff
Scan shift         PASS      four chains, latencies 5,767 to 5,773 cycles
Four-state reset   PASS
Floorplan          PASS      top 53.2%, partition 61.6% routed (52.8% and 58.5%
                             placed)
=================  ========  ===================================================

The hand-off build's worst flat paths in func mode (``make
handoff-excerpt``), the setup path above the hold path at each corner::

   func     ss_100C_1v60   setup  +0.384 clk_ph0: u_part0/g_group[1].cmd[1]$_DFF_PP0_/Q -> u_part0/g_col[31].u_col.acc[15]$_DFF_P_/D
                           hold   +0.447 asynchronous: u_part0/u_rst_sync.stage[1]$_DFF_PN0_/Q -> u_part0/rd_data[4]$_DFFE_PP0P_/RESET_B
   func     tt_025C_1v80   setup  +1.114 clk_ph0: u_part2/g_col[76].u_col.sample3$_DFF_P_/Q -> u_part2/g_col[76].u_col.retime3$_DFF_P_/SCD
                           hold   +0.195 clk_ph0: u_part2/g_col[25].u_col.sample0$_DFF_P_/Q -> u_part2/g_col[25].u_col.retime0$_DFF_P_/SCD
   func     ff_n40C_1v95   setup  +1.356 clk_ph0: u_part2/g_col[76].u_col.sample3$_DFF_P_/Q -> u_part2/g_col[76].u_col.retime3$_DFF_P_/SCD
                           hold   +0.096 clk_ph0: u_part1/g_col[25].u_col.sample0$_DFF_P_/Q -> u_part1/g_col[25].u_col.retime0$_DFF_P_/SCD

The setup paths are those of release 1.6, at the same slack at ss. The
buffer clock's hold path into an SRAM, the worst at ss in release 1.6
(+0.276 ns), now has more than +0.447 ns on the rebuilt buffer clock tree,
and the worst hold at ss is a reset release inside the partition.

The phase sum is 0.334 ns at ss at column 345 of phase 2 and column 276 of
phase 3, with mismatches of at most 0.010 ns at the worst columns, and the
skew runs from a sampler of partition 0 (2.380 ns) to a shadow register
of partition 2 (2.857 ns).

The generated port budget table gives the top +0.01 ns on ``rd_addr`` and
+0.24 ns on ``rd_en`` (release 1.6: +0.26 and +0.31 ns), so the top still
meets its share of every partition port, by the least margin on
``rd_addr``, and the PLL table a largest phase load of 12.6 fF (13.0 fF).

As in every release, the clone has no locked-limits folder beside the
project, so the sign-off's lock comparison was not applicable there. In the
working tree, where that folder is present, ``signoff run --only lock``
passed at both levels.
