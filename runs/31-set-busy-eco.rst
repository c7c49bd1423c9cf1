SET_BUSY ECO on release 1.8's top
=================================

Runs: release 1.8 rebuilt by ``make all`` at commit 3edb9d9, the ECO stage
(``make eco-synth eco-final eco-gds``) at commits 3edb9d9 and c7380e2, its
equivalence, two sign-off runs of ``cadc_top_eco`` without the function
group, and the project's checks on its layout, all in one build folder.
The bench runs were made on the patched sources of commit 1779214. The
release runs are recorded in run 32.

Release 1.8 rebuilt
-------------------

The spare check of the final stage learned to take an ECO's spares as used,
which changed a script that every stage reads, so both levels were built
again from the netlist. The final DEF and netlist of both levels came out
checksum for checksum as in release 1.8 (first 16 digits of SHA-256):

=========================  ==================  ==================
File                       cadc_part           cadc_top
=========================  ==================  ==================
``final.def``              bb11d2fedfd30ec0    b8e52a2488c7105e
``final.v``                b76d59e803054dcc    99450bac6618a00c
=========================  ==================  ==================

The cone that changes
---------------------

Equivalence of release 1.8's final top netlist with the patched RTL fails,
as it should, and names the registers whose next state the patch changes:

.. code-block:: text

   Found difference for PO: reg_rdata[1] (index 0)
   diagnosis: points that differ, with registers paired by name or behaviour (2): _1106_[1]:data, _1117_[0]:data
   Verdict: NOT-EQUIVALENT (exit 1)

``_1106_`` is ``u_regs.reg_rdata`` and ``_1117_`` is ``u_regs.set_pending``
in the reference. Their cones in the netlist each hold one complex gate
with the old term (*Column ADC back end: plan*, section SET_BUSY change):

=====================  =====================================  =====================================
Register               Release 1.8                            Release 1.9
=====================  =====================================  =====================================
``set_pending``        ``_04329_`` o22ai_1, A1 =              A1 on ``spare_regs_lo``, so Y =
                       ``_02109_`` (!set_req)                 core_held | (set_pending & !set_start)
``reg_rdata[1]``       ``_03944_`` o21a_1, B1 =               B1 = NOR(set_pending, core_held) from
                       ``_02110_`` (!set_pending)             ``spare_regs_nor2_0``, core_held from
                                                              ``spare_regs_nand2_2``
=====================  =====================================  =====================================

Two attempts
------------

The first edit list took ``core_held`` for the spare NOR2 from its existing
net ``_01986_``, as the plan first said (6 changed nets). Routing, equivalence,
the frozen layers and the ECO check passed, but the NAND2_1 that drives
``_01986_`` now also drove about 100 um of wire to the spares:

.. code-block:: text

   FAIL  electrical   25 of 28 items passed, 118 s
           fail slew/func/ss_100C_1v60: 5 pins over; worst spare_regs_nor2_0/B 0.5084 ns (at most 0.5), _03819_/Y 0.5083 ns (at most 0.5)

The flow's own report of the final stage showed the same five pins at
0.51 ns, so the ECO's final stage now fails on any slew, load or fanout
miss. The second edit list forms ``core_held`` again in the spare NAND2
from the inv_4 output of the inverted ``soft_rst`` and the sdfrtp_2 output
of the lock synchronizer (8 changed nets), and the specification was
changed before the run. Its slowest changed net is ``u_regs.set_pending``
at 0.463 ns at ss.

Routing and checks
------------------

.. code-block:: text

   eco: 8 nets to route, 9657 held as they are
   eco: 8 nets routed on met1 to met3, 0 routing violations, 0 unrouted
   [INFO ANT-0002] Found 0 net violations.
   eco check: 9913 of 9913 nets outside the change keep their entry
   eco check: 8 of 8 changed nets rewired, on li1 mcon met1 met2 met3 via via2 only
   eco check: cells, pins, rows, vias and supplies equal
   layer met1 68/20: 44 shapes differ, 19.24 um2, within (1918.73 25.54) (2032.21 70.34)
   layer met2 69/20: 53 shapes differ, 46.53 um2, within (1918.76 25.51) (2032.65 70.37)
   layer met3 70/20: 18 shapes differ, 122.08 um2, within (1921.03 26.70) (2032.67 67.83)
   components: 204640 placed in the base, all in the same place
   eco diff: layers changed: li1 mcon met1 met2 met3 via via2

Routing the eight nets took about two seconds. The ECO check (the DEFs)
failed as it should on four doctored copies: a held net's met4 wire moved
by one track, a met4 segment on a changed net, a spare moved by one site,
and a group member dropped. The GDS comparison failed on a copy of the
ECO's GDS with a met4 box added and a NOR2 moved by one site.

.. image:: images/31-eco-area.png
   :alt: The ECO's new wiring in yellow over met1 to met3, between the register port's spare cluster (left) and the changed gates (right)

On the ECO's layout, the second sign-off run (without the function group)
passed lock, size, structure, equiv, crossings, antenna, grid, placement,
parasitics, electrical (28 of 28), slack (66 of 66), corners, macros, rtl,
frozen (9 of 9), clocks, exceptions, constrained, sdc and routing. Its LVS
stopped on the partition, which had no sign-off of its own in that build
folder yet (``nothing shows that this macro is clean``); the release runs
sign off the partition first. Equivalence proved the ECO's netlist equal
to the patched RTL (``Verdict: EQUIVALENT (exit 0)``). The project's checks
passed on the ECO's layout with the figures of release 1.8: flat timing
+0.344 ns setup and +0.098 ns hold, the phase sum 0.337 ns at ss, skew
within ``clk_ph0`` 0.742 ns at ss. The floorplan check failed on the ECO's
DEF until it read the edit list, since the used spares' inputs are off
their tie.

Slack at the two changed registers and through the new nets:

===================================  ===================  ===================
Figure (ns)                          Release 1.8          Release 1.9
===================================  ===================  ===================
``set_pending``, setup at ss         4.083                4.083
``set_pending``, hold at ff          0.408                0.473
``reg_rdata[1]``, setup at ss        3.252                3.253
``reg_rdata[1]``, hold at ff         0.300                0.300
Through the new nets, setup at ss    --                   27.935
Through the new nets, hold at ff     --                   0.767
===================================  ===================  ===================

Bench
-----

The patched bench checks the new rule in every ``STATUS`` read of every
run, and its ``setbusy`` test reads ``SET_BUSY`` on each ``clk_ref`` edge
after releases of each kind, with settings written in each kind of reset
and in the resend's cycles. It runs after ``registers`` in the seed-4 run
(``+test=registers,setbusy``), since sign-off allows a bench twelve runs,
and prints ``FIGURE setbusy_fall_ref 4``. On release 1.8's RTL every run
fails, for example:

.. code-block:: text

   BENCH FAIL SET_BUSY is 0 in a read that shows PLL_LOCK = 0 (at 466.662 ns)
   BENCH FAIL SET_BUSY is 0 while the core is held in reset
   BENCH FAIL SET_BUSY is 0 in test mode, where the port sees the core held from the block reset on (at 1580.000 ns)
   BENCH FAIL LINE_DROPS read 1, expected 0 to 0

Sign-off's bench, coverage and mutants on the patched sources passed: 12
runs in 35.9 s of simulation against 40 s, lines 99.65% and branches
99.56%, 30 of 30 mutants and 19 of 20 control mutants caught. The control
survivor is ``u_part2.rd_en_2`` stuck at 1 in ``cadc_part``, outside the
change. Hand mutants of the patched ``cadc_regs``:

==========================================================  ===========================================
Mutant                                                      Result
==========================================================  ===========================================
``core_held`` left out of ``set_busy``                      caught (0 in a read that shows PLL_LOCK = 0)
pending set on ``soft_rst`` only                            caught (second transfer seen)
pending set on ``~pll_lock`` only                           caught (sweep run, LINE_DROPS)
release 1.8's ``core_held && set_req``                      caught (second transfer seen)
pending cleared on the core's request                       caught (a line start did not start a row)
``set_busy`` from ``set_req`` without ``~ack_sync``         survived the bound of 5 edges, caught once
                                                            the bench held the fall to edge 4
``set_start`` without ``~ack_sync``                         survives
==========================================================  ===========================================

The last one restarts ``set_req`` one ``clk_ref`` cycle after dropping it,
while ``ack_sync`` is still 1. With ``clk_ph0`` at four times ``clk_ref``,
the core sees ``set_req`` low, drops its acknowledge and takes the new set
within that cycle, before the stale ``ack_sync`` ends the request, so no
port shows a difference. It was not proved.

Not done
--------

The exception after a lock loss (*Column ADC back end: design review*,
R27) is stated, not removed. The bench judges lock losses at one phase of
``clk_ref``, with no sweep over the phases. The ECO was not simulated at gate
level outside sign-off's gate simulation of the release runs.
