Sampler entry and logic roots at the pin
========================================

Runs: ``make part-cts`` of the partition in a second build folder on 8
threads, judged by the ``clk_ph0`` arrivals of the partition alone with
placement parasitics (trials a to d), then ``make all`` and ``make
check-phase check-skew`` for trial d, and ``make top-gds check-phase
check-skew`` for the top's trials e to g on that partition. ``make
signoff SIGNOFF_FLAGS="-j 8"`` ran on trial g, whose scripts are commit
d9e3989. Figures at ss_100C_1v60 unless noted.

Cause
-----

In release 1.4 the skew within ``clk_ph0`` over both levels came to
1.619 ns with the derate, against 0.8 ns. It ran from a partition's
earliest sampler to its latest shadow register. Inside the partition the
samplers came two stages after the pin (half spine and leaf), the column
registers six (branch, logic root, group node, gate, buffer of the gated
net and the leaf of the register), and the shadow registers came through a
branch, a delay cell, a gate in the cluster at the pin, a gated net of up
to 566 um and two buffer levels. Runs 08 to 18 held that the samplers could
not come later, since every 0.1 ns of insertion costs the phase sum 0.01 ns
of derate, and that the branch was all the load the phase 0 pin could take.

The skew figure adds the derate on both sides to the spread::

   skew = latest - earliest + 0.05 x (latest + earliest - 2 x shared trunk)

With the samplers at 2.3 ns the latest register may come no later than
about 2.9 ns, 0.6 ns after the earliest sampler, where it came 1.37 ns
after. Each 0.1 ns that the samplers come later gives back 0.095 ns of
spread and costs the phase sum 0.01 ns, so with the phase sum at 0.334 ns
the samplers may come up to about 0.4 ns later if the logic comes about
0.4 ns sooner.

Trials
------

The partition alone at its clock stage, ``clk_ph0`` arrivals after the pin
(placement parasitics, ss)::

   trial                                              samplers      latest register    spread
   release 1.4 tree                                   0.889-0.915   2.211 (shadow)     1.322
   a  no branch: logic roots, retiming root and port  1.088-1.116   2.068 (shadow)     0.980
      leaf on the pin (bufbuf_16), a shadow root on
      the pin, one clkbuf_16 entry to each sampler
      spine
   b  logic roots clkbuf_16, register leaves behind   1.133-1.162   1.926 (group       0.793
      the group nodes, port leaf on the shadow root                     registers)
   c  shadow gates at their groups on the logic       1.098-1.127   1.801 (shadow)     0.703
      roots, register leaves back on the roots, port
      leaf on the left root, no shadow root
   d  c with a clkbuf_8 ahead of each entry buffer    1.310-1.339   1.773 (shadow)     0.463

The clkbuf_8 is all the load that phases 1 to 3 put on their pins. The
phase 0 pin also drives the two logic roots and the retiming root (a
bufbuf_16, whose input is a third of a clkbuf_16's), so its samplers came
0.07 ns after the other phases' in the partition alone. The top's trim
banks took that up in every flat run below (mismatch at most 0.013 ns).

Flat timing of both routed levels, with the partition of trial d::

   trial                                              phase sum     skew, derated   latest clk_ph0 sink
   d  top of release 1.4                              0.373         1.084           u_seq.win_cmd[1], 3.582 ns
   e  top register tree with four children a node     0.373         1.977           u_seq.line_drops[8], 4.436 ns
   f  binary tree, no trunk buffer, whole tree        0.373         0.930           u_seq.win_cmd[1], 3.434 ns
      still moved to the partitions' mean insertion
   g  f without that move, leaves balanced to the     0.373         0.699           partition shadow register,
      latest within 0.2 ns                                                          3.230 ns

With the partition's own sinks between 2.762 and 3.236 ns (trial d), the
top's registers became the latest. In trial e, repair strung six buffers
along the root's net, which reached across the die to four nodes. In
trial f the tree came 0.35 ns ahead of the partitions' mean insertion
estimated at the clock stage, and the delay that the balance step added
then put it 0.2 ns after the partitions' latest once routed. Without that
step the top's registers arrive between 2.9 and 3.2 ns, inside the
partitions' spread. The leaf balance now delays a leaf only when it is
more than 0.2 ns early, since the smallest delay cell adds about 0.23 ns
and at 0.15 ns the leaves crept later step by step.

Results
-------

Trial g against release 1.4, flat timing of both final netlists with
extracted parasitics:

=========================================  ==================  ==================
Figure                                     Release 1.4         Trial g
=========================================  ==================  ==================
Skew within ``clk_ph0``, ss, derated       1.619 ns            0.699 ns
Skew within ``clk_ph0``, ff, derated       0.593 ns            0.254 ns
Phase sum, ss / ff                         0.334 / 0.183 ns    0.373 / 0.200 ns
Samplers, from the PLL pin (ss)            2.29 to 2.39 ns     2.76 to 2.83 ns
Partition's latest sink (ss)               3.665 ns            3.236 ns
=========================================  ==================  ==================

The skew meets its target with 0.10 ns of margin. The phase sum keeps
0.027 ns of margin at ss, less than the 0.05 ns that closure aimed for:
the samplers come 0.45 ns later from the PLL pin, which adds 0.045 ns of
derate to the sum, and the shorter wire at the partition pins gives back
some of it.

The sign-off of trial g passed every group at both levels but the record,
whose figures had moved, and the top's ``levels`` group, which reads the
partition's verdict::

   cadc_part  fail excepted_endpoints: 3610, recorded as 3618
   cadc_top   fail cell_area_um2: 1.0546e+05, recorded as 1.0839e+05
              fail excepted_endpoints: 7688, recorded as 7690
              fail wire_length_um: 9.9733e+05, recorded as 1.0202e+06

The release run takes these figures up with ``--record`` (run 21). The
project's checks all passed on the same build. With the retiming registers
0.2 ns after the samplers instead of 0.9 ns, the partition's sampler to
retiming links need no long delay cells: its hold buffers fell from 415 to
403, and its dlygate cells among them from 247 to 2. The top's hold buffers
fell from 796 to 540 with its registers earlier on their tree.

The generated port budget table of trial g gives the top -0.07 ns on
``rd_addr`` and +0.21 ns on ``rd_en`` (release 1.4: -0.49 and -0.11 ns),
since the partition's mean register arrival, from which the table counts,
moved with the new tree. A buffer clock tree by script was tried at the
clock stage on the way: two bands with levels of 16, 8, 4 and 8 loads and
the mux driving the two band trunks. The mux then drove 0.40 pF with
1.76 ns of slew, and the broadcast registers came at 6.15 ns at ss against
5.8 ns on the tree builder's tree, so it was dropped.
