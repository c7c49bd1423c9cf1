Whole sign-off of both levels
=============================

Runs: ``signoff run signoff/cadc_part.toml -j 8 --record`` and then
``signoff run signoff/cadc_top.toml -j 8 --record``, on the build of commit
efdb58d (the top rebuilt with the constraints of 9f3a59a), every mode and
corner. The partition took 10 minutes and the top 27, most of it in DRC.
CI (``.ci/run`` with an empty HOME, in a clean clone at commit 42ec709)
passed in 23.5 minutes, mutants and coverage included.

The partition gives **SIGNOFF PASS**, 27 checks passed and none failed. The
top gives SIGNOFF FAIL, with 26 checks passed:

=============  ========  ==============================================================
Check          Verdict   Line of the report
=============  ========  ==============================================================
electrical     FAIL      ``slew/func/ss_100C_1v60: 33 pins over; worst rebuffer2437/A
                         0.572 ns (at most 0.5)``, the same in shift and capture
clocks         FAIL      ``slew/func/tt_025C_1v80: 162.03 ps (at most 150),
                         u_clkrst.div_q$_DFF_PN0_/CLK; 1 of 1538 pins over``
equiv          ERROR     ``[[inserted]] ports: u_part0/scan_in* matches no port``
rtl            OPEN      the sign-off tool's stub of ``pll_4ph`` has its pin ``ref``
                         unescaped, listed as a ``tool:`` row
=============  ========  ==============================================================

The ``equiv`` error came from an entry that tried to list the partitions'
first scan inputs as rewired. The entry was taken out after the run, so the
check now fails on those four pins, where the top's own chain segment feeds
the partitions in the netlist and the ``scan_in`` ports do in the RTL. That
miss and the two slew misses stand in ``signoff/pending`` with their next
steps. ``make equiv`` proves both final netlists equal to their RTL, with
the top's link rewired as in the RTL.

Main figures, in ``runs/signoff.csv``:

====================================  =============  =============  ========
Figure                                cadc_part      cadc_top       Limit
====================================  =============  =============  ========
Setup slack, worst mode and corner    +0.261 ns      +0.735 ns      0
Hold slack, worst mode and corner     +0.064 ns      +0.089 ns      0
Static IR drop, VDD / VSS             0.12 / 0.14%   0.47 / 0.36%   1% / 2%
Static IR drop, VDDA / VSSA           --             0.72 / 0.65%   2%
Power, workload at tt                 24.5 mW        161.9 mW       --
DRC, LVS, antennas, routing           pass           pass           --
====================================  =============  =============  ========

The drops of the two levels add to 0.6% on ``VDD``, well inside the 3% budget in
*Column ADC back end: plan*, section Power and IR drop. The top's power counts each partition by its own run,
the SRAMs at 3 mW each and the PLL at 4.5 mW. The SRAMs and the PLL have
typical views only, so their share is an estimate.

On the same build the project's own checks (``make checks``) pass for flat
timing in every mode and corner, the scan shift simulation, the four-state
run and the floorplan check. Phase matching (0.402 ns at ss) and ``clk_ph0`` skew
(2.23 ns) fail and are listed.
