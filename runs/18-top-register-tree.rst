Top register tree by script
===========================

Runs: ``make top-final`` (trial 15, and trial 16 from its clock stage) and
``make top-gds`` (trial 17) in a second build folder on 8 threads, each
followed by ``make check-phase check-skew``, then ``make check-flat
port-budgets`` on 4 threads and ``signoff run signoff/cadc_top.toml -j 8``
on the trial build. The partition was not changed. Trial 15 is commit
f5661d9, trial 17 commit d89b2ab and trial 18 commit e62166c, which
release 1.4 builds (run 19).

Cause
-----

In release 1.3 the top's latest ``clk_ph0`` register came 0.16 ns after the
partitions' latest, behind the tree builder's nine-level tree, and the
broadcast units' read address registers stood 1.1 mm from partition 0's
pins (run 16). Run 16 showed that a register tree built by script can meet
the partitions (trial 11), but halving the registers by count left one
leaf of 23 registers spread over more than a millimetre, with 0.87 ns of
slew. A first version of the groups below, with a span limit, showed two
such outliers among the top's ``clk_ph0`` sinks, each on a leaf of its
own::

   clk_ph0_register_node7962 -> scan_lockup_3_6     (4,087, 694 um)
   clk_ph0_register_node7964 -> scan_lockup_0_0     (  597, 696 um)

They are the scan lockup latches beside partitions 3 and 0. The latches
are no edge-triggered sinks of the skew check, but a group that holds one
of them reaches across the die.

Fix
---

Leaf groups are now formed in two ways. A group that spans more than
300 um is cut at its widest gap along the longer side of its box, and a
group of more than 24 registers is halved by count. Each group gets a leaf
clkbuf_16, and the leaves are halved by count at equal depth under a trunk
buffer from the tap on the rising wire. The lockup latches join the fence
group of the nearest partition. The 180 top registers then form 13 compact
leaves (4 to 19 registers each, spans of 20 to 130 um) under 4 levels.

The fences, the row clearance at the SRAM pin edges and the single
clkbuf_16 per fence came from run 16, with the buffer clock branch of
trial 8. The sign-off of that build (trial 15) failed its clock checks::

   fail port_skew/func/ss_100C_1v60/clk_ph0: 0.58415 ns (at most 0.5),
        u_seq.cmp_en$_DFF_PP0_/CLK at 3.726, mean 3.142; 1 of 13 port registers over
   fail slew/func/tt_025C_1v80: 158.1 ps (at most 150),
        u_bcast1.win_cmd[0]$_DFF_PP0_/CLK; 37 of 1538 pins over
   fail port_skew/shift/ss_100C_1v60/clk_scan: 1.6373 ns (at most 1.2),
        u_bcast3.rd_addr[0]$_DFF_PP0_/CLK at 2.519, mean 4.157; 3 of 335 port registers over

The tree's nodes drive wires of unequal length (0.03 to 0.23 pF), so its
leaves spread over 0.45 ns, and the comparator enable's register sat on
the slowest one. One clkbuf_16 drove each whole fence. The buffer clock
branch left the test balance out, since it joins the mux after the tree is
built, so in shift the broadcast registers that end scan chains came
1.64 ns early. Its DRC and LVS failed too, on a GDS left from an earlier
build, since that trial stopped at ``top-final``.

Trial 17 takes the broadcast units' buffer clock registers back onto the
buffer clock tree, gives each fence leaf clkbuf_16s (at most 16 registers
within 150 um) under one clkbuf_16, and has the clock balance step delay
every top register leaf that is more than 0.15 ns ahead of the latest. At
the clock stage the leaves then spread over 0.15 ns (3.33 to 3.48 ns)
against 0.56 ns before.

=========  ==================================================  ==========  ==========  ==========  ==========
Trial      Change                                              Phase sum,  Skew, ss    Setup, ss   Sign-off,
                                                               ss (ns)     (ns)        (ns)        top
=========  ==================================================  ==========  ==========  ==========  ==========
1.3        Release 1.3                                         0.343       1.767       +0.431      PASS
15         Leaves cut at gaps, lockups in the fence groups,    0.335       1.659       +0.77       clocks
           one clkbuf_16 per fence, buffer clock branch                                            fail
16         As 15 without the trunk buffer                      0.337       1.769       +0.70       --
17         As 15, buffer clock on the tree, two levels a       0.334       1.620       +0.77       DRC fails
           fence, leaves balanced                                                                  (npc.2)
18         As 17, NPC clashes mended in the ECO round          see run 19
=========  ==================================================  ==========  ==========  ==========  ==========

Without the trunk buffer (trial 16) the tree came 0.39 ns ahead of the
partitions at the clock stage, the balance step added two clkbuf_4 and
overshot, and the top's latest register came 0.17 ns after the partitions'
latest once routed. Trial 17 therefore keeps the trunk buffer.

Results
-------

Trial 17 against release 1.3, flat timing of both final netlists with
extracted parasitics:

=========================================  ==================  ==================
Figure                                     Release 1.3         Trial 17
=========================================  ==================  ==================
Skew within ``clk_ph0``, ss, derated       1.767 ns            1.620 ns
Latest ``clk_ph0`` sink, ss                top, 0.16 ns after  partition shadow
                                           the partitions'     register
Skew within ``clk_ph0``, ff, derated       passes              0.593 ns
Phase sum, ss / ff                         0.343 / 0.184 ns    0.334 / 0.182 ns
Flat setup / hold, worst of every mode     +0.384 / +0.102 ns  +0.384 / +0.087 ns
Flow's top setup at ss / hold at ff        +0.431 / +0.116 ns  +0.77 / +0.09 ns
Top share on ``rd_addr`` / ``rd_en``       -1.60 / -0.71 ns    -0.49 / -0.11 ns
Top share on ``win_cmd`` / ``rd_data``     +1.93 / +2.95 ns    +2.83 / +3.11 ns
=========================================  ==================  ==================

With the top's registers inside the partitions' spread, the skew is that of
the partition's own ``clk_ph0`` registers: from the earliest sampler
(2.302 ns) to the latest shadow register (3.675 ns), with the derate on
each path beyond the shared trunk. The top no longer adds to it, and the
figure can fall further only inside the partition (run 08).

The read address and enable still overrun the top's share. The broadcast
registers now stand in fences right below their pins, but they launch on
the buffer clock, whose tree from the tree builder has eight levels and brings
them in 2.7 ns after the partition's capturing register::

   clkbuf_0_net1123 ... clkbuf_leaf_36_net1123 (8 levels)  2.971 to 6.099 ns
   u_bcast0.rd_addr[5]$_DFF_PP0_/CLK                       6.100 ns (clk_buf, ss)
   u_part0/rd_addr_q[5]$_DFF_P_/CLK                        3.403 ns (clk_ph0, ss)

A branch of their own from the mux (trial 15) launched them at 4.52 ns,
but left them early in shift and capture, and the capture mode's hold then
put 1.8 ns of delay cells (at ss) on each read address bit, so ``rd_addr``
still missed by 0.34 ns there. The buffer clock's tree is what the share
waits for.

NPC at abutments
----------------

The top's sign-off of trial 17 passed every group but DRC and the record
(its figures had moved from release 1.3's, which ``--record`` takes up in
the release run)::

   fail rule/npc.2: 1 of 'npc.2 : min. npc spacing, should be manually merged
        if less than : 0.27um' at (2781.24, 55.63) in cadc_top

A buf_1 (``rebuffer3521``) abutted an and2_0 (``remap7431``) that the ECO
round had placed, and their NPC shapes, which reach both cell edges at
different heights, merged into a notch 0.16 um wide. Nothing in placement
knows of NPC, and only the tie cell had padding for it.

``flow/scripts/npc_abutments.py`` now reads the NPC shapes within 0.6 um of
each cell edge in the kit's layout, gives each distinct edge a profile
number (41 in all), and lists the pairs of a right edge and a left edge
whose merged shapes leave a space or notch under 0.27 um near the
abutment (46 pairs, most of them against the left edge of and2_0 or the
edges of conb_1, whose padding stays). After each legalisation of the ECO
round, the rows are searched for abutting cells on such a pair, taking
mirrored cells' edges the other way round, and the run of abutting cells
right of the pair shifts one site right into the first gap, or else the
run left of it one site left. A locked cell is freed for the move.

The table found exactly the one clash of trial 17 (``CLASH rebuffer3521
sky130_fd_sc_hd__buf_1 MX | remap7431 sky130_fd_sc_hd__and2_0 MX at
2781.16 54.4``) and none in either level of release 1.3, which passed DRC.
The first version moved only the pair's own cells, and stopped with no
free site, since a tap stood left of the buf_1 and cells abutted right of
the and2_0. Shifting the run moved six cells on the top and none on the
partition (``eco: NPC clash of rebuffer3521 and remap7431 at 2781.16 54.4
um, 6 cells moved``), and an NPC space check of the new top GDS in KLayout
found no error among 276,088 merged shapes.

What was not done
-----------------

The partition was not rebuilt in the trials. The trial builds were judged
by the checks above and by the top's sign-off of trial 17, and the NPC fix
by the NPC space check and a DRC run of the top (run 19 has the release's
verdicts). The buffer clock's tree was left to the tree builder. Cells in
neighbouring rows are not searched. Their edges meet at a shared rail, top
to top or bottom to bottom, and the NPC of 24 cells reaches within 0.27 um
of one of those edges, but the closest two, the tie cell's bottom edges
(0.135 um each), still leave 0.27 um.
