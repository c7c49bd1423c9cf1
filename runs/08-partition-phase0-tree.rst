Partition phase 0 logic tree
============================

Runs: ``make part-gds part-abstract`` with the new ``flow/cadc_part/clock.tcl``
in a build folder of its own, on 4 threads, judged after the clock tree
stage and then routed. ``signoff run`` of ``--only
slack,electrical,clocks,crossings`` ran on that partition, and the project's
skew and phase checks over both levels with the first-pass top. Figures at
ss_100C_1v60, extracted, unless noted.

Cause. The 128 column gates and 8 shadow gates hung on roots of their own at
the partition pin, and each shadow gate drove its 16 column leaves directly
(221 fF, 1.0 ns of slew, 1.07 ns in the gate). The shadow registers came at
2.61 ns after the pin and the command, readout and reset registers at
2.43 ns, against 0.90 ns for the samplers. The shadow registers were also
0.45 ns after the column registers whose outputs they take, and hold repair
put 1,393 buffers on their data inputs.

Fix. The sampler spines stay as they are, alike in all four phases. The rest
of phase 0 hangs on one clkbuf_16 branch beside the pin, which drives only a
cluster next to it: two logic roots, the retiming root, the eight shadow
gates and the leaf of the port registers. Each logic root drives one node
for each column group, placed over that group's 16 column gates, and each
column gate stands at the centre of its 18 registers. A balance step after
the tree adds a delay cell ahead of a shadow gate or register leaf until its
registers are within 0.2 ns of the column registers (14 cells).

======================================================  ==============  ==============
Figure (partition alone)                                Before          After
======================================================  ==============  ==============
clk_ph0 register arrival, earliest to latest (ns)       0.897 to 2.615  0.944 to 2.146
clk_ph0 skew, sign-off's figure (ns)                    1.750           1.202
Same, derated 1.05 late / 0.95 early (ns)               1.894           1.357
Phase mismatch at one column, ss / ff (ns)              0.029 / 0.012   0.011 / 0.007
Hold buffers, clock stage + route + ECO                 1,856           342
Setup / hold WNS, every mode (ns)                       +0.24 / +0.08   +0.257 / +0.122
======================================================  ==============  ==============

Of the 342 hold buffers, 256 are on the sampler to retiming links of phase
0, as before, and 7 on scan inputs of gated registers. The ph3 to ph0
crossing keeps 1.18 to 1.32 ns. Sign-off's slack, electrical, clocks and
crossings groups pass on the new partition.

What could not be reached. The target for this tree was the phase 0 sinks
within about 0.45 ns derated inside the partition, and the result is
1.36 ns. Every femtofarad on the phase 0 pin delays the phase 0 samplers
against the other phases by about 2.7 ps, so the pin takes one branch
input and no spine level of its own. From that branch, 136 gates over the
whole core need two buffer levels, and a column's gated net (50 to 70 fF)
needs a buffer behind the gate, or its clock pins see 0.2 ns of slew at tt
against 0.15. The gated registers therefore come no earlier than about
2.0 ns, and the samplers may not come later. Tried and not taken:

============================================================  ============================================
Attempt                                                       Result
============================================================  ============================================
Nine bufbuf_16 at the pin, one a group, with matched loads    Column registers 1.75 ns, but every sampler
on the other phase pins                                       +0.11 ns, so +0.011 ns on the phase sum
Each column's registers packed round its gate, the gate       Gated nets still about 55 fF, clock pin slew
driving them directly                                         0.23 ns at tt, no earlier registers
Both half spines of every phase at one offset from the        Mismatch 0.026 ns and samplers 0.03 ns later
centre
The branch driving the group nodes directly (391 fF)          Branch slew 0.6 ns, every logic register later
============================================================  ============================================

The skew within ``clk_ph0`` over both levels therefore stays in
``signoff/pending`` with the figure of the release build. No clock gate was
cloned, so the netlist and its equivalence are unchanged.
