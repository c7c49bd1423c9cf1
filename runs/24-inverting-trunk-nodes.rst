Inverting roots and nodes in the phase trunks
=============================================

Runs: ``make top-cts`` in a second build folder on 8 threads from the
placed top of release 1.6, judged by the clock arrivals at the partition
pins and the top registers (placement parasitics); then, for trials 2 and
5, ``make top-gds check-phase check-skew check-flat port-budgets``, and
for trial 5 ``signoff run signoff/cadc_top.toml -j 8`` on that build. The
partition is that of release 1.6. Figures at ss_100C_1v60 unless named.

Cause
-----

Phase matching passed in release 1.6 with 0.370 ns against 0.4 ns, 30 ps
of margin against the 50 ps that closure aimed for (run 23). Of the sum,
0.28 ns is the derate on about 2.8 ns of insertion from each PLL pin to its
samplers, so 50 ps of margin needs about 0.2 ns less insertion on every
phase. The root and node of each H-tree were clkbuf_16s, each two inverting
stages with 0.47 to 0.50 ns of delay into 0.13 to 0.17 pF (phase 0,
partition 2, build of 0516b06)::

   0.000 ^ u_clkrst.u_pll/ph0 (pll_4ph)
   0.250 v u_clkrst.u_mux_ph0.u_mux/Y (mux2i_4)
   0.535 ^ clk_ph0_rise7410/Y (clkinv_8)
   1.034 ^ clk_ph0_root_right7409/X (clkbuf_16)
   1.504 ^ clk_ph0_node_u_part27407/X (clkbuf_16)

Shortening only the partitions' share would break the skew within
``clk_ph0``: the top's other registers, on their tree from the rising
wire, came up to 3.18 ns, and would become the latest sinks.

Fix
---

Timed alone from the ss Liberty with the routed loads lumped, the chain
from the mux to the partition pin took 1.615 ns with two clkbuf_16s,
1.480 ns with two clkinv_16s (whose 41 fF inputs slowed the rising
inverter to 0.47 ns of slew), and 1.295 ns with an inv_12 root and a
clkinv_16 node. The roots are now inv_12 and the nodes clkinv_16, so the
edge passes two stages where it passed four. The tap on the rising wire
and the root of the top register tree become an inv_12 and a clkinv_16
in the same way.

The partitions' registers then take the clock about 0.37 ns sooner, and
the top's share of the ``rd_addr`` and ``rd_en`` budgets, which is counted
from the partition's mean register clock arrival, shrinks by as much. The broadcast
units' read registers therefore take ``clk_buf`` two levels above their
leaf instead of one. In shift and capture this brought them before the
partition registers behind the read ports, and hold repair put a
dlygate4sd2 on the read address (0.56 ns at ss on ``rd_addr[3]`` of
partition 1), which counts in every mode. The
test balance of the clock stage now adds delay cells on the scan clock
input of the ``clk_buf`` mux until the read ports hold with twice the hold
margin at ff in shift and capture, which costs nothing in func.

Trials
------

==========  ====================================================  ========  ===========  ==============  ============
Trial       Change                                                Phase     Skew         Top share       Result
                                                                  sum, ss   ``clk_ph0``  ``rd_addr`` /
                                                                            ss (ns)      ``rd_en``
==========  ====================================================  ========  ===========  ==============  ============
1.6         Release 1.6                                           0.370     0.700        +0.26 / +0.31   --
1           Inverting roots and nodes; register tree root moved   --        1.326        --              skew fails
            beside the rising inverter in place of its tap
2           Inverting roots and nodes; register tap and root      0.335     0.692        -0.60 / -0.49   share missed
            inverters; read registers two levels up
3           As 2, read registers three levels up, test delay      --        --           --              stopped at
            until they reach their partition's mean insertion                                            clock stage
4           As 2, with the test delay of trial 3                  --        --           --              same cells
                                                                                                         as trial 5
5           As 2, test delay until the read ports hold at ff      0.334     0.682        +0.01 / +0.24   all met
==========  ====================================================  ========  ===========  ==============  ============

In trial 1 the root of the register tree, moved beside the rising inverter,
drove a wire across the bottom strip, and repair put three clkbuf_16 on
it. The top registers came at 3.45 ns, after the partitions' latest at
2.83 ns. Trial 3 aimed the test delay at the partition's mean insertion.
With the read registers three levels up that asked 1.19 ns of delay, the
clock stage placed 573 hold buffers against 385 and its worst setup slack
fell from 1.13 to 0.25 ns, so it went no further. Trial 4 put the same
four delay cells on the scan clock input as trial 5, whose criterion is the
hold slack that repair would otherwise mend; trial 5 was routed.

In trial 2 and later the tree builder gave ``clk_buf`` nine levels where it
gave eight in release 1.6, after the legalizer had moved a few cells
differently around the new trunk cells. The other ``clk_buf`` registers
came 0.53 ns later on average (5.40 against 4.86 ns in flat timing). The
read registers, two levels up, launch at 4.72 ns on average, as in release
1.6 (4.70 ns), and the top's share on ``rd_addr`` keeps 0.01 ns.

Results
-------

Trial 5, against release 1.6 (run 23):

=========================================  ==================  ==================
Figure                                     Release 1.6         Trial 5
=========================================  ==================  ==================
Node output at partition 2, ``clk_ph1``    1.472 ns            1.152 ns
Earliest sampler, ``clk_ph0``              2.759 ns            2.380 ns
Phase sum, ss / ff                         0.370 / 0.197 ns    0.334 / 0.184 ns
Skew within ``clk_ph0``, ss / ff           0.700 / 0.250 ns    0.682 / 0.250 ns
Top share on ``rd_addr`` / ``rd_en``       +0.26 / +0.31 ns    +0.01 / +0.24 ns
Flat setup / hold, worst of every mode     +0.384 / +0.097 ns  +0.384 / +0.096 ns
Hold buffers placed in the top's flow      582                 833
=========================================  ==================  ==================

The insertion from the PLL pin to the sampler of phase 1, partition 2,
column 0 came to 2.444 ns against 2.801 ns. The rising inverter now drives
the inv_12 inputs and comes 0.07 ns slower, and the root and node come
0.18 and 0.21 ns faster, with 0.21 and 0.16 ns of slew at their outputs.
The sharper edge at the pin also takes 0.04 ns off the entry buffers.

Each hold buffer was classed by the worst hold path through it at ff, in
func and in shift. Those on crossings from ``clk_ph0`` to ``clk_buf`` in
func went from 309 to 651, since the top's ``clk_ph0`` registers now come
0.52 ns sooner on average (2.55 against 3.07 ns) and the ``clk_buf``
registers 0.53 ns later;
those that hold scan links in shift went from 143 to 68.

The top's ``signoff run`` of trial 5 passed every group but three:
``lvs`` and ``levels`` found no sign-off of the partition in that folder,
and ``record`` compared the power without the partition's own figure, as in
run 22. Worst setup +1.151 ns, worst hold +0.134 ns.
