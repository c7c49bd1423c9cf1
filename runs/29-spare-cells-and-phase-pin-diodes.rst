Spare cells and phase pin diodes
================================

Runs: both levels to GDS with the spare clusters (commits e160ca0 to
1553d97) and, separately, with the diodes at the partition's phase and
scan pins and the new layout checks (commits 22c6f38 to 05e967b), each in
a scratch worktree with its own build folder, then the integrated build of
both and the buffer clock tree of run 28 (commit 0d7d28d), whose figures
are given here. The partial sign-off runs named below were run on the
scratch builds. The release build is recorded in run 30.

Spare cells
-----------

Neither level had spare cells, so any fix after routing would have needed
every layer again. The specification now plans them (section Spare cells),
and the placement stage makes them after the timing-driven placement.

=============================================  ===================  ===================
Figure (integrated build, placed)              cadc_part            cadc_top
=============================================  ===================  ===================
Clusters                                       9 (8 column groups,  7 (formatter,
                                               control)             register port, row
                                                                    buffer, 4 broadcast
                                                                    units)
Spares: tie, NAND2, NOR2, inverter, MUX2,      81: 9, 18, 18, 18,   98: 7, 21, 21, 21,
flop                                           9, 9                 14, 14
Share of cells                                 0.33%                0.34%
Area                                           709 um²              963 um²
Share of cell area                             0.29%                0.06% with the SRAMs
                                                                    and PLL, about 0.8%
                                                                    of the standard cells
Utilization placed, with / without spares      58.7% / 58.6%        52.8% / 52.8%
Spares found in the final layout               81 of 81             98 of 98
=============================================  ===================  ===================

The outlines are those of release 1.7. Each stage from placement to the
final views counts the spares by name and stops if one is missing or has
an input off its tie. The floorplan check does the same on a DEF, and it
failed as it should on three doctored copies: the partition's placed DEF
without ``spare_group3_mux2_0`` (1 missing), with
``spare_control_flop_0/CLK`` off its tie net (1 input not tied), and the
top's final DEF with ``spare_bcast2_flop_1/RESET_B`` moved from the HI to
the LO net.

With the spares in, ``make equiv`` proved both final netlists equal to the
RTL, and the sign-off groups structure, placement, equiv, rtl, gatesim and
lvs passed at both levels. The spare flops are in no scan chain (the scan
check counts 5,770 and 1,530 flops in chains, the spares not among them)
and get no clock tree.

Phase pin diodes
----------------

The partition's abstract gave ``clk_ph0`` 19.9 um² of met3 side area
behind the 0.06 um² of gate area that the flow states for each input,
which is 331 of the 400 allowed, and the top's antenna repair then moved a
phase 0 trunk wire off its layers in the route stage (run 27). A diode
(diode_2) now stands beside each phase pin inside the partition, and one
beside each ``scan_in`` pin, whose met3 run along the edge to its buffer
came to 374% of the limit in release 1.7's abstract.

The abstract check reads the partition's LEF and the technology LEF's
antenna rules and fails an input pin that takes more than half of a limit
before any wire of the top. The router repairs a net that reaches 70% of a
limit, so half leaves the top's own wire a fifth of the limit. On release
1.7's abstract it failed ``clk_ph0`` (83%) and ``scan_in[3]`` (374%), and
the Makefile rule deleted the LEF so that the top could not use it::

   clk_ph0    met3   side   0.0600   0.0000   19.8960   331.6   400.0    83% FAIL
   scan_in[3] met3   side   0.0600   0.0000   89.6960  1494.9   400.0   374% FAIL
   cadc_part.lef: 147 of 149 input pins take at most 50% of each antenna limit; over it: clk_ph0 scan_in[3]

On the integrated build all 149 input pins pass, the worst at 29%
(``col_cmp[107]``, met2). The phase nets run on met3 and met4 and reach
their diodes on met4, so the abstract states the diffusion area from met4
up, and on met3 each phase pin is judged on its gate area alone. There the
rebuilt partition leaves 1.7 um² behind ``clk_ph0`` (7% of the limit), since
its routing changed. That margin rests on the partition's routing, and the
abstract check holds it from build to build.

Route check
-----------

The route and ECO stages write the router's report of the trunk nets'
layers with a summary, and the route check fails when a trunk net is off
its layers after either stage. On the reports of release 1.7 it failed::

   FAIL  trunks_route       1 of 28 nets off their layers, 0 off their lengths (clk_ph0_u_part3_7329)
   PASS  trunks_eco         0 of 28 nets off their layers, 0 off their lengths

On the integrated build no trunk net leaves its layers at either stage (0
of 28 at the top, 0 of 44 in the partition), and the top's route log has
no reroute onto other layers. A missing or unreadable summary fails the
check as "could not run".

Phase matching is now also timed on the top as its route stage left it
(``CHECK_LAYOUT=route``), before the ECO round and the phase trim, with the
partition's final views:

==========================================  ==============  ==============
Phase sum at the worst column               ss_100C_1v60    ff_n40C_1v95
==========================================  ==============  ==============
Route stage, every trim bank whole          0.376 ns        0.203 ns
Final views, after the ECO round and trim   0.337 ns        0.191 ns
Release 1.7, final                          0.334 ns        0.184 ns
==========================================  ==============  ==============

Skew within ``clk_ph0`` over both levels came to 0.742 ns at ss and
0.293 ns at ff, against 0.682 and 0.250 ns in release 1.7; the earliest
sink is now a top register (``u_seq.line_drops_gray[4]``) and the latest a
partition shadow register.

Not checked: the top's own abstract has no antenna check, since no level
above it exists in this project.
