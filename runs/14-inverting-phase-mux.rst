Inverting phase muxes
=====================

Runs: ``make top-gds`` on 8 threads in a second build folder, each followed
by ``make check-phase check-skew``, on commit 8f3c850 with the change to
the phase trees below; then ``make check-flat check-scan check-fourstate``
and a whole ``signoff run`` of the top on the second trial's layout. The
partition was not changed. Release 1.2 (run 15) then built the change from
a clean clone.

Cause
-----

Phase matching passed in release 1.1 with 0.358 ns against 0.4 ns, short of
the 0.05 ns of margin that closure aimed for. Of that sum, 0.26 ns is the
derate on 2.6 ns of insertion from each PLL pin to its samplers (run 12).
The first two cells of each phase chain took 0.76 ns of it (phase 1,
partition 2, column 0, ss, build of 5d9f775):

=============================================  ==========
Point, rising edge at the PLL pin              Arrival (ns)
=============================================  ==========
Test mux output (mux2_4)                       0.402
Rising buffer output (clkbuf_16)               0.760
Root input, after the rising wire              0.778
Partition pin                                  1.800
Sampler, column 0                              2.627
=============================================  ==========

A mux2_4 and a clkbuf_16 are each two inverting stages, so the edge passes
four stages before the rising wire where two would do. An inverting mux and
an inverter give the same polarity on the wire. Timed alone from the
ss Liberty, with the PLL's 0.3 ns edge, 0.13 pF on the rising wire and a
clkbuf_16 root behind it, the rising edge reached the root's output in
1.309 ns through a mux2_4 and a clkbuf_16, 1.042 ns through a mux2i_4 and a
clkinv_16, and 1.053 ns through a mux2i_4 and a clkinv_8.

Attempts
--------

==========================================  ============  ===============  ===========  ===================
Build                                       Earliest      Phase sum, ss    Phase sum,   Skew ``clk_ph0``,
                                            sampler (ns)  (worst)          ff           ss, derated
==========================================  ============  ===============  ===========  ===================
Release 1.1 (mux2_4, clkbuf_16)             2.574         0.358            0.196        1.954
mux2i_4 and clkinv_16                       2.505         0.356            0.189        1.912
mux2i_4 and clkinv_8                        2.327         0.343            0.184        1.767
==========================================  ============  ===============  ===========  ===================

With a clkinv_16 above it, the mux's rising output into the inverter's
38 fF passed the ECO round's slew bound (the 0.5 ns limit less its 10%
margin) at ss, and the repair put a buf_2 behind three of the four muxes.
That took back most of the gain. A clkinv_8 has 20 fF of input, the mux's
output stays inside the bound, and no repair cell comes between the two.

Result
------

With the mux2i_4 and the clkinv_8, the rising inverter's output (the end of
the path that every sink of a phase shares) comes at 0.49 ns against
0.76 ns, and the samplers 0.24 ns earlier:

=============================================  ==========
Point, rising edge at the PLL pin              Arrival (ns)
=============================================  ==========
Test mux output (mux2i_4, falling)             0.251
Rising inverter output (clkinv_8)              0.490
Root input, after the rising wire              0.507
Partition pin                                  1.551
Sampler, column 0                              2.389
=============================================  ==========

The worst phase sum at ss falls to 0.343 ns (phases 1 to 3: 0.343, 0.336,
0.343), which keeps 57 ps of margin, and to 0.184 ns at ff. The mismatch
term is 0.018 to 0.025 ns against 0.015 to 0.017 before, since each build
trims from its own routed wires. Skew within ``clk_ph0`` falls from 1.954
to 1.767 ns, since every phase 0 sink comes earlier by the same amount and
the derate acts on less insertion, and the latest sink is now
``u_seq.line_drops_gray[14]`` at 3.835 ns against ``u_seq.row_msel[1]`` at
4.263 ns. Skew stays open.

On the same layout, flat timing passed in every mode and corner (worst
setup +0.384 ns in func at ss, worst hold +0.116 ns at ff), the scan shift
simulation and the four-state check passed, and the top's ``signoff run``
passed every group but three. ``lvs`` and ``levels`` need the partition's
own record from a whole run, which ``make signoff`` provides, and
``record`` compared the power without the partition's own figure.

The top's setup slack at ss fell from +0.781 to +0.431 ns, in sign-off as
in the flow's report. The worst path is now the scan link from
``u_seq.done_black[5]`` to the scan input (SCD) of the divider register
(+0.79 ns in the flow's report of release 1.1),
which takes ``clk_ph0`` at the foot of the rising wire, 3.2 ns before the
top's registers. Hold repair had put two delay cells on that link before
and put three this time, and the data path grew from 3.12 to 3.61 ns.
