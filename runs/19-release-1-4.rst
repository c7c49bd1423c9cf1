Release 1.4
===========

Runs, in a clean clone of commit e62166c with an empty build folder, on 8
threads: ``make all``, then ``make signoff SIGNOFF_FLAGS="--record -j 8"``,
which found the layouts built and ran the whole sign-off of each level and
the project's checks, then ``signoff run --release`` for each level with an
output folder of its own, and last ``make handoff port-budgets
pll-measured handoff-excerpt`` on the same build. Commit e62166c is release
1.4. CI (``.ci/run`` with an empty HOME, in a clean clone of commit
95cd7c3, which adds the records of runs 18 and 19 to the release) passed
in 21 min 45 s, after the release runs.

Against release 1.3 (run 17), the top has the broadcast fences, the top
register tree built by script with balanced leaves and the NPC step of the
ECO round (run 18), and the testbench and the floorplan and routing checks
share some of their code without a change in what they check. The
partition's final DEF and netlist are those of release 1.3, checksum for
checksum.

=====================================  ==================  ==================
Figure (sign-off of commit e62166c)    cadc_part           cadc_top
=====================================  ==================  ==================
Verdict, whole run with --record       SIGNOFF PASS        SIGNOFF PASS
Verdict, --release                     SIGNOFF PASS        SIGNOFF PASS
Setup WNS, every mode (ns)             +0.256              +0.766
Hold WNS, every mode (ns)              +0.117              +0.087
Static IR drop, worst net              0.14% (VSS)         0.73% (VDDA),
                                                           0.43% (VSS)
Power on the workload (mW)             25.1                165.2
Bench, all runs (s)                    30.7                33.0
Die area (um²), goal                   424,908 / 425,000   5,301,780 / 5,310,000
Cells (synthesis)                      18,272              3,345
=====================================  ==================  ==================

The bench figures come from sign-off runs that shared the machine with
their own other groups (``-j 8``). Against release 1.3 the top's setup
slack grew by 0.34 ns and its hold slack fell by 0.03 ns, and the record
took up the new figures (``runs/signoff.csv``).

The project's checks on the same build:

=================  ========  ===================================================
Check              Verdict   Figure
=================  ========  ===================================================
Flat timing        PASS      every mode at ss, tt and ff; worst setup +0.384 ns
                             (func, ss), worst hold +0.087 ns (func, ff)
Phase matching     PASS      0.334 ns at ss, 0.183 ns at ff
Skew within phase  FAIL      ``clk_ph0`` 1.619 ns at ss, 0.593 ns at ff
Scan shift         PASS      four chains, latencies 5,767 to 5,773 cycles
Four-state reset   PASS
Floorplan          PASS      top 53.3%, partition 62.0% routed (52.9% and 58.5%
                             placed)
=================  ========  ===================================================

The hand-off build's worst flat paths in func mode (``make
handoff-excerpt``), the setup path above the hold path at each corner::

   func     ss_100C_1v60   setup  +0.384 clk_ph0: u_part1/g_group[1].cmd[1]$_DFF_PP0_/Q -> u_part1/g_col[31].u_col.acc[15]$_DFF_P_/D
                           hold   +0.329 asynchronous: u_clkrst.u_sync_rst_ph0.stage[1]$_DFF_PN0_/Q -> u_seq.hold_black[10]$_DFFE_PP0P_/RESET_B
   func     tt_025C_1v80   setup  +1.495 clk_ph0: u_part2/g_col[76].u_col.sample3$_DFF_P_/Q -> u_part2/g_col[76].u_col.retime3$_DFF_P_/SCD
                           hold   +0.152 asynchronous: u_clkrst.u_sync_rst_ph0.stage[1]$_DFF_PN0_/Q -> u_seq.hold_black[10]$_DFFE_PP0P_/RESET_B
   func     ff_n40C_1v95   setup  +1.614 clk_ph0: u_part2/g_col[12].u_col.sample3$_DFF_P_/Q -> u_part2/g_col[12].u_col.retime3$_DFF_P_/SCD
                           hold   +0.087 asynchronous: u_clkrst.u_sync_rst_ph0.stage[1]$_DFF_PN0_/Q -> u_seq.hold_black[10]$_DFFE_PP0P_/RESET_B

The worst setup paths are inside the partitions, with the same slack as
in run 15 at ss. The worst hold path at every corner now runs from the
top's ``clk_ph0`` reset synchronizer into a reset pin of the sequencer's
black level register, two top registers on the new tree. Its removal check
keeps +0.087 ns at ff, where release 1.3's worst hold path kept +0.116 ns.
The cause was not traced. The generated port budget table gives the top -0.49 ns on
``rd_addr`` and -0.11 ns on ``rd_en`` (release 1.3: -1.60 and -0.71 ns),
and the PLL table a largest phase load of 12.7 fF (13.6 fF).

The failing check is the miss that stands in ``signoff/pending``, with its
attempts in runs 08, 12, 14, 16 and 18. As in every release, the clone has
no locked-limits folder beside the project, so the sign-off's lock
comparison was not applicable there. In the working tree, where that folder
is present, ``signoff run --only lock`` passed at both levels.
