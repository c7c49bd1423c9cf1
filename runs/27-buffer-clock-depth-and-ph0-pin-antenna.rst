Buffer clock depth and the phase 0 pin's antenna margin
=======================================================

Runs: six trials on the top of release 1.7 (commit ff8f7e5), d1 to d6,
each from a scratch copy of the repository with its own build folder,
taken to the clock-tree stage, and d1, d2 and d5 on to GDS with the
project's checks (``make checks``) and, for d5, the port budgets. The
flat timing what-if and the net reports came from small scripts run
against the release databases and were not committed. None of the trials
was adopted: release 1.7 stands, and its figures in run 25 are unchanged.

Aim
---

Two margins of release 1.7 are thin although every target is met: the
top meets its share of the ``rd_addr`` budget by 0.01 ns (run 25), and
phase matching holds 66 ps of margin that the trim of the phase trees on
the routed top brings. The trials looked for the cause of each and for a
fix that holds from build to build.

The buffer clock tree
---------------------

The broadcast units launch ``rd_addr`` and ``rd_en`` on ``clk_buf``, which
the divider makes from ``clk_ph0`` at the foot of the phase 0 rising wire.
Its tree comes from the tree builder and spans the die. In release 1.7 it
has nine levels, and the top's ``clk_buf`` registers come 2.8 ns after the
top's ``clk_ph0`` registers at ss. The broadcast registers take the clock
two levels up the tree (run 24), so each level the tree builder adds or
drops moves the launch of ``rd_addr`` by about 0.3 ns.

Trial d1 sized the divider path (divider ``sdfrtp_1`` to the strongest
scan flop, the buffer clock mux to ``mux2_4``, a ``buf_8`` tap on the
divider's input); a flat timing what-if on the release netlists had given
0.205 ns less delay to the broadcast launch. The tree builder then built
six levels in place of nine, the ``clk_buf`` registers came 2.33 ns after
the top's ``clk_ph0`` registers in place of 2.80, the read ports had
4.456 ns of setup slack at the clock-tree stage in place of 3.743, and 444
hold buffers were inserted in place of 527. Trial d5, with the same
divider sizing but a resynthesized top, got eight levels and 3.24 ns, and
the top missed its share of ``rd_addr`` by 0.63 ns and of ``rd_en`` by
0.25 ns. Trial d6 took the broadcast registers' clock three levels up in
place of two: the read ports gained only 0.2 ns, the test-mode delay that
keeps the partitions' read ports holding grew from four steps to six, and
the clock-stage setup fell from 1.13 to 0.25 ns at the divider's input.

Finding: the ``rd_addr`` share rests on the depth that the tree builder
gives ``clk_buf``, which varied from six to nine levels between builds that
differ only near the divider, and moved the share from +0.7 to -0.6 ns.
The fix is a ``clk_buf`` tree whose depth the clock script fixes, as it
does for the phase trunks, with the broadcast registers on a tap of known
depth. It was not built.

The phase 0 pin's antenna margin
--------------------------------

In d1 the phase sum rose from 0.334 to 0.362 ns at ss (column 427, phase
1 against the others, partition 3), and skew within ``clk_ph0`` from
0.682 to 0.690 ns. The trim of the phase trees had removed all five
inverters of the phase 0 bank at partition 3 and still left phase 0 late
there. ``report_net_routing`` showed 602 um of the ``clk_ph0_u_part3``
trunk wire on met1 and met2, outside the net's met3 to met5 rule, and the
router's log gave the cause::

   [INFO ANT-9404] 2 nets are routed again on other layers.
   [WARNING DRT-9860] 1 net(s) miss the layers or lengths of set_net_routing (first: clk_ph0_u_part3_7329); report_net_routing lists them.

The partition's LEF abstract gives its ``clk_ph0`` pin a large met3 side
area behind the gate area of 0.06 um² that the flow adds to each input,
where the other phase pins have little:

===========  =====================================  ========================
Pin          met3 side area (um²)                   met3 ratio before the
                                                    top's wire
===========  =====================================  ========================
``clk_ph0``  19.9                                   331 of 400
``clk_ph1``  1.7                                    29
``clk_ph2``  1.7                                    29
``clk_ph3``  5.2                                    87
===========  =====================================  ========================

The top's own met3 jogs at the pin then take the sum over 400, and the
router's antenna cure moves the trunk wire off its layers. The release
1.7 route stage did the same (the two lines above are from its route
log); the ECO round's reroute of the hold buffers happened to put the net
back on met3 and met4, so the release's phase figures stand, but they are
not repeatable from build to build.

================  =================================================  ===========================================
Trial             Change                                             Result
================  =================================================  ===========================================
d1                divider path sizing                                ph0 trunk at partition 3 rerouted; phase
                                                                     0.362 / 0.195 ns, skew 0.690 ns
d2                d1 and a diode under each partition phase pin      still rerouted
                  at the top
d3                d1 and the broadcast tap under the pin             ``clk_ph0_u_part1`` rerouted instead
d4                d1 and the tap at the trunk node (``clkbuf_8``)    ``clk_ph0_u_part1`` rerouted; ``clk_buf``
                                                                     tree of 8 to 9 levels
d5                a diode at each ``clk_phN`` pin inside the         no trunk wire off its layers; phase 0.335 /
                  partition, which the abstract states as            0.185 ns, skew 0.665 ns, every check passed;
                  ``ANTENNADIFFAREA``, and d1                        top resynthesized: ``clk_buf`` 8 levels,
                                                                     ``rd_addr`` share -0.63 ns, ``rd_en`` -0.25
                                                                     ns, flat setup +0.072 ns
d6                broadcast registers three levels up the tree       read ports +0.2 ns only, 571 hold buffers,
                                                                     clock-stage setup 0.25 ns
================  =================================================  ===========================================

Finding: a diode on each phase pin inside the partition (d5) removes the
reroute at its cause; top-side diodes (d2, d3, d4) do not, since the
router judges the pin's own side area before any top cell. Adopted alone,
it rebuilds the top and brings the ``clk_buf`` depth back into play, so it
belongs together with the fixed-depth ``clk_buf`` tree above.

Results
-------

No change adopted. Release 1.7 keeps its figures (run 25): the ``rd_addr``
share +0.01 ns, phase 0.334 ns at ss with 66 ps of margin, skew 0.682 ns.
Both weaknesses are listed under Still open in the README.
