Scan enable window
==================

Runs: ``checks/flat_timing.tcl`` in shift and capture at ss, tt and ff on
the final netlists and SPEF of release 1.7 (commit ff8f7e5), first by hand
with ``scan_en`` freed and launched at the falling edge of ``scan_clk``,
then as ``make check-flat`` with the window below; and once from a scratch
copy with a 15 ns window.

Cause
-----

The interface specification let ``scan_en`` change at any time while
``scan_clk`` is low, and said nothing of how long before the next edge it
must settle (rule 8.4 of the design review's list, left open in run 03).
The constraints hold ``scan_en`` constant in shift and capture, so no
timing run had looked at it. Its buffer tree runs from the port across the
bottom strip and up into each partition, 8.6 ns at ss to the farthest scan
flop, and it reaches the scan enable of every scan flop and of the clock
gates in front of the column accumulators and shadow registers.

With ``scan_en`` freed and launched at the falling edge, flat timing gave
12.52 ns of setup at ss, at the shadow clock gate of group 5 in partition 0,
which takes the next rising edge 20 ns later, and 0.635 ns of hold at ff,
at the phase 1 samplers, which take the falling edge itself in test mode.
A change late in the low half, as the old rule allowed, could thus miss the
shadow clock gates by up to 7.5 ns at ss.

Fix
---

The interface specification (section Test mode) now lets ``scan_en``
change only from a falling edge of ``scan_clk`` to 10 ns after it. The
flat timing check, in shift and in capture, frees ``scan_en`` after the
mode's own figures, launches it anywhere in that window on the falling
edge of the scan clock, and fails on a negative setup or hold slack from
it, or where no path from it is timed.

From a scratch copy with a 15 ns window the check failed as it should::

   scan_en  ss_100C_1v60   setup -2.476 at u_part0/g_group[5].u_shadow_icg.u_cell/SCE, launched 0 to 15.0 ns after the falling scan_clk edge
   FAIL capture ss_100C_1v60 scan_en setup -2.476 ns

Results
-------

``make check-flat`` on the release 1.7 build passed in every mode and
corner, with the same figures as in run 25 for the modes themselves. The
scan enable window, alike in shift and capture:

=============  =============  ================================  ============  ================================
Corner         Setup (ns)     At                                Hold (ns)     At
=============  =============  ================================  ============  ================================
ss_100C_1v60   +2.524         shadow clock gate, group 5,       +2.116        phase 1 sampler, column 85,
                              partition 0                                     partition 1
tt_025C_1v80   +5.544         the same                          +1.007        the same
ff_n40C_1v95   +6.758         shadow clock gate, group 3,       +0.635        the same
                              partition 0
=============  =============  ================================  ============  ================================

The benches hold ``scan_en`` while ``scan_clk`` runs: the scan shift
simulation sets it before the first edge and shifts only, and the
testbench keeps it at 0. Capture cycles between shifts, where a tester
changes ``scan_en``, are timed here but not simulated.
