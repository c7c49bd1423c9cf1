Release 1.9
===========

Runs, in a clean clone of commit 3bad3f2 with an empty build folder, on 8
threads: ``make all eco``, then ``make signoff SIGNOFF_FLAGS="--record -j
8"``, which found the layouts built and ran the whole sign-off of
``cadc_part``, ``cadc_top`` and ``cadc_top_eco`` and the project's checks on
both top layouts, then the phase check on the top's route-stage result
(``CHECK_LAYOUT=route``), then ``signoff run --release`` for each of the
three with an output folder of its own, and last ``make handoff
port-budgets pll-measured handoff-excerpt`` on the same build. ``make
signoff`` returned 0. Commit 3bad3f2 holds every source and script of
release 1.9. Commit 3674db6 after it changes only the order in which CI
builds the ECO's views and synthesis, which CI needed (see CI below).

Release 1.9 is release 1.8 with the ``SET_BUSY`` change as a metal-only
ECO (run 31). The build rebuilt release 1.8's final DEF and netlist at both
levels checksum for checksum as in run 30, and the ECO's twice over (in the
working build of run 31 and here):

=========================  ==================  ==================  ==================
SHA-256, first 16 digits   cadc_part           cadc_top            cadc_top_eco
=========================  ==================  ==================  ==================
``final.def``              bb11d2fedfd30ec0    b8e52a2488c7105e    243c667b3f590b98
``final.v``                b76d59e803054dcc    99450bac6618a00c    5eeb88b0215d7445
=========================  ==================  ==================  ==================

=====================================  ==================  ==================  ==================
Figure (sign-off of commit 3bad3f2)    cadc_part           cadc_top            cadc_top_eco
=====================================  ==================  ==================  ==================
Verdict, whole run with --record       SIGNOFF PASS        SIGNOFF PASS        SIGNOFF PASS
Verdict, --release                     SIGNOFF PASS        SIGNOFF PASS        SIGNOFF PASS
Setup WNS, every mode (ns)             +0.261              +1.128              +1.128
Hold WNS, every mode (ns)              +0.106              +0.098              +0.098
Static IR drop, worst net              0.14%               0.36% (VDDA)        0.36% (VDDA)
Power on the workload (mW)             25.35               137.48              137.48
Bench, all runs (s), --release run     32.9                30.6                35.6
Cells added, removed, resized, moved   --                  --                  0, 0, 0, 0
Nets rerouted                          --                  --                  8
Cells (synthesis)                      18,272              3,372               3,339
=====================================  ==================  ==================  ==================

The last lines of the six sign-off runs::

   SIGNOFF PASS cadc_part: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS cadc_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   SIGNOFF PASS cadc_top_eco: 30 passed; not applicable: lock, rebuilt, faults, record
   SIGNOFF PASS cadc_part: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS cadc_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   SIGNOFF PASS cadc_top_eco: 31 passed; not applicable: lock, rebuilt, faults

The record check is not applicable in the ``--record`` runs, which write
the figures (the ECO's row of ``runs/signoff.csv`` is new), and the lock
check in every run of the clean clone, which has no locked copy beside it.
The same limits files passed ``lock`` in the ECO's sign-off of run 31 in
the working checkout. The ECO's ``frozen`` check passed 9 of 9 items
against release 1.8's final DEF, with base layers, pins, pin order,
outline and clock tree kept and via3 to met5 held, and its goals gave 0
cells added, removed, resized or moved and 8 nets rerouted. Its
equivalence with the patched RTL's synthesis, its RTL check, LVS, DRC and
the gate simulation of the patched bench on both its netlists passed.

The bench figures come from sign-off runs that shared the machine with
their own other groups (``-j 8``). In the whole runs, which also shared it
with CI, they were 32.6, 33.6 and 39.1 s. The ECO's bench is 5 s longer
than the top's, from the ``setbusy`` test and the STATUS checks, and close
to the 40 s budget when the machine is loaded.

The project's checks on the same build gave the same figures on release
1.8's top and on the ECO's:

=================  ========  ===================================================
Check              Verdict   Figure (both tops)
=================  ========  ===================================================
Flat timing        PASS      every mode at ss, tt and ff; worst setup +0.344 ns
                             (func, ss), worst hold +0.098 ns (func, ff)
Phase matching     PASS      0.337 ns at ss, 0.191 ns at ff
Phase, route       PASS      0.376 ns at ss, 0.203 ns at ff, on the top's
stage                        route-stage result with every trim bank whole
Skew within phase  PASS      ``clk_ph0`` 0.742 ns at ss, 0.293 ns at ff
Scan shift         PASS      four chains
Four-state reset   PASS
Floorplan          PASS      98 and 81 spares found; on the ECO's top, 2 used by
                             the ECO and every other input tied
=================  ========  ===================================================

``make handoff`` checked 36 views and 28 timing files (the ECO's views in
``cadc_top_eco/``), and ``make port-budgets pll-measured`` wrote the two
tables of the documents unchanged.

CI
--

A first CI run (``.ci/run`` with an empty HOME, in a clean clone of
commit 3bad3f2, beside the release's whole sign-off runs) passed the
ECO's patched bench (design 14 of 14, bench 16 of 16) and everything up to
the ECO's equivalence, which stopped because CI had not built the patched
RTL's synthesis, whose hints it reads (``error copying
".../cadc_top_eco/stages"``). Commit 3674db6 builds it, and the
equivalence then passed in the same clone. CI on a clean clone of commit
3674db6, alone on the machine, passed in 28 min 37 s (``CI_EXIT=0``), with
the ECO's patched bench, the ECO stage and its equivalence
(``Verdict: EQUIVALENT (exit 0)``).
