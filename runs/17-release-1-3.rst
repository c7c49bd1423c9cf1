Release 1.3
===========

Runs, in a clean clone of commit 2c7ffc2 with an empty build folder, on 8
threads: ``make signoff SIGNOFF_FLAGS="--record -j 8"``, which built both
levels from the RTL to GDS, ran the whole sign-off of each level and the
project's checks, then ``signoff run --release`` for each level with an
output folder of its own, and last ``make handoff port-budgets
pll-measured handoff-excerpt`` on the same build. Commit 2c7ffc2 is release
1.3. CI (``.ci/run`` with an empty HOME, in a clean clone of commit
83a94a3, which adds the record of run 16 to the release) passed in 20 min
12 s, after the release runs.

Against release 1.2 (run 15), the interface specification states what test
mode does to settings transfers and line starts, the testbench checks it
and rule 8.5 (the scan clock is held around every ``rst_n`` change in test
mode) and has a directed case for rule 1.6 (run 03), and the clock stage
searches further back for the divider (run 16). The layout is that of
release 1.2: the final DEF and netlist of both levels are equal checksum for
checksum, and every timing, power and IR figure of the sign-off equals
release 1.2's.

=====================================  ==================  ==================
Figure (sign-off of commit 2c7ffc2)    cadc_part           cadc_top
=====================================  ==================  ==================
Verdict, whole run with --record       SIGNOFF PASS        SIGNOFF PASS
Verdict, --release                     SIGNOFF PASS        SIGNOFF PASS
Setup WNS, every mode (ns)             +0.256              +0.431
Hold WNS, every mode (ns)              +0.117              +0.116
Static IR drop, worst net              0.14% (VSS)         0.73% (VDDA),
                                                           0.42% (VSS)
Power on the workload (mW)             25.1                165.1
Bench, all runs (s)                    31.2                26.0
Die area (um²), goal                   424,908 / 425,000   5,301,780 / 5,310,000
Cells (synthesis)                      18,272              3,345
=====================================  ==================  ==================

The partition's bench figure is the top's bench seen through the
partitions, and it ran while a second build placed and routed trial tops on
four threads (run 16). The top's ran after those trials had paused.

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
Floorplan          PASS      top 53.3%, partition 62.0% routed (52.9% and 58.5%
                             placed)
=================  ========  ===================================================

The hand-off build's worst flat path of every mode and corner (``make
handoff-excerpt``) equals the one listed in run 15, path for path and to
the picosecond, and so do the generated port budget and PLL tables.

The failing check is the miss that stands in ``signoff/pending``, with its
attempts in runs 08, 12, 14 and 16. As in every release, the clone has no
locked-limits folder beside the project, so the sign-off's lock comparison
was not applicable there; the limits files in ``signoff/`` are unchanged
copies of the locked ones.
