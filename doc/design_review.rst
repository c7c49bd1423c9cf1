Column ADC back end: design review
==================================

The plan was checked against the statement of work in readings separate
from its writing. Each reading worked concrete cases through it and
recomputed its budgets, and each row below is a fault shown with a failing
case. R1 to R11 come from the first reading and R12 to R15 from a second one.
R16 to R25 come from a reading of the redesigned top floorplan (PLL in the
SRAM row, 100 um bottom strip, die 1,150.56 um tall) with only the plan and
the two LEF files at hand. R26 comes from the built top of release 1.7
(runs 27 and 28). R27 to R31 come from a reading of release 1.9's
``SET_BUSY`` change with only the interface specification and the RTL patch
at hand, before its gates were written.
The fixes are in *Column ADC back end: plan* and *Column ADC back end:
interface*. A test or run marked planned does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Back-to-back ramps share one window. At M = 2, R = 40, S = 600 the
       flip flag from reset ramp 0 is never cleared, so ramp 1 adds nothing
       and the result is 2,240 instead of 4,480.
     - high
     - An arm command opens every ramp's window, clears the flip flag and
       reopens the clock gate.
     - ``+test=ramps`` (M = 2) and ``+test=workload`` (M = 4), with a
       different flip time in every ramp of every column, checked against
       the reference model.
   * - R2
     - Windows follow the code at the pins. With a 3-cycle round trip, R =
       126 reads as 128, and at M = 2 ramp 1 sees ramp 0's flipped comparator
       and adds 0.
     - high
     - Each window opens D = 3 cycles after its ramp's code 0 leaves the
       pins. High at the first sample counts 0, no flip counts the whole
       ramp.
     - ``+test=ramps`` and ``+test=workload``: flips at the first two and
       last two samples of both windows at M = 1, 2 and 4, a comparator high
       from auto-zero and one that never flips.
   * - R3
     - In shift, a 1 passing the soft-reset flop resets the core and breaks
       the chains, and a scanned PLL enable holds the core in reset through
       lock.
     - high
     - In test modes every reset comes from ``rst_n`` alone, the soft-reset
       and lock terms are gated off and the PLL is held disabled.
     - The four-state simulation in test mode (``tb/cadc_four_state.sv``)
       and the scan shift simulation of the final netlists through every
       chain with the soft-reset and PLL-enable flops set (``make
       check-scan``).
   * - R4
     - In capture all phases come from one scan clock through four unshared
       trees. Sampler-to-retimer paths miss hold at ff by about 0.05 ns, and
       hold buffers would cost the functional crossing 0.14 ns.
     - high
     - In test modes phases 1 to 3 take the inverted scan clock, so paths
       between phase trees are half-period paths.
     - Flat timing in shift and capture at ss, tt and ff
       (``checks/flat_timing.tcl``): hold first missed by 1.79 ns from
       ``clk_ref`` to ``clk_ph0`` registers, then passed once the repairs
       took the test modes (clock tree and routing record). Sign-off slack
       of both levels passed in every mode.
   * - R5
     - The quarter-period crossing was not summed. With 3.5 ns trees it
       leaves +0.02 ns before any skew between the trees.
     - high
     - Insertion target of 2.2 ns, retiming leaves up to 0.2 ns late, and the
       sum written out with sdfxtp_1 figures (0.34 ns on time).
     - Every phase-to-phase-0 path at ss after placement (+0.57 ns, ideal
       clocks) and after routing (+1.28 ns, clock tree and routing record),
       and sign-off setup at ss of the partition.
   * - R6
     - Phase-0 sampler leaves also drove the retiming flops, about 200 fF
       against 61 fF for the other phases, so phase 0 came 0.15 to 0.25 ns
       late at every column.
     - high
     - Sampler leaves carry only samplers, with the same load in each phase.
       The retiming flops have leaves of their own.
     - ``checks/phase_match.tcl`` at every column on flat timing: mismatch
       of the phase trees 0.007 ns in a group after the phase 0 pin load was
       cut from 26 to 9 fF (clock tree and routing record).
   * - R7
     - Settings and counters crossed bit by bit. A black level changing from
       0x00FF to 0x0100 at a row start is stored as 0x01FF, and a counter
       read during a carry can return a mix.
     - medium
     - Settings move as one set by request and acknowledge into a core
       holding register that each row copies in one cycle. Counters cross in
       Gray code.
     - ``+test=settings`` (settings written at random times against row
       starts) and ``+test=stream`` (``LINE_DROPS`` read through the carry
       from 0xFF to 0x100), and the crossings check of both sign-off runs.
   * - R8
     - After a core reset in mid-row the receiver cannot find the next row. A
       lock loss at beat 100 gives 356 beats before ``st_last``.
     - medium
     - ``st_first`` marks beat 0 of each row, and a core reset abandons the
       row in progress.
     - ``+test=midrow``: a soft reset and a lock loss in mid-row with
       ``st_ready`` low, then a row with ``st_first`` and 256 beats.
   * - R9
     - Eight rotated SRAMs, their inner gaps and the notch need 4,040 um,
       which fits in 36 N only for N of 113 or more.
     - medium
     - The limit is stated. If synthesis forces N lower, the SRAMs go into
       two rows and the floorplan is redone.
     - First synthesis record: 18,272 cells at N = 128, so N stays at 128
       and one SRAM row holds.
   * - R10
     - The end SRAMs' read ports faced 10 and 20 um strips, with too few
       tracks and no tapped rows for 34 pins limited to 27.6 fF.
     - medium
     - End gaps of 75 um, 146 um between pairs and 60 um inside pairs.
     - Global route of the top with no overflow (clock tree and routing
       record) and the electrical check on the SRAM pins in the top's
       sign-off run.
   * - R11
     - A 240 um bottom strip had no room for the clock muxes or the ``VDDA``
       straps, and a phase routed 270 um to its mux loaded the PLL with
       about 58 fF.
     - medium
     - A 280 um strip, the PLL under the central SRAM gap, the muxes 20 um
       above its pins and ``VDDA`` rising beside it inside the keep-out.
     - The top's sign-off run: the grid check on ``VDD``, ``VSS``, ``VDDA``
       and ``VSSA`` and the IR check passed, and the PLL outputs drive only
       their muxes. The band above the PLL keep-out was the one place of the
       top that overflowed in global routing (clock tree and routing
       record).
   * - R12
     - A soft reset or a lock loss empties the core's settings, and nothing
       resends them. The core then ignores line starts or converts with reset
       values while the registers read back M = 4 and enabled.
     - high
     - After each core reset the core asks for the settings, and the
       register port resends ``CTRL`` and ``BLACK`` without a host write. No
       row starts before they arrive.
     - ``+test=registers`` (M comes back after a soft reset),
       ``+test=midrow`` and ``+test=resets``, with no host write after each
       reset and rows checked for the programmed M and black level.
   * - R13
     - Stream ports were timed to ``clk_buf`` and not to ``st_clk`` at the
       pin. With ``st_clk`` 0.5 ns slower to its pin than the data, the data
       changes 0.2 ns before the edge while sign-off passes.
     - high
     - A generated clock on the ``st_clk`` port with its propagated delay.
       The other stream ports are constrained against it.
     - Placed timing of the ``st_clk`` group (first placement record), and
       the sdc, slack and clocks checks of the top's sign-off run, which
       time the stream ports against ``st_clk`` at ss and ff.
   * - R14
     - The phase-matching budget left out the derate. With 2.5 ns trees it
       adds 0.25 ns to the 0.23 ns planned, 0.48 ns against 0.4 ns.
     - high
     - The budget includes the derate. Insertion is held to 2.2 ns and the
       mismatch between phase trees to 0.08 ns, 0.38 ns in all.
     - ``checks/phase_match.tcl`` at every column on flat timing with the
       derate: 0.334 ns at ss and 0.184 ns at ff against 0.4 ns, at about
       2.44 ns of insertion with inverting roots and nodes in the phase
       trunks, and 0.007 to 0.012 ns of mismatch left after the trim at the
       worst columns (release 1.7 record).
   * - R15
     - The host could change the address and data once ``reg_ack`` rose. A
       block reset before ``reg_req`` falls makes the port execute a new
       request with whatever is on the bus.
     - medium
     - The host holds address, write flag and data until ``reg_req`` falls,
       and a request still high after reset is executed again and
       acknowledged.
     - ``+test=registers``: a block reset swept across a write, with
       ``reg_req`` held and dropped, and an access in the first cycle after
       the reset.
   * - R16
     - The 2.2 ns insertion was kept for a new clock route of about 3.5 mm
       from PLL pin to the farthest sampler. At the plan's own rates that is
       about 3.1 ns, and the phase sum then fails unless the trees differ by
       0.01 ns.
     - high
     - The insertion is taken from the built tree and each budget is
       restated with it (section Phase matching): 2.5 ns at ss on the
       first build of the new floorplan.
     - ``checks/phase_match.tcl`` on flat timing of each build (top floorplan
       record, run 07).
   * - R17
     - The turned SRAMs bring their supply up as met4 bars parallel to met5,
       so a met5 grid at a free pitch misses them and leaves the SRAMs
       unpowered.
     - high
     - The met5 pitch is chosen so that straps lie right over the lowest
       ``VSS`` and the highest ``VDD`` bar of each SRAM (already so in the
       grid script, now stated in the plan).
     - The grid check of the top's sign-off run, which fails on any
       unconnected macro supply pin.
   * - R18
     - The row fit rule of R9 (N of 113 or more) has no room for the 350 um
       central gap. At N = 120 the rule says the row fits, yet it needs
       4,390 um of 4,320.
     - medium
     - The rule counts the central gap (330 um at least), the outer gaps and
       the ends: 4,450 um, N of 124 or more.
     - Arithmetic in the plan; at N = 128 the floorplan check passes.
   * - R19
     - The plan put the whole port-0 address on the bottom edge and the read
       address on the top edge. ``addr0[0]`` and ``addr1[7:4]`` sit on the
       write edge and ``addr1[0]`` on the read edge.
     - medium
     - The pin sides are restated, and the gap track counts include the read
       address.
     - Global and detailed routing of the top with no overflow in the
       inner gaps (run 07).
   * - R20
     - The IR formula assumed met5 straps fed at both ends. Below the notch's
       top edge they start at the notch, and below 240 um the PLL keep-out
       cuts them in two.
     - medium
     - Feed pins on the notch's edge, and each piece below 240 um counted as
       fed at one end (``I R / 2``); only the bottom strip's own cells load
       those pieces.
     - The IR check of the top's sign-off run with the feed points of the
       grid stage as sources.
   * - R21
     - The channel was given as 162 um while the strips above it summed to
       164.6 um, because the partitions stand on whole rows.
     - low
     - The plan gives the partitions' row (742.56 um) and the 32.64 um strip
       above them.
     - The floorplan stage's report (run 07).
   * - R22
     - The ``VDDA`` limit of 14 ohm counted one net, but the PLL sees the drop
       on ``VDDA`` and the rise on ``VSSA`` together.
     - low
     - 7.2 ohm a net; the straps have about 2.8.
     - The IR check of the top's sign-off run on ``VDDA`` and ``VSSA``.
   * - R23
     - Core met4 straps at a regular pitch could land on the ``VDDA`` and
       ``VSSA`` straps in the keep-out's side bands.
     - low
     - The core grid keeps out of the whole keep-out on met1, met4 and met5
       (already so in the grid script, now stated in the plan).
     - The grid and LVS checks of the top's sign-off run.
   * - R24
     - Each partition's ``rd_data`` pins stand at one place, but the inner
       SRAM gaps lie at a different offset under each partition, so the write
       path reaches about 770 um, not 560.
     - low
     - None needed: about 1.4 ns of the 4.17 ns outside budget.
     - Setup at ss of the top's sign-off run.
   * - R25
     - The outer-gap track estimate named met3, which runs across the gap, and
       left out the read address.
     - low
     - 76 signals, 35 um of met2, in an outer gap now 44 um wide, with met4 as well.
     - Global routing of the top with no overflow (run 07).
   * - R26
     - The plan had ``clk_buf`` reach its registers together with the top's
       ``clk_ph0`` registers. The divider's clock to output and the mux
       alone bring ``clk_buf`` 2.1 ns after the PLL pin at ss, where the
       ``clk_ph0`` registers are at 2.5 ns, and a tree across the bottom
       strip and the SRAM row adds 1.3 to 2.4 ns. The ``rd_addr`` budget
       rested on the equal arrival, and the tree builder's depth moved its
       top share from +0.7 to -0.6 ns.
     - high
     - ``clk_buf`` is built by script with a fixed depth, and the broadcast
       registers take a branch of their own shaped as the phase trunks.
       The plan gives the insertion budget per segment and derives the
       ``rd_addr`` and ``rd_en`` budgets from the branch (sections Clock
       distribution and Port timing budgets).
     - Port budgets of the release build and of a build that differs only
       near the divider (runs 28 and 30).
   * - R27
     - After a lock loss the port sees the lock through its two-register
       synchronizer, 2 to 3 ``clk_ref`` cycles after the core reset has
       asserted. A read in those cycles returns ``PLL_LOCK`` = 1 and
       ``SET_BUSY`` = 0 while the core holds no settings, so the new rule
       that 0 means the core holds the latest values fails there.
     - medium
     - The Register map states the exception and its length (3 cycles),
       and a host that must be sure reads ``STATUS`` again after them. An
       asynchronous clear of the lock synchronizer from the lock would
       close it, but adds a reset path from the PLL into the port with its
       own removal timing and changes ``PLL_LOCK``'s timing, so it is left
       to the next RTL release.
     - ``+test=registers,setbusy``: every read that shows ``PLL_LOCK`` = 0
       has ``SET_BUSY`` = 1. Lock losses come at one phase of ``clk_ref``,
       with no sweep over the phases.
   * - R28
     - A lock loss shorter than one ``clk_ref`` cycle can fall between two
       edges. It resets the core, but the port never sees it, and only the
       core's own request restores the settings, with ``SET_BUSY`` at 0
       until that transfer starts. The text said that request never starts
       a transfer, and the patch's header left that path out.
     - low
     - The Register map says when the core's request starts the transfer
       and that the PLL model keeps its lock low for 8 reference periods,
       and the header names the path again.
     - None: the PLL model gives no shorter loss.
   * - R29
     - The Register map described ``SET_BUSY`` as a transfer waiting or on
       its way, so a test written from it expects 0 after a block reset.
     - low
     - The field now reads as the core not yet holding the latest ``CTRL``
       and ``BLACK``.
     - ``+test=registers,setbusy`` reads ``STATUS`` right after each block
       reset.
   * - R30
     - The 5-cycle bound after a release did not follow from the stated
       bounds (taken within 2 cycles, falling at most 3 cycles later), and
       the release edge was not defined for a lock return or for a
       ``SOFT_RST`` = 0 write while the lock is low.
     - low
     - The release edge is the edge on which the last of ``SOFT_RST`` and
       the synchronized lock clears, and ``SET_BUSY`` falls on the second or
       third edge after the core has taken the set.
     - ``+test=registers,setbusy`` reads ``SET_BUSY`` on each edge after
       each kind of release.
   * - R31
     - A write performed between the lock's rise and the edge after the
       port sees it goes into the resend, so a waiting line start gets that
       write, not the values held when the reset ended.
     - low
     - The Resets section gives the values held on the edge on which the
       resend starts.
     - ``+test=registers,setbusy`` writes ``CTRL`` in the resend's cycles
       after each kind of release, and the next row must show it.

Interface specification read alone
----------------------------------

The interface specification was also read on its own, as a new user would,
listing every place where two requests meet on one address or resource: a
register write against a settings transfer, a soft reset or lock loss
against a line start or a row in flight, a full row buffer against a new
row, a read and a write of one SRAM slot, ``st_ready`` low across a core
reset, register accesses against a block reset, line starts against each
other, and test mode. Of 68 such places the specification stated the
outcome of 40 and left the order free at 3. The other 25 now have their
outcome, traced in the RTL and confirmed in simulation where it turns on
cycle timing, in the sections Row requests, Settings and row start, Row
buffer, Output stream, Register port, Register map, Resets and Test mode.

Some of the stated outcomes are ones a user may not want, and they stay
because the RTL is frozen: ``M`` and the black level cannot change together
for one row while rows run back to back, ``SET_BUSY`` reads 0 during a core
reset while the core holds no settings (changed in release 1.9, R27 to R31),
no register keeps a record of a
past lock loss, a core reset clears the stream outputs at any point of the
``st_clk`` period, and ``scan_en`` is not gated by ``test_mode``. Test mode
serves scan shift and capture only. The register port holds settings
transfers while ``PLL_LOCK`` is 0, so no transfer starts and no row runs
there, and the section Test mode now states this with the outcome of a write
and of a line start.

The testbench now checks these cycle rules at the ports, each with the
window the specification gives, in its existing runs (run 03, section
Interface checks). Still unchecked are a line start evaluated on the very
edge on which the enable takes effect, the reset release of the
partitions' and the buffer clock's domains, the aborted row's command at
the group register and the exact edge of a slot claim (the ports give only a
window). The specification now gives ``scan_en`` a window of 10 ns after a
falling edge of ``scan_clk``, which the flat timing check times on the
routed netlists (run 26); the benches hold ``scan_en`` while ``scan_clk`` runs.
