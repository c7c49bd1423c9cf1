Release 1.9 signed off with each SRAM at 3 mW
=============================================

The top's limits (``signoff/cadc_top.limits.toml`` and
``signoff/cadc_top_eco.limits.toml``) add 0.69 mW to each
sky130_sram_1kbyte_1rw1r_32x256_8 instance, so that each SRAM counts at the
3 mW that the statement of work assumes for the static IR drop. Commit
e5d7304 copies them. Its sources and scripts equal those of release 1.9
(commit 3bad3f2); only the limits files and documents differ.

Runs, with sign-off 1.6d, in a clean clone of commit e5d7304 with an empty
build folder, on 8 threads, on a machine that had never built the
project: ``make all eco`` (532 s), then ``make signoff SIGNOFF_FLAGS="--record
-j 8"`` (2,652 s), which ran the whole sign-off of ``cadc_part``,
``cadc_top`` and ``cadc_top_eco`` and the project's checks on both top
layouts, then ``make check-phase CHECK_LAYOUT=route``, then ``signoff run
--release`` for each of the three with an output folder of its own (614,
984 and 1,048 s), and last ``make handoff port-budgets pll-measured
handoff-excerpt`` (112 s). Every step returned 0.

The build rebuilt the final DEF and netlist of every level checksum for
checksum as in runs 30 and 32:

=========================  ==================  ==================  ==================
SHA-256, first 16 digits   cadc_part           cadc_top            cadc_top_eco
=========================  ==================  ==================  ==================
``final.def``              bb11d2fedfd30ec0    b8e52a2488c7105e    243c667b3f590b98
``final.v``                b76d59e803054dcc    99450bac6618a00c    5eeb88b0215d7445
=========================  ==================  ==================  ==================

=====================================  ==================  ==================  ==================
Figure (sign-off of commit e5d7304)    cadc_part           cadc_top            cadc_top_eco
=====================================  ==================  ==================  ==================
Verdict, whole run with --record       SIGNOFF PASS        SIGNOFF PASS        SIGNOFF PASS
Verdict, --release                     SIGNOFF PASS        SIGNOFF PASS        SIGNOFF PASS
Setup WNS, every mode (ns)             +0.261              +1.128              +1.128
Hold WNS, every mode (ns)              +0.106              +0.098              +0.098
Static IR drop, worst net              0.14% (VSS)         0.36% (VDDA)        0.36% (VDDA)
Power on the workload (mW)             25.35               143.00              143.00
Bench, all runs (s), whole run         28.3                24.0                31.7
Bench, all runs (s), --release run     28.3                28.5                30.4
ECO: cells added, removed, resized,    --                  --                  0, 0, 0, 0
moved
ECO: nets rerouted                     --                  --                  8
=====================================  ==================  ==================  ==================

The last lines of the six sign-off runs::

   SIGNOFF PASS cadc_part: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS cadc_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   SIGNOFF PASS cadc_top_eco: 30 passed; not applicable: lock, rebuilt, faults, record
   SIGNOFF PASS cadc_part: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS cadc_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   SIGNOFF PASS cadc_top_eco: 31 passed; not applicable: lock, rebuilt, faults

The record check is not applicable in the ``--record`` runs, which wrote
the new power figure of both tops into ``runs/signoff.csv``, and the lock
check in every run of the clean clone, which has no locked copy beside it.
``signoff lock`` passed on the same limits files in the working checkout
(16 of 16 locked files equal). The ECO's ``frozen`` check passed 9 of 9
items against release 1.8's final DEF.

Power and drop, before and after
--------------------------------

"Before" is a run of the power and IR checks alone (``--only power,ir``)
on the same build, with the top's limits as they were before commit
e5d7304, that is without the 0.69 mW per SRAM. "After" is the whole
sign-off above. The SRAM share is the macro power less the four
partitions (25.35 mW each, their own sign-off figure) and the PLL's 4.5 mW.

=========================  ==========  ==========
Top, workload, tt (mW)     Before      After
=========================  ==========  ==========
Partitions                 101.40      101.40
SRAMs (eight)              18.46       23.98
PLL                        4.50        4.50
Top's own cells            13.12       13.12
Total                      137.48      143.00
=========================  ==========  ==========

==========  ===========================  ===========================  ======
Net         Before                       After                        Limit
==========  ===========================  ===========================  ======
``VDD``     0.31689%, 5.70 mV            0.31994%, 5.76 mV            2%
``VSS``     0.29522%, 5.31 mV            0.29572%, 5.32 mV            2%
``VDDA``    0.36344%, 6.54 mV            0.36344%, 6.54 mV            2%
``VSSA``    0.32533%, 5.86 mV            0.32533%, 5.86 mV            2%
==========  ===========================  ===========================  ======

The eight SRAMs draw 5.52 mW more. The worst core drop stays at the same
points, over ``u_part2`` on ``VDD`` and over ``u_part1`` on ``VSS``, and
rises there by 0.06 and 0.01 mV. ``VDDA`` and ``VSSA`` carry only the
PLL and do not change. The partition's own drops (0.12% on ``VDD``, 0.14%
on ``VSS``) come from its own run and do not change either. The SRAM figure
is still an estimate: their only Liberty view is typical.

Project checks
--------------

On the same build, every project check passed on both tops with the
figures of run 32: flat timing in every mode at ss, tt and ff (worst setup
+0.344 ns in func at ss, worst hold +0.098 ns in func at ff), phase matching
0.337 ns at ss and 0.191 ns at ff, on the route stage's result 0.376 and
0.203 ns, ``clk_ph0`` skew 0.742 ns at ss and 0.293 ns at ff, scan shift
through the four chains, the four-state reset, and the floorplan (81 and 98
spares, 2 used by the ECO on its top). ``make handoff`` rebuilt the views
of the three (``SHA256SUMS`` lists 64 files), and ``make port-budgets
pll-measured`` wrote both tables of the documents unchanged.

CI
--

CI (``.ci/run`` with an empty HOME, in a clean clone of commit d32383f,
alone on the machine) passed in 24 min 55 s (``CI_EXIT=0``), with the
ECO's patched bench, the ECO stage and its equivalence (``Verdict:
EQUIVALENT (exit 0)``). Commit d32383f holds the sources of e5d7304 and
the documents and records of this run.
