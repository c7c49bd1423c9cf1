Broadcast registers on buffers of their own
===========================================

Runs: ``make top-cts`` in a second build folder on 8 threads from the
placed top of release 1.5, judged by the ``clk_buf`` arrival at the
broadcast registers (placement parasitics), then ``make top-gds checks
port-budgets`` and ``signoff run signoff/cadc_top.toml -j 8`` on that
build. The partition is that of release 1.5. Figures at ss_100C_1v60.

Cause
-----

In release 1.5 the top overran its share of the partition's ``rd_addr``
budget by 0.07 ns (run 21). The broadcast units' read address and enable
registers launch on ``clk_buf``, whose tree from the tree builder arrives
about 1.8 ns after the top's ``clk_ph0`` registers, since ``clk_buf``
starts behind the divider and the tree spans the die in eight levels. The
broadcast registers of units 0 and 3 sat on leaves of their own, those of
units 1 and 2 on leaves shared with row buffer registers nearby, all at
the deepest level. A tree by script for the whole buffer clock came no
sooner (run 20).

Fix
---

After the tree, each broadcast unit's ``clk_buf`` registers get a
clkbuf_16 of their own at their centre, which takes the clock from the net
above the parent of their old leaf, and a leaf left without loads is
removed. They then launch one buffer sooner than the other ``clk_buf``
registers, in every mode, since the scan clock reaches them through the
same tree in shift and capture.

Trials
------

``clk_buf`` at the broadcast units' ``rd_en`` registers after the clock
stage (placement parasitics)::

   trial                                               unit 0   unit 1   unit 2   unit 3
   release 1.5, leaves of the tree builder             5.06     5.09     5.08     5.10
   a  leaves that clock broadcast registers alone      4.65     5.09     5.08     4.65
      take the clock one level up (units 0 and 3)
   b  one buffer for each unit above the parent of     4.62     4.74     4.72     4.66
      its leaf

Trial b, about 0.4 ns sooner at every unit, was routed and checked.

Results
-------

=========================================  ==================  ==================
Figure                                     Release 1.5         Trial b
=========================================  ==================  ==================
Top share on ``rd_addr`` / ``rd_en``       -0.07 / +0.21 ns    +0.26 / +0.31 ns
Top share on ``win_cmd`` / ``rd_data``     +2.16 / +3.56 ns    +2.16 / +3.57 ns
Skew within ``clk_ph0``, ss / ff           0.699 / 0.254 ns    0.700 / 0.250 ns
Phase sum, ss / ff                         0.373 / 0.199 ns    0.370 / 0.197 ns
Flat setup / hold, worst of every mode     +0.384 / +0.097 ns  +0.384 / +0.097 ns
=========================================  ==================  ==================

The first version named the new buffer and its net alike, and the
sign-off's netlist reader refused the final netlist, where a cell and a
wire then shared one name; the net now ends in an underscore. The sign-off of the trial build passed every group
of the top but three. Its ``lvs`` and ``levels`` groups found no sign-off
of the partition in that folder, whose partition report had been copied
from the release 1.5 build, and its record differed from release 1.5's,
the power figure among them, which left out the partitions for the same
reason. The release build judged both levels whole (run 23). The
project's checks passed on the trial build.

The broadcast registers now come about 0.4 ns before the other ``clk_buf``
registers in shift and capture too. The top's port skew in shift, which
the broadcast registers that end scan chains are part of, passed in the
clocks group of the trial's sign-off.
