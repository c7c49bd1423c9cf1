Column ADC back end: integration notes
======================================

``cadc_top`` is a hard block of 4,608 x 1,150.56 um with a notch cut out of
its bottom left corner for the ramp DAC. It takes the 512 comparator outputs
on its top edge, drives the ramp DAC and the comparator controls from the
notch, and talks to the host and the serializer on its bottom edge. It needs
the 1.8 V core supply (``VDD``, ``VSS``) on met5 at its side edges and at the
notch, and the PLL's own 1.8 V supply (``VDDA``, ``VSSA``) on met4 at the
bottom edge. The
ports, registers and rules that a host or a testbench sees are in the
interface specification (*Column ADC back end: interface*), and the reasons
behind the floorplan are in *Column ADC back end: plan*.

Figures come from the release build of release 1.9, whose sources are
those of commit 3bad3f2, and its sign-off runs at commit e5d7304 (run 33),
whose limits count each SRAM at 3 mW. Release 1.9 is release 1.8 with one
change made in metal on its top (section SET_BUSY ECO), and every figure of
release 1.8 stands for it.

Outline
-------

The outline is a rectangle of 4,608 x 1,150.56 um less a notch of 600 x
573.92 um at the bottom left, so the block covers 4,957,428 um². The notch
belongs to the chip and holds the ramp DAC. All coordinates below count from
the lower left corner of the bounding box, which is the corner of the notch.

::

   y (um)
   1150.56  +------------------------------------------------------------+
            |  col_cmp[0]             top edge             col_cmp[511]  |
            |  u_part0        u_part1        u_part2        u_part3      |
    742.56  |                                                            |
            |  channel                                                   |
    580.57  |                                                            |
    573.92  +-----------+  SRAM row (four pairs)                          |
                        |                     +-- keep-out --+          |
                        |                     |     PLL      |          |
    100.79              |  bottom strip       |              |          |
         0              +---------------------+--------------+----------+
            0          600                 2459.4        2749.4      4608   x (um)

=============================  =============================  =================
Feature                        x (um)                         y (um)
=============================  =============================  =================
Bounding box                   0 to 4,608                     0 to 1,150.56
Notch (outside the block)      0 to 600                       0 to 573.92
Partitions, 1,132 um wide      from 10.12, 1,161.96,          742.56 to 1,117.92
                               2,313.80 and 3,465.64
SRAM row                       634.80 to 4,572.92             100.79 to 580.57
PLL ``u_clkrst.u_pll``         2,479.40 to 2,729.40           20 to 220
PLL keep-out                   2,459.40 to 2,749.40           0 to 240
=============================  =============================  =================

Each partition stands under its own 128 columns, so column ``i`` of the
pixel array lies above x = 9i to 9i + 9 um.

Pins
----

Every signal pin is on met2. Pins on the die edges are 0.14 x 0.49 um. The
ramp DAC pins are 0.14 x 1.0 um and stand 0.28 um above the notch's top edge
(y = 574.20 to 575.20 um), because the router treats the notch as an
obstruction. The chip's wires therefore reach 0.28 um into the outline to
land on them. Buses run from bit 0 at the left.

===============================  ===============================================  ======  ===================
Edge                             Pins, left to right (x in um)                    Layer   Pitch
===============================  ===============================================  ======  ===================
Top, y = 1,150.56                ``col_cmp[0]`` to ``col_cmp[511]``, bit ``i``    met2    9 um on average
                                 at about 9i + 4.5 (4.37 to 4,603.45)                     (8.74 or 9.20 on
                                                                                          the met2 tracks)
Notch top, y = 573.92            ``ramp_code[9:0]``, ``cmp_az[1:0]``,             met2    4.6 um
                                 ``cmp_en`` (524.63 to 579.83)
Bottom, left of the keep-out     ``reg_req``, ``reg_we``, ``reg_addr[7:0]``,      met2    4.6 um, 20 um
                                 ``reg_wdata[15:0]``, ``reg_ack``,                        between groups
                                 ``reg_rdata[15:0]`` (2,187.99 to 2,381.19),
                                 ``line_start``, ``rst_n`` (2,400.97,
                                 2,405.57), ``ref_clk``, ``scan_clk``
                                 (2,425.81, 2,430.41)
Bottom, in the keep-out          ``VDDA`` (2,463.4 to 2,468.4), ``VSSA``          met4    --
                                 (2,471.4 to 2,476.4), 5 x 5 um each
Bottom, right of the keep-out    ``test_mode``, ``scan_en``, ``scan_in[3:0]``,    met2    4.6 um, 20 um
                                 ``scan_out[3:0]`` (2,769.43 to 2,810.83),                between groups
                                 ``st_clk``, ``st_valid``, ``st_first``,
                                 ``st_last``, ``st_ready``, ``st_data[31:0]``
                                 (2,830.61 to 2,996.21)
Left (x = 0), notch side         ``VDD`` and ``VSS`` strap ends                   met5    41.035 um per net
(x = 600), right (x = 4,608)
===============================  ===============================================  ======  ===================

Supplies
--------

The core grid has horizontal met5 straps, 8 um wide, with ``VDD`` and
``VSS`` alternating 20.5 um apart. The supply enters only at the strap ends,
and each end has a met5 pin 1.6 um deep. Above the notch the straps run
from the left edge to the right edge. Below the notch's top edge they start
at the notch, and there they stop 1.6 um short of the outline (pins at
x = 601.6 to 603.2 um), so the chip's met5 must reach 1.6 um into the block
at the notch side.

=======  ===============  ====================  ===========
Net      Edge             y of the pins (um)    Pins
=======  ===============  ====================  ===========
``VDD``  Left             615.955 to 1,108.375  13
``VDD``  Notch side       41.465 to 533.885     13
``VDD``  Right            41.465 to 1,108.375   27
``VSS``  Left             595.440 to 1,128.895  14
``VSS``  Notch side       20.950 to 554.405     14
``VSS``  Right            20.950 to 1,128.895   28
=======  ===============  ====================  ===========

Every feed pin has to be connected. Below y = 240 um the PLL keep-out cuts
the straps in two, so the pieces left of it are fed from the notch only and
those right of it from the right edge only. The sign-off IR check takes
every one of these pins as a source.

``VDDA`` and ``VSSA`` enter at the bottom edge in the keep-out, left of the
PLL. Inside the block each rises on a 5 um met4 strap beside the PLL, crosses
above it on met5 and drops onto the PLL's pin. These straps touch nothing of
the core grid, and the chip has to keep them apart from ``VDD`` and ``VSS``
as well, up to its analog supply. The PLL draws 2.5 mA (4.5 mW at 1.8 V).

Keep-outs
---------

The PLL needs 20 um free of cells and foreign wires on every side. Its
keep-out spans x = 2,459.40 to 2,749.40 um and reaches from the bottom edge
to y = 240 um. It holds no cells, and routing is blocked on met1 to met5 except
for the two analog straps and a met4 opening over the PLL's signal pins. The
PLL sits 20 um above the bottom edge, so the block alone gives it the
20 um, and chip wires may come up to the edge there. Along those 290 um of
the bottom edge the only pins are ``VDDA`` and ``VSSA``.

The block routes signals up to met5 and has its supply straps on met5, so
its abstract obstructs met1 to met5 over the whole outline and the chip
routes nothing across it. Every pin is reached on its own layer from
outside the outline, at the notch as described under Pins and Supplies.

The notch is outside the block. Its top edge carries the ramp DAC and
comparator control pins and its vertical edge the notch feed pins. The
block's rows keep 10 um from the notch's vertical edge and one row (2.72 um)
from its top edge.

Clocks and modes
----------------

=============================  ===========================  ====================  ==========================================
Clock                          Pin                          Frequency             Use
=============================  ===========================  ====================  ==========================================
``ref_clk``                    input, bottom edge           30 MHz (33.333 ns)    PLL reference and register clock
                                                                                  ``clk_ref``, in func only
``scan_clk``                   input, bottom edge           25 MHz at most        Every internal clock in shift and capture
                                                            (40 ns)
``st_clk``                     output, bottom edge          60 MHz (16.667 ns)    Stream clock, ``clk_ph0`` divided by two,
                                                                                  and ``scan_clk`` in test
``clk_ph0`` to ``clk_ph3``     inside, from the PLL         120 MHz, a quarter    Counter clocks
                                                            period apart
=============================  ===========================  ====================  ==========================================

``test_mode`` and ``scan_en`` select the mode.

=========  =============  ===========  ====================================================
Mode       ``test_mode``  ``scan_en``  Clocks
=========  =============  ===========  ====================================================
func       0              0            PLL phases, ``clk_buf`` and ``st_clk`` from phase 0,
                                       ``clk_ref`` from ``ref_clk``
shift      1              1            ``scan_clk``, inverted for phases 1 to 3
capture    1              0            as in shift
=========  =============  ===========  ====================================================

``test_mode`` may change only while ``rst_n`` is low, and ``rst_n`` then
stays low for at least 2 ``clk_ref`` cycles. ``scan_en`` must be 0 whenever
``test_mode`` is 0, because it also opens the column clock gates and selects
the scan input of every flop.

The block is timed with these budgets at its pins. Inputs are assumed to be
driven by a sky130_fd_sc_hd__buf_4 (a clkbuf_4 for the two clock inputs), and
each output to drive 20 fF.

=======================================  ========================  =============================================
Ports                                    Timed against             Budget
=======================================  ========================  =============================================
``ramp_code``                            ``clk_ph0``               35% of 8.333 ns outside (2.917 ns)
``cmp_az``, ``cmp_en``                   ``clk_ph0``               40% outside (3.333 ns)
``st_data``, ``st_valid``,               ``st_clk`` at the pin     Valid 50% of 16.667 ns (8.333 ns) before the
``st_first``, ``st_last``                                          next rising edge, changing after the edge
``st_ready``                             ``st_clk`` at the pin     Sampled on the rising edge, 50% outside
``col_cmp``                              asynchronous              1.0 ns from the pin to the partition pin
``reg_req``, ``reg_we``, ``reg_addr``,   asynchronous              8 ns from the pin to the first register
``reg_wdata``, ``line_start``
``rst_n``                                asynchronous              8 ns in func, 16 ns in test
``reg_ack``, ``reg_rdata``               asynchronous              8 ns from the register to the pin
``scan_in``, ``scan_out``                ``scan_clk``, test only   30% of 40 ns (12 ns) outside
=======================================  ========================  =============================================

The block forwards no phase clock, so the ``ramp_code`` and comparator
control budgets count from the ``clk_ph0`` edge at the launching registers.

Resets and bring-up
-------------------

=============  ================================  ==============================  ===========================================
Reset          Source                            Minimum length                  Release
=============  ================================  ==============================  ===========================================
Block reset    ``rst_n`` low                     2 ``clk_ref`` cycles (66.7 ns)  Register port two ``ref_clk`` edges after
                                                                                 ``rst_n`` rises. The core stays in reset
                                                                                 until the PLL is enabled and locks.
Core reset     ``rst_n`` low, ``SOFT_RST`` = 1   A register access for           Second edge of each domain's clock. The
               or ``PLL_LOCK`` = 0               ``SOFT_RST``, as long as the    top's ``clk_ph0`` registers first, the
                                                 PLL holds ``lock`` low          partitions two edges later, all within 6
                                                                                 ``clk_ph0`` cycles.
=============  ================================  ==============================  ===========================================

Both resets assert asynchronously. The block reset clears ``PLL_EN``, so
after power-up or any block reset the host brings the block up in this
order:

1. Hold ``rst_n`` low for at least 2 ``clk_ref`` cycles with ``test_mode``
   and ``scan_en`` at 0, then release it with ``ref_clk`` running.
2. Write ``PLL`` with ``PLL_EN`` = 1 and the trim.
3. Read ``STATUS`` until ``PLL_LOCK`` is 1. The data sheet gives no lock
   time. The model locks after eight reference periods (266.7 ns).
4. Write ``CTRL`` (``ENABLE`` = 1 and ``MSEL``) and ``BLACK``, and wait for
   ``SET_BUSY`` = 0.
5. Send line starts.

A host that holds a register request across a block reset must keep
address, write flag and data until ``reg_req`` falls, since the request is
performed again after the reset.

Test mode and scan
------------------

With ``test_mode`` = 1 every reset comes from ``rst_n`` alone, without its
synchronizer, and the PLL is held off. The tester keeps to these rules:

===============  ==================================================================
Signal           Rule
===============  ==================================================================
``rst_n``        Changes only while ``scan_clk`` stands still, which then stays
                 still for at least 16 ns.
``scan_en``      Changes only from a falling edge of ``scan_clk`` to 10 ns after
                 it.
``scan_in``      May change from 0 to 12 ns after a rising edge of ``scan_clk``.
``scan_out``     Settles at least 12 ns before each rising edge and holds until it.
===============  ==================================================================

The ``scan_in`` and ``scan_out`` budgets count from the scan clock at the
registers, not at the pin.

There are four chains. Chain ``k`` enters ``u_part0`` at the top's
``scan_in[k]``, runs through ``u_part0``, ``u_part1``, ``u_part2`` and
``u_part3`` in turn and then through the top's own flops to ``scan_out[k]``.
Inside each partition a chain starts on a phase 3 sampler, passes the
phase 3, 2 and 1 units (each a sampler with its retiming register behind it)
and ends on the ``clk_ph0`` flops. The top's segment runs through its
``clk_ph0`` flops, then its ``clk_ref`` flops and last its ``clk_buf``
flops.

Figures are from the release build (commit 0516b06): its stitching report and
the scan shift simulation of its final netlists, which measured the latencies.

=====  ================  ===============  ===========  ===========  ============  =================
Chain  Flops in each     Top's own flops  Total flops  Of them on   Lockup        Shift latency
       partition                                       the falling  latches       (``scan_clk``
                                                       edge                       cycles)
=====  ================  ===============  ===========  ===========  ============  =================
0      1,443             384              6,156        384          2             5,773
1      1,442             383              6,151        384          2             5,768
2      1,443             381              6,153        384          2             5,770
3      1,442             382              6,150        384          2             5,767
=====  ================  ===============  ===========  ===========  ============  =================

The phase 1 to 3 samplers capture on the falling edge of ``scan_clk`` in
shift. Where one of them follows a rising-edge flop, it takes the bit in the
same cycle, so a chain's latency is shorter than its flop count. The latency
counts the rising edges from driving a bit on ``scan_in`` to reading it at
``scan_out``, by the rule of the project's scan check.

Lockup latches (sky130_fd_sc_hd__dlxtn_1) stand only in the top's segment,
two on each chain, named ``scan_lockup_<chain>_<index>`` (0_0 and 0_1 on
chain 0 up to 3_6 and 3_7 on chain 3). The first sits where the chain leaves
the ``clk_ph0`` tree for the ``clk_ref`` tree, the second where it leaves
``clk_ref`` for ``clk_buf``. Each is clocked by the tree it leaves and placed
beside its last flop. The partitions need none, because their chains start
on an inverted-clock flop and end on a ``clk_ph0`` flop, so the links into
and between them are half-period paths. The link from ``u_part3`` into the
top's ``clk_ph0`` flops has no latch and is timed as an ordinary path in
shift.

Register port
-------------

The host reaches nine 16-bit registers through an asynchronous four-phase
handshake (``reg_req``, ``reg_ack``) on an 8-bit address, synchronized into
``clk_ref``. The port works while the PLL is off or the core is in reset.
``reg_ack`` rises 2 to 4 ``clk_ref`` cycles after ``reg_req`` rises and falls
2 to 4 cycles after it falls. A request that is high when ``rst_n``
rises, or rises less than 2 cycles after it, is acknowledged instead at
most 6 cycles after ``rst_n`` rises. The handshake, the
field layout and every rule of access are in *Column ADC back end:
interface*, sections Register port and Register map.

=======  ===============  ==========================================================
Address  Name             Use
=======  ===============  ==========================================================
0x00     ``ID``           Reads 0xCAD1
0x01     ``CTRL``         ``ENABLE`` and ``MSEL`` (M = 1, 2 or 4)
0x02     ``BLACK``        Black level
0x03     ``PLL``          ``PLL_EN`` and ``PLL_TRIM``
0x04     ``RESET``        ``SOFT_RST``
0x05     ``STATUS``       ``PLL_LOCK`` and ``SET_BUSY``
0x06     ``LINE_DROPS``   Line starts dropped
0x07     ``ROW_DROPS``    Rows dropped at a full buffer
0x08     ``ROWS_DONE``    Rows converted
=======  ===============  ==========================================================

Partition port budgets
----------------------

The four partitions are copies of one hardened block. Its port budgets
and the slack measured on both sides of each pin follow, written by ``make
port-budgets`` from the flat timing of the hand-off build.

.. include:: port_budgets.inc.rst

The top meets its share on every port. ``rd_addr`` and ``rd_en`` are
launched on ``clk_buf``, which comes from the divider about 2.1 ns after
the PLL pin at ss. Their registers take it from a branch of their own,
three clkbuf_16 deep, and launch about 0.6 ns after the partition's
registers take ``clk_ph0`` (*Column ADC back end: plan*, section Clock
distribution), so the top keeps about 1.5 ns of its share on both. Both
the branch and the rest of the ``clk_buf`` tree are built by script with
a fixed depth, so the shares no longer move with the depth that a tree
builder chooses. A build that differs only in the cells near the divider
moved them by 0.3 ns (run 28).

Spare cells
-----------

Both levels carry spare cells for a fix in metal alone, 81 in the
partition and 98 at the top (*Column ADC back end: plan*, section Spare
cells). They appear in the hand-off netlists as instances named
``spare_<cluster>_<kind>_<n>``, with every input on the tie nets
``spare_<cluster>_lo`` and ``spare_<cluster>_hi`` and every output open.
The spare flops are in no scan chain and have their clock tied low. A tool
that flags undriven loads or unloaded drivers will list their outputs,
which is expected. In release 1.9, ``spare_regs_nand2_2`` and
``spare_regs_nor2_0`` are part of the logic (section SET_BUSY ECO), which
leaves 96 spares at the top.

SET_BUSY ECO (release 1.9)
--------------------------

Release 1.9 is release 1.8 with one functional change at the top, made in
metal alone with its spare cells. ``SET_BUSY`` now reads 1 from the start
of any core reset (block reset, ``SOFT_RST`` = 1, or ``PLL_LOCK`` reading
0) until the core has taken ``CTRL`` and ``BLACK`` after its release, so a
host no longer writes ``CTRL`` again after a core reset to learn when the
core holds its settings. The exact timing, the one exception after a lock
loss and release 1.8's rule are in *Column ADC back end: interface*,
section Register map. In test mode ``SET_BUSY`` now reads 1 from the block
reset on.

The change uses two spares of the register port's cluster and the LO pin
of its tie cell (*Column ADC back end: plan*, section SET_BUSY change):

.. list-table::
   :header-rows: 1

   * - Spare or pin
     - Inputs
     - Output
   * - ``spare_regs_nand2_2``
     - ``_01985_`` (inverted ``soft_rst``) and
       ``u_clkrst.u_sync_lock.stage[1]``
     - ``u_regs.eco_core_held``
   * - ``spare_regs_nor2_0``
     - ``u_regs.set_pending`` and ``u_regs.eco_core_held``
     - ``u_regs.eco_busy_n``, to ``_03944_`` B1
   * - ``spare_regs_tie_0``
     - --
     - LO, now also on ``_04329_`` A1

Eight nets change: the two new ones, the tie net ``spare_regs_lo``, the
cut nets ``_02109_`` and ``_02110_``, and ``u_regs.set_pending``,
``_01985_`` and ``u_clkrst.u_sync_lock.stage[1]``, which gain a spare
input. No cell is added, removed, moved or resized. The ECO stage routes
the eight nets on met1 to met3 with every other wire held, so the masks
that change are li1, mcon, met1, via, met2, via2 and met3, all within
(1918.7, 25.5) to (2032.7, 70.4) um of the top. There, 26 mcon, 57 via
and 45 via2 shapes and 188 um² of met1 to met3 differ between the two
layouts (added or removed). Every base layer and the
masks from via3 to met5 are unchanged, as are the partitions, the PLL and
SRAM placements, every pin, the pin order, the outline and the clock trees.
The change lies inside the register port, so no port budget, port timing or
partition view changes, and the hand-off gives the ECO's views in
``cadc_top_eco/`` beside release 1.8's.

The touched paths all run on ``clk_ref`` (33.3 ns). Their worst slack, from
``make eco-final`` on release 1.8's top and on the ECO's (runs 31 and 32),
is:

===================================  ===================  ===================
Slack at the changed registers (ns)  Release 1.8          Release 1.9
===================================  ===================  ===================
``set_pending``, setup at ss         4.083                4.083
``set_pending``, hold at ff          0.408                0.473
``reg_rdata[1]``, setup at ss        3.252                3.253
``reg_rdata[1]``, hold at ff         0.300                0.300
Through the new nets, setup at ss    --                   27.935
Through the new nets, hold at ff     --                   0.767
===================================  ===================  ===================

The slowest slew of a changed net at ss is 0.463 ns on ``u_regs.set_pending``,
against the 0.5 ns limit. A first trial that took ``core_held`` from its
NAND2_1 driver, ``_01986_``, gave that net 0.508 ns, so the change forms its
own copy in a spare.

Power and IR drop
-----------------

The power figure is taken at tt_025C_1v80 on the testbench's workload test,
which runs rows back to back at M = 4 and then at M = 1 with the stream
always ready. It is averaged over the whole run, bring-up included, in the
sign-off of the release build (run 33). A partition counts with its own
sign-off figure and the PLL with its Liberty leakage on ``vdda``. Each SRAM
counts at the specification's 3 mW: its typical Liberty view gives 2.31 mW
on the workload, and the top's limits add 0.69 mW to each instance.

=========================  ===========  ==================================================
Part                       mW           Basis
=========================  ===========  ==================================================
Partitions                 101.4        Four at 25.35 mW each (their own sign-off run)
SRAMs                      24.0         Eight at 3 mW each, an estimate: 2.31 mW from the
                                        typical Liberty view and 0.69 mW from the limits
PLL                        4.5          Liberty leakage on ``vdda``
Top's own cells            13.1         Clock 7.5, sequential 5.0, combinational 0.5
Total                      143.0
=========================  ===========  ==================================================

=================================  ==============  ======
Static IR drop (run 33)            Measured        Limit
=================================  ==============  ======
``VDD`` / ``VSS``, top             0.32% / 0.30%   2%
``VDD`` / ``VSS``, partition       0.12% / 0.14%   1%
``VDDA`` / ``VSSA``                0.36% / 0.33%   2%
=================================  ==============  ======

The core grid was sized for 45 mW in each partition, estimated from a
trial netlist at 10% activity, and 3 mW for each SRAM. The analog straps
drop about 13 mV for both rails together at 2.5 mA (0.73% of 1.8 V),
computed from their drawn shapes, close to the sign-off's 6.5 and 5.9 mV
on the two rails (*PLL macro pll_4ph*, section Data-sheet
figures on the top layout).

Figures that rest on estimates
------------------------------

The only Liberty view of sky130_sram_1kbyte_1rw1r_32x256_8 is typical
(TT, 1.8 V, 25 C), and the PLL's views carry one set of data-sheet figures
at every corner. So the following are estimates:

- Setup at ss_100C_1v60 and hold at ff_n40C_1v95 on every path into or out
  of an SRAM or the PLL. The typical figures are used at both corners with a
  10% derate.
- The slew on the SRAMs' address and mask pins, which the SDC's 0.5 ns limit
  judges in place of the kit's 0.04 ns that no cell meets at ss.
- The SRAMs' share of the power (3 mW each, as the specification assumes,
  of which the typical view gives 2.31 mW) and of the IR drop.
- The PLL's 4.5 mW and its output transition of 0.3 ns at every corner.

Sign-off status
---------------

Both levels and the ECO's top give SIGNOFF PASS in the whole sign-off of
the release build of release 1.9 (run 33), and in its release runs, with
DRC, LVS, IR drop, timing in every mode and corner, the testbench on RTL
and gate-level netlists, coverage and mutants. The ECO's run also holds
its layout to release 1.8's top (base layers, pins, pin order, outline,
clock tree, and via3 to met5) and proves its netlist equal to the patched
RTL. The project's own checks of the targets that the sign-off command
does not measure pass on both tops of the same build: flat timing across
both levels, phase matching, skew within a phase, scan shift, the
four-state reset and the floorplan.

Open items
----------

For 3 ``clk_ref`` cycles after the PLL lowers its lock, a read can return
``SET_BUSY`` = 0 while the core is already in reset, because the register
port sees the lock through its synchronizer (*Column ADC back end:
interface*, section Register map). A host that acts on ``SET_BUSY`` = 0
and must be sure reads ``STATUS`` once more after those cycles.

No target of the specification is open. Phase matching keeps 63 ps of
margin at ss on the final layout, after the trim of the phase trees on the
routed top. On the route stage's own result, with every trim bank whole,
the sum is 0.376 ns at ss (*Column ADC back end: plan*, section Phase
matching). Skew within ``clk_ph0`` keeps 58 ps of margin at ss.
