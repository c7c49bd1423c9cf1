PLL macro ``pll_4ph``
=====================

``pll_4ph`` is the analog team's four-phase PLL. It multiplies the 30 MHz
reference by four and drives four 120 MHz clocks that are a quarter period
apart, which become the counter clocks ``clk_ph0`` to ``clk_ph3``. It is a
hard macro with its own 1.8 V supply (``VDDA``/``VSSA``), and the block sees
it only through the views below.

====================================  =============================================
View                                  Use
====================================  =============================================
``views/pll/pll_4ph.lef``             Abstract for floorplan, placement and routing
``views/pll/pll_4ph_<corner>.lib``    Timing and power at ``ss_100C_1v60``,
                                      ``tt_025C_1v80`` and ``ff_n40C_1v95``
``views/pll/pll_4ph.sv``              Behavioural model for simulation
====================================  =============================================

Pins
----

Every pin is on met4 at the top edge of the macro, so the pin edge faces up
toward the clock muxes in the floorplan. Positions are from the macro's
lower left corner.

===========  ======  =============  =================================
Pin          Dir     Centre x (um)  Use
===========  ======  =============  =================================
``fref``     in      78.66          Reference clock, 30 MHz
``en``       in      87.86          1 runs the PLL, 0 stops it
``trim[0]``  in      97.06          Trim code, bit 0
``trim[1]``  in      106.26         Trim code, bit 1
``trim[2]``  in      115.46         Trim code, bit 2
``lock``     out     124.66         1 while the loop is locked
``ph0``      out     133.86         Phase 0, 120 MHz
``ph1``      out     143.06         Phase 1, ph0 delayed by 2.0833 ns
``ph2``      out     152.26         Phase 2, ph0 delayed by 4.1667 ns
``ph3``      out     161.46         Phase 3, ph0 delayed by 6.25 ns
``vssa``     supply  20 to 30       Analog ground, 10 um wide
``vdda``     supply  40 to 50       Analog supply, 1.8 V, 10 um wide
===========  ======  =============  =================================

Signal pins are 0.3 um wide and 2 um deep, centred on met4 tracks
(0.46 um + n x 0.92 um) and ten tracks apart. The supply pins are 3 um deep.

Data-sheet figures
------------------

Each figure of the PLL data sheet appears once in the views. The data sheet
gives one value for each figure and no corner dependence, so the three
Liberty files carry the same pin, timing and power figures. Only the
library name, the operating conditions (``nom_temperature``,
``nom_voltage``) and ``default_operating_conditions`` follow the corner,
and ``vdda`` stays at 1.8 V in all three.

==================================  ============================================================
Data-sheet figure                   Where it is carried
==================================  ============================================================
250 x 200 um                        LEF ``SIZE 250 BY 200`` and Liberty ``area : 50000``
Pins on one edge                    LEF pin shapes, all at y = 198 to 200 um (supplies 197 to 200)
30 MHz reference                    Model, which locks to any steady reference period, and
                                    the SDC's ``clk_ref`` period of 33.3333 ns
Four 120 MHz phases                 Model bursts of four ``ph0`` pulses per reference period,
                                    and the SDC's ``clk_ph*`` period of 8.3333 ns
Within +-80 ps of quadrature        Not modelled, but added as 80 ps to the SDC's clock
                                    uncertainty between two different phase clocks
300 ps transition into 50 fF        Liberty ``rise_transition`` and ``fall_transition`` of
                                    0.300 on ``ph0`` to ``ph3`` and ``lock``,
                                    ``max_capacitance : 0.050`` on the same pins
4.5 mW from 1.8 V VDDA/VSSA         Liberty ``leakage_power`` of 4500000 nW on ``vdda`` and
                                    ``voltage_map (vdda, 1.80)``
==================================  ============================================================

A few values in the views are not from the data sheet. These are the input
capacitances (4 fF on ``fref``, 3 fF on ``en`` and each ``trim`` bit), the
zero arc delays and the slew thresholds. We take the 300 ps as the time
from 20% to 80% of the swing, as the kit's cell libraries do.

Floorplan and supply
--------------------

The macro is placed in orientation R0 (pins up) at an x that is a multiple
of 0.92 um from the die origin, so the pins stay on the met4 tracks. A
mirrored placement (MY) moves them off the tracks because the width of
250 um is not a multiple of the pitch.

The block keeps standard cells and unrelated routes 20 um away from the
macro on every side. Only the PLL's own nets cross this ring, and the
signal nets reach their pins vertically on met4 from above the top edge.
The LEF obstructs met1 to met5 over the whole macro, apart from a 3.5 um
strip along the top edge where met4 is left open around each pin, so no
route of the block passes over the analog circuit.

``VDDA`` and ``VSSA`` enter on the bottom edge of the die below the PLL and
reach the macro on dedicated straps that are kept apart from the core grid.
Since the supply pins sit at the left end of the top edge, the straps run up
through the keep-out ring on the left of the macro and turn onto the pins
from above. Each is a 5 um met4 strap from the die edge, a 5 um met5 jog
above the macro and a met4 stub as wide as the pin (10 um). ``VSSA``, whose
pin is nearer the left side, takes the inner strap (3 um from the macro) and
the lower jog, so no two wires of one layer cross. The supply current is
4.5 mW / 1.8 V = 2.5 mA. The met4 limit of 6.8 mA/um (average, technology
LEF) needs 0.37 um of width, so a 5 um strap carries it easily. Its drop is
small too. Met4 has 0.047 ohm per square, so 100 um of a 5 um strap is
0.94 ohm and drops 2.4 mV at 2.5 mA, which is 0.13% of 1.8 V per 100 um of
strap on each rail.

Data-sheet figures on the top layout
------------------------------------

Each figure of the data sheet is carried by one view or script of the
block, and most of them can be measured on the routed top. The measured
column refers to the tables that follow, which ``make pll-measured``
writes from the final top layout and its extracted parasitics.

=================================  ==============================================  ==========================================
Data-sheet figure                  View and entry                                  On the top layout
=================================  ==============================================  ==========================================
250 x 200 um                       LEF ``SIZE 250 BY 200``, Liberty                Placed in R0 at (2,479.40, 20.00) um
                                   ``area : 50000``
Pins on one edge                   LEF pin shapes at y = 198 to 200 um (supplies   Pins face up to the clock muxes, and
                                   197 to 200), met4 open above them in the OBS    each output drives one load (outputs
                                                                                   table)
30 MHz reference                   SDC ``create_clock`` of ``clk_ref`` at          ``fref`` is driven by a clkbuf_8 of its
                                   33.3333 ns, Liberty ``clock : true`` on         own one row above the keep-out. Its
                                   ``fref``                                        slew is not measured here.
Four 120 MHz phases within         SDC ``create_clock`` on ``ph0`` to ``ph3`` at   The quadrature error cannot be measured
+-80 ps of quadrature              8.3333 ns, 2.0833 ns apart, and                 on the layout. The phase-matching sum
                                   ``set_clock_uncertainty`` of 0.33 ns setup      that counts it is an open item
                                   and 0.13 ns hold between two different phases   (*Column ADC back end: integration
                                   (0.08 ns above the rest), in the top's and the  notes*, section Open items).
                                   partition's SDC
300 ps transition into at most     Liberty ``rise_transition`` and                 Loads and slews at each corner (outputs
50 fF                              ``fall_transition`` 0.300 and                   table)
                                   ``max_capacitance : 0.050`` on ``ph0`` to
                                   ``ph3`` and ``lock``
4.5 mW from ``VDDA``/``VSSA`` at   Liberty ``leakage_power`` 4500000 nW on         Strap resistance and drop (straps
1.8 V                              ``vdda`` with ``voltage_map (vdda, 1.80)``      table)
20 um keep-out                     Top floorplan script: ``pll_keepout`` of 20 um  Nearest cell and wires (distances
                                   in the settings, a placement blockage and       table)
                                   routing obstructions on met1 to met5 over the
                                   macro grown by 20 um, rows cut 22 um away
``VDDA`` straps from the bottom    Top floorplan script: the ``VDDA`` and          Straps, their lengths and resistance
edge, apart from the core grid     ``VSSA`` pins and ``pll_supply_route``. The     (straps table)
                                   grid script draws the straps before the core
                                   grid, which keeps out of the keep-out on met1,
                                   met4 and met5.
=================================  ==============================================  ==========================================

.. include:: pll_measured.inc.rst

Timing view
-----------

The phase clocks are created on the pins ``ph0`` to ``ph3`` in the SDC, so
their latency starts at the macro. OpenSTA takes the slew at a driver pin
from the timing arcs into it. A pin with no arc gets zero slew, also for a
propagated clock, and preset or clear arcs from ``en`` are not used by the
delay calculator in its default setting, so they leave the slew at zero as
well. We therefore give ``ph0`` to ``ph3`` and ``lock`` a ``rising_edge``
arc from ``fref``, which matches the model, where every change of these
pins starts at a reference edge. The arcs have zero delay and a transition
of 0.300 ns at every input slew and at loads from 0.5 to 50 fF. They do not
change the phase clocks, which start at the pins, but they make ``lock`` a
signal launched by ``clk_ref``. ``fref`` is marked as a clock pin.

An exception on the lock path must name the pin with ``-through``, as in
``set_max_delay 8.0 -ignore_clock_latency -through [get_pins u_pll/lock]``.
OpenSTA ignores ``-from`` on that pin with warning 1554 (not a valid start
point), because the path starts at ``fref``, and the synchronizer input then
stays unconstrained in ``check_setup``.

With a clock created on ``u_pll/ph0``, propagated clocks, 49 fF of wire on
the net and a ``sky130_fd_sc_hd__clkbuf_4`` as the load, OpenSTA 3.1.0
reports these slews in ns:

==============  ==========  ==================  ======================
Corner          ``ph0``     ``clkbuf_4`` input  ``clkbuf_4`` output
==============  ==========  ==================  ======================
ss_100C_1v60    0.30        0.30                0.05 rise, 0.04 fall
tt_025C_1v80    0.30        0.30                0.03
ff_n40C_1v95    0.30        0.30                0.03 rise, 0.02 fall
==============  ==========  ==================  ======================

The net has no resistance in this test, so the input slew equals the pin's.
On a routed net the input slew grows with the wire, and the 50 fF limit on
the pins is checked by the usual capacitance report.

The 4.5 mW appear in ``report_power`` as leakage of the PLL instance, and
the sign-off power and IR checks take the PLL's power from its Liberty
alone, 2.5 mA on each rail. Their ``VDDA`` and ``VSSA`` drops are given in
*Column ADC back end: integration notes*, section Power and IR drop.

Behavioural model
-----------------

The model measures every reference period from rising edge to rising edge
of ``fref`` and drives the phases from the second edge after ``en`` rises.
At each reference edge, ``ph0`` rises and then rises again 1/4, 2/4 and 3/4
of the period later, each pulse high for half of its 1/4 period. Phase
``phK`` is the same waveform delayed by ``K`` quarters of the ``ph0``
period, which at 30 MHz is ``K`` x 2.0833 ns. ``trim`` has no effect.

==========================================  ===============================================
Condition                                   Result
==========================================  ===============================================
``en`` = 0                                  ``ph0`` to ``ph3`` and ``lock`` are 0 at once,
                                            and the measurement starts again
First ``fref`` edge after ``en`` rises      Edge time stored, phases still low
Every later ``fref`` edge                   A burst of four ``ph0`` periods at the
                                            measured period
8 consecutive periods within 1% of          ``lock`` rises at the edge that ends the
the first of them                           eighth period
Locked, one period more than 5% away        ``lock`` falls at that edge, and the phases
from the period at lock                     keep the last locked period
8 consecutive agreeing periods after that   ``lock`` rises again, and the phases follow
                                            the new period
==========================================  ===============================================

For example, with a 30 MHz reference ``lock`` rises 266.7 ns (eight
periods) after the first reference edge. When the period then steps by 10%
to 36.667 ns, ``lock`` falls at the end of the first long period. The
phases keep an 8.333 ns period during the next bursts and leave a gap before
each reference edge, and ``lock`` rises again seven long periods later,
after which ``ph0`` runs at 9.167 ns.

The reference pin is called ``fref`` in every view. An earlier name,
``ref``, is a SystemVerilog keyword, and any reader of a netlist or stub
that did not escape it stopped there.

The model runs in Verilator 5 (``--binary --timing``), in the project's
simulator and in Icarus Verilog (``-g2012``), with a timescale of 1 ns /
1 ps. The delays of each burst depend on the measured period, so the model
turns off Verilator's ``ZERODLY`` warning around them.

Not modelled
------------

- Jitter and any lock time or behaviour of a real loop. The model locks
  after eight reference periods because that is its detector, not because
  the data sheet says so.
- The trim code.
- The quadrature error of up to 80 ps. The SDC adds it to the clock
  uncertainty of every path between two different phase clocks.
- The supply. The model has no supply ports and runs whatever the state of
  ``VDDA``.
