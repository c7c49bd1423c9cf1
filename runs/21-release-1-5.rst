Release 1.5
===========

Runs, in a clean clone of commit d9e3989 with an empty build folder, on 8
threads: ``make all``, then ``make signoff SIGNOFF_FLAGS="--record -j 8"``,
which found the layouts built and ran the whole sign-off of each level and
the project's checks, then ``signoff run --release`` for each level with an
output folder of its own, and last ``make handoff port-budgets
pll-measured handoff-excerpt`` on the same build. Commit d9e3989 is release
1.5. ``make signoff`` returned 0: for the first time every part of it
passed, the project's checks included.

Against release 1.4 (run 19), both levels have the clock trees of run 20:
each phase enters its sampler trees through two buffers beside the
partition pin, the partition's phase 0 logic roots and retiming root take
the pin without the branch buffer, its shadow gates stand at their groups,
and the top's register tree has no trunk buffer and no delay towards the
partitions' mean insertion. The final DEF and netlist of both levels are
those of trial g in run 20, checksum for checksum.

=====================================  ==================  ==================
Figure (sign-off of commit d9e3989)    cadc_part           cadc_top
=====================================  ==================  ==================
Verdict, whole run with --record       SIGNOFF PASS        SIGNOFF PASS
Verdict, --release                     SIGNOFF PASS        SIGNOFF PASS
Setup WNS, every mode (ns)             +0.263              +1.146
Hold WNS, every mode (ns)              +0.092              +0.136
Static IR drop, worst net              0.14% (VSS)         0.73% (VDDA),
                                                           0.43% (VSS)
Power on the workload (mW)             25.4                165.9
Bench, all runs (s)                    24.2                33.2
Die area (um²), goal                   424,908 / 425,000   5,301,780 / 5,310,000
Cells (synthesis)                      18,272              3,387
=====================================  ==================  ==================

The bench figures come from sign-off runs that shared the machine with
their own other groups (``-j 8``). Against release 1.4 the top's setup
slack grew by 0.38 ns and its hold slack by 0.05 ns, the partition's hold
slack fell by 0.025 ns, and the record took up the new figures
(``runs/signoff.csv``), among them the top's cell area, 2.7% smaller with
256 fewer hold buffers.

The project's checks on the same build:

=================  ========  ===================================================
Check              Verdict   Figure
=================  ========  ===================================================
Flat timing        PASS      every mode at ss, tt and ff; worst setup +0.384 ns
                             (func, ss), worst hold +0.097 ns (ff)
Phase matching     PASS      0.373 ns at ss, 0.199 ns at ff
Skew within phase  PASS      ``clk_ph0`` 0.699 ns at ss, 0.254 ns at ff
Scan shift         PASS      four chains, latencies 5,767 to 5,773 cycles
Four-state reset   PASS
Floorplan          PASS      top 53.2%, partition 61.6% routed (52.8% and 58.5%
                             placed)
=================  ========  ===================================================

The hand-off build's worst flat paths in func mode (``make
handoff-excerpt``), the setup path above the hold path at each corner::

   func     ss_100C_1v60   setup  +0.384 clk_ph0: u_part0/g_group[1].cmd[1]$_DFF_PP0_/Q -> u_part0/g_col[31].u_col.acc[15]$_DFF_P_/D
                           hold   +0.249 clk_buf: u_rowbuf.rd_retimed[1][25]$_DFF_P_/Q -> u_rowbuf.u_sram3.u_macro/din0[25]
   func     tt_025C_1v80   setup  +1.096 clk_ph0: u_part2/g_col[76].u_col.sample3$_DFF_P_/Q -> u_part2/g_col[76].u_col.retime3$_DFF_P_/SCD
                           hold   +0.151 clk_buf: u_rowbuf.rd_retimed[2][9]$_DFF_P_/Q -> u_rowbuf.u_sram4.u_macro/din0[9]
   func     ff_n40C_1v95   setup  +1.340 clk_ph0: u_part2/g_col[76].u_col.sample3$_DFF_P_/Q -> u_part2/g_col[76].u_col.retime3$_DFF_P_/SCD
                           hold   +0.097 clk_ph0: u_part2/g_col[25].u_col.sample0$_DFF_P_/Q -> u_part2/g_col[25].u_col.retime0$_DFF_P_/SCD

The worst setup path is inside the partitions, with the same slack as in
release 1.4 at ss. The worst hold path at ff is now a partition's scan link
from a phase 0 sampler to its retiming register, which comes 0.2 ns after
the sampler where it came 0.9 ns after; release 1.4's worst, from the top's
reset synchronizer into the sequencer's black level register, is no longer
among the worst. The phase sum is 0.373 ns at ss at column 122 of phase 2
and column 276 of phase 3, with mismatches of at most 0.012 ns, and the
skew runs from a sampler of partition 1 (2.779 ns) to a shadow register of
partition 2 (3.230 ns).

The generated port budget table gives the top -0.07 ns on ``rd_addr`` and
+0.21 ns on ``rd_en`` (release 1.4: -0.49 and -0.11 ns), and the PLL table
a largest phase load of 12.8 fF (12.7 fF).

.. image:: images/cadc_part_final.png

The routed partition of release 1.5, with the sampler band along its top
edge and the clock pins at the middle of its bottom edge.

As in every release, the clone has no locked-limits folder beside the
project, so the sign-off's lock comparison was not applicable there. In the
working tree, where that folder is present, ``signoff run --only lock``
passed at both levels.
