Release 1.8
===========

Runs, in a clean clone of commit 9825722 with an empty build folder, on 8
threads: ``make all``, then ``make signoff SIGNOFF_FLAGS="--record -j 8"``,
which found the layouts built and ran the whole sign-off of each level and
the project's checks, then the phase check on the top's route-stage result
(``CHECK_LAYOUT=route``), then ``signoff run --release`` for each level with
an output folder of its own, and last ``make handoff port-budgets
pll-measured handoff-excerpt`` on the same build. Commit 9825722 is release
1.8. ``make signoff`` returned 0. CI (``.ci/run`` with an empty HOME, in
a clean clone of commit c47aa92, which adds the records of runs 28 to 30
to the release) passed in 25 min 11 s, after the release runs.

Against release 1.7 (run 25), the top's ``clk_buf`` tree is built by
script with a fixed depth and the broadcast registers take a branch of
their own (run 28), both levels carry spare cells, and the partition has a
diode at each phase and scan pin (run 29). The top's locked limits no
longer add power for the SRAMs and the PLL, which their Liberty views
already give. The final DEF and netlist of both levels are those of the
integrated build of runs 28 and 29, checksum for checksum.

=====================================  ==================  ==================
Figure (sign-off of commit 9825722)    cadc_part           cadc_top
=====================================  ==================  ==================
Verdict, whole run with --record       SIGNOFF PASS        SIGNOFF PASS
Verdict, --release                     SIGNOFF PASS        SIGNOFF PASS
Setup WNS, every mode (ns)             +0.261              +1.128
Hold WNS, every mode (ns)              +0.106              +0.098
Static IR drop, worst net              0.14% (VSS)         0.36% (VDDA),
                                                           0.32% (VDD)
Power on the workload (mW)             25.35               137.5
Bench, all runs (s)                    26.3                29.6
Die area (um²), goal                   424,908 / 425,000   5,301,780 / 5,310,000
Cells (synthesis)                      18,272              3,372
=====================================  ==================  ==================

The last lines of the four sign-off runs::

   SIGNOFF PASS cadc_part: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS cadc_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   SIGNOFF PASS cadc_part: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS cadc_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

The record check is not applicable in the ``--record`` runs, which write
the figures, and the lock check in every run of the clean clone, which has
no locked copy beside it; the same limits files passed ``lock`` in
the sign-off of the integrated build of runs 28 and 29 in the working
checkout.

The top's power fell from 165.8 to 137.5 mW and its ``VDDA`` drop from
0.73% to 0.36%, since the limits no longer count the SRAMs and the PLL a
second time (integration notes, section Power and IR drop). The SRAMs'
18.5 mW rest on their typical view alone and are an estimate. The record
took up the new figures (``runs/signoff.csv``). The bench figures come
from sign-off runs that shared the machine with their own other groups
(``-j 8``).

The project's checks on the same build:

=================  ========  ===================================================
Check              Verdict   Figure
=================  ========  ===================================================
Flat timing        PASS      every mode at ss, tt and ff; worst setup +0.344 ns
                             (func, ss), worst hold +0.098 ns (func, ff)
Phase matching     PASS      0.337 ns at ss, 0.191 ns at ff
Phase, route       PASS      0.376 ns at ss, 0.203 ns at ff, on the top's
stage                        route-stage result with every trim bank whole
Skew within phase  PASS      ``clk_ph0`` 0.742 ns at ss, 0.293 ns at ff
Scan shift         PASS      four chains, latencies 5,766 to 5,773 cycles
Four-state reset   PASS
Floorplan          PASS      top 53.2%, partition 61.7% routed (52.8% and 58.7%
                             placed); 98 and 81 spares found, every input tied
=================  ========  ===================================================

The hand-off build's worst flat paths in func mode (``make
handoff-excerpt``), the setup path above the hold path at each corner::

   func     ss_100C_1v60   setup  +0.344 clk_ph0: u_part2/g_group[1].cmd[1]$_DFF_PP0_/Q -> u_part2/g_col[21].u_col.acc[14]$_DFF_P_/D
                           hold   +0.439 asynchronous: u_part1/u_rst_sync.stage[1]$_DFF_PN0_/Q -> u_part1/rd_data[8]$_DFFE_PP0P_/RESET_B
   func     tt_025C_1v80   setup  +1.105 clk_ph0: u_part0/g_col[22].u_col.sample3$_DFF_P_/Q -> u_part0/g_col[22].u_col.retime3$_DFF_P_/SCD
                           hold   +0.210 st_clk: u_fmt.st_data[23]$_DFFE_PP0P_/Q -> st_data[23]
   func     ff_n40C_1v95   setup  +1.350 clk_ph0: u_part0/g_col[25].u_col.sample3$_DFF_P_/Q -> u_part0/g_col[25].u_col.retime3$_DFF_P_/SCD
                           hold   +0.098 st_clk: u_fmt.st_data[23]$_DFFE_PP0P_/Q -> st_data[23]

The worst hold at ff is now the stream output against ``st_clk`` at the
port, where release 1.7 had a sampler's link into its retiming flop
(+0.096 ns). ``st_clk`` leaves from a leaf of the new ``clk_buf`` tree.

The generated port budget table gives the top +1.51 ns on ``rd_addr``,
+1.79 ns on ``rd_en``, +2.03 ns on ``win_cmd``, +3.32 ns on ``rd_data`` and
+0.74 ns on ``col_cmp`` (release 1.7: +0.01, +0.24, +2.17, +3.52 and
+0.73 ns). The build that differs only near the divider (run 28, trial d)
gives +1.21 and +1.48 ns on ``rd_addr`` and ``rd_en``.

Phase matching keeps 63 ps of margin at ss, 3 ps less than release 1.7,
and skew within ``clk_ph0`` 58 ps, 60 ps less. The earliest ``clk_ph0``
sink is now a top register at 2.285 ns, where release 1.7's was a
partition sampler, and the latest a partition shadow register at 2.828 ns.
Both stay inside their targets; neither has a check that fails before the
target does.
