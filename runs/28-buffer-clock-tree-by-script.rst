Buffer clock tree by script
===========================

Runs: nine trials of the top's clock stage on the partition of release
1.7, each in a scratch worktree with its own build folder, five of them
taken on to the final views and the port budgets, and one more build (d)
on the partition of release 1.8 that differs from the adopted tree only
near the divider. Trial 9 was adopted (commit 0d7d28d) and its figures
below come from the integrated build of the spares, the phase pin diodes
(run 29) and this tree, and from trial d beside it. The release build is
recorded in run 30.

Cause
-----

In release 1.7 the tree builder gave ``clk_buf`` nine levels across the
die, and the broadcast units' read address and enable registers, which
launch into the partitions' pins, took the clock two levels up that tree.
Builds that differed only near the divider got six to nine levels, which
moved the top's share of the ``rd_addr`` budget from +0.7 to -0.6 ns
(run 27). The fix is a tree whose depth, cells and taps the clock script
fixes.

The divider's output comes about 2.1 ns after the PLL pin at ss, where the
top's ``clk_ph0`` registers take the clock at about 2.5 ns, so no tree
across the bottom strip and the SRAM row can bring ``clk_buf`` there too,
as the first plan had it. The broadcast registers take a branch of their
own instead, and the rest of ``clk_buf`` a tree of fixed depth, which
arrives about 1.3 ns after the ``clk_ph0`` registers.

Trials
------

Figures at the clock stage come from placement estimates, the others from
the routed and extracted top. Hold buffers count every buffer that hold
repair inserted at the clock stage.

=====  ================================================  ==========================  =================================================
Trial  Tree                                              Clock stage (ss)            Result
=====  ================================================  ==========================  =================================================
1      four children to a node, leaves of 24 within      ``clk_buf`` mean 4.34 ns,   0.9 ns sooner than the tree builder's, still
       300 um (76 leaves, four levels), clkbuf_16,       broadcast registers 4.45    2.8 ns of root to leaf at 0.3 to 0.7 ns a level
       root beside the mux                               ns, 401 hold buffers
2      1 and a broadcast branch: rising buffer, a root   broadcast registers 3.50    The ECO round's repair strung six buffers on the
       in the channel for each half driving both units   ns                          root's 1.7 mm wire: registers at 5.08 ns,
                                                                                     ``rd_addr`` share -0.02 ns
3      branch shaped as the phase trunks (root at the    broadcast registers 3.44    ``rd_addr`` +1.23 ns, but six buffers on the
       centre, a node between two units)                 ns                          tree's root wire, hold in shift -0.84 ns at ss
                                                                                     at the output ports, 1,650 hold buffers in the
                                                                                     ECO round and setup -0.26 ns
4      3, leaves of 32 within 400 um (55 leaves, three   mean 4.29 ns                --
       levels)
5      4 with clkinv_16 nodes                            mean 4.10 ns, branch 3.72   --
                                                         ns (the mux2_2 slowed)
6      5, divider sdfrtp_1, mux2_4, buf_8 tap            mean 3.78 ns, branch 3.41   root wire buffered again in the ECO round: hold
                                                         ns, 257 hold buffers        in shift -1.53 ns at ss
7      6, two children to the root, four below, leaves   mean 4.04 ns                routed slew 0.57 ns at a node with four children
       of 40 within 450 um (50 leaves)                                               600 um apart, buffers added, ``clk_buf`` up to
                                                                                     7.34 ns
8      7 with two children to every node (six levels)    mean 4.03 ns, node slews    the root, pushed above the PLL keep-out, drove
       and the root at its children's centroid           0.25 ns at most             both halves around it: 0.54 ns once routed, two
                                                                                     buffers added, mean 5.20 ns
9      8 with a root for each half beside the mux        mean 3.75 ns, 268 hold      no buffer added, one ECO round, ``rd_addr``
                                                         buffers                     +1.33 ns, ``rd_en`` +1.66 ns, flat timing met
=====  ================================================  ==========================  =================================================

The trials show two traps. A tree net whose routed slew passes 0.45 ns at
ss gets buffers from the ECO round's ``repair_design``, which adds levels
that the script did not plan, and where that happens at the root it
delays every ``clk_buf`` register. In shift and capture all registers run
on the scan clock, and the output ports' budgets count from the mean
arrival, which the thousand ``clk_buf`` registers dominate. A late tree
then fails hold at ``ramp_code`` and ``cmp_en``, and hold repair in the
ECO round added more than 500 buffers a round without reaching zero.

Trial 9 keeps every tree net to two loads, and each root, beside the mux,
drives only its half over at most 700 um. The broadcast branch uses the
trunk shape that the phase trees have routed without repair in every
release.

Results
-------

The integrated build (spares, diodes and trial 9, commit 0d7d28d) and
trial d, which takes back the divider path sizing of trial 6 (divider
sdfrtp_4, mux2_2 and a clkbuf_4 tap, as in release 1.7), on the same
partition:

======================================  ==================  ================  ================
Figure (ss unless given)                Release 1.7         Integrated        Trial d
======================================  ==================  ================  ================
``clk_buf`` tree levels                 9 (tree builder)    6 and a leaf      6 and a leaf
``clk_buf`` registers, mean / max       5.38 / 5.72 ns      3.79 / 4.46 ns    4.10 / 4.79 ns
Top ``clk_ph0`` registers, mean         2.60 ns             2.51 ns           2.52 ns
Top share of ``rd_addr``                +0.01 ns            +1.51 ns          +1.21 ns
Top share of ``rd_en``                  +0.24 ns            +1.79 ns          +1.48 ns
Top setup / hold in the flow            +1.151 / +0.134     +1.13 / +0.10     +1.20 / +0.11
Flat setup / hold, worst mode           +0.38 / +0.10       +0.34 / +0.10     +0.34 / +0.11
Hold buffers inserted: clock,           527, 186, 120       268, 250, 188     333, 180, 82
global route, ECO round
Hold cells in the final netlist         833                 700               595
======================================  ==================  ================  ================

The depth stays at six levels and a leaf in both builds, and the shares
move by 0.3 ns with the divider's own delay, where the tree builder's
depth had moved them by 1.3 ns. Every share of a partition port budget is
met by at least 0.5 ns in both (``win_cmd`` +2.03, ``rd_data`` +3.32,
``col_cmp`` +0.74 ns in the integrated build). Hold is met in every mode
of both, in the flow and flat. The integrated build has 133 fewer hold
cells than release 1.7 and trial d 238 fewer, since ``clk_buf`` now comes
1.3 ns after the ``clk_ph0`` registers where it came 2.8 ns after them.

The divider path sizing stays in: it takes 0.3 ns off the launch into the
partitions for three cells resized. In shift the scan clock input of the
``clk_buf`` mux takes six delay cells in the integrated build and five in
trial d, two to bring the ``clk_buf`` registers to the ``clk_ph0``
registers and the rest until the read ports hold by 0.1 ns at ff.

Not done: the scripts that printed the trials' net slews and clock paths
were run against the trial databases and are not committed.
