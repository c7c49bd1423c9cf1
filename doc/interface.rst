Column ADC back end: interface
==============================

``cadc_top`` converts the comparator outputs of 512 columns into 16-bit
digital CDS results and sends one row of results per line start on a 32-bit
valid/ready stream. A host programs it through a four-phase register port that
also controls the PLL. This page gives every port, register and rule that a
user or a testbench needs. Sizes are for ``COLS`` = 128 columns per partition,
so the block has 4 x ``COLS`` = 512 columns.

Ports
-----

Top level
~~~~~~~~~

========================  ====  =========  =====================================================
Port                      Dir   Width      Timing and use
========================  ====  =========  =====================================================
``col_cmp``               in    512        Comparator outputs, asynchronous. Bit ``i`` is column ``i``.
``ramp_code``             out   10         Ramp DAC code, launched by a ``clk_ph0`` register.
``cmp_az``                out   2          Comparator auto-zero, stage 1 in bit 0 and stage 2 in bit 1.
``cmp_en``                out   1          Comparator enable.
``st_data``               out   32         Stream data, two results per beat.
``st_valid``              out   1          Stream valid.
``st_first``              out   1          First beat of a row.
``st_last``               out   1          Last beat of a row.
``st_ready``              in    1          Stream ready from the serializer.
``st_clk``                out   1          Forwarded stream clock (``clk_buf``, 60 MHz).
``reg_req``               in    1          Register request, asynchronous.
``reg_we``                in    1          1 for a write, 0 for a read. Held with ``reg_req``.
``reg_addr``              in    8          Register address. Held with ``reg_req``.
``reg_wdata``             in    16         Write data. Held with ``reg_req``.
``reg_ack``               out   1          Register acknowledge.
``reg_rdata``             out   16         Read data, valid from the rise of ``reg_ack``.
``line_start``            in    1          Line start request, asynchronous, rising edge.
``rst_n``                 in    1          Block reset, active low, asynchronous.
``ref_clk``               in    1          30 MHz PLL reference, also the register clock ``clk_ref``.
``scan_clk``              in    1          25 MHz scan clock, used only with ``test_mode`` = 1.
``test_mode``             in    1          1 selects the scan clock and bypasses reset synchronizers.
``scan_en``               in    1          1 shifts the scan chains.
``scan_in``               in    4          Scan chain inputs.
``scan_out``              out   4          Scan chain outputs.
``VDDA``, ``VSSA``        --    --         PLL supply, 1.8 V, on the bottom edge below the PLL.
========================  ====  =========  =====================================================

Stream outputs, ``ramp_code`` and the comparator controls are driven by
registers. All stream ports are timed against ``st_clk`` at the pins: outputs
change after the rising edge of ``st_clk`` and are valid for 50% of its period
before the next one, and ``st_ready`` is sampled on the rising edge of
``st_clk`` with a 50% input budget.

Partition ``cadc_part``
~~~~~~~~~~~~~~~~~~~~~~~

================================  ======  ======  ============================================
Port                              Dir     Width   Timing and use
================================  ======  ======  ============================================
``col_cmp``                       in      128     Comparator outputs of the partition's columns,
                                                  asynchronous.
``clk_ph0`` to ``clk_ph3``        in      1 each  The four counter clock phases.
``rst_n``                         in      1       Partition reset, active low, asserted
                                                  asynchronously.
``win_cmd``                       in      3       Window command, sampled on ``clk_ph0``.
``rd_en``                         in      1       Readout enable, sampled on ``clk_ph0``.
``rd_addr``                       in      6       Readout word address, sampled on ``clk_ph0``.
``rd_data``                       out     32      Readout data, launched on ``clk_ph0``.
``test_mode``                     in      1       As at the top.
``scan_en``                       in      1       As at the top.
``scan_in``                       in      4       Partition scan chain inputs.
``scan_out``                      out     4       Partition scan chain outputs.
================================  ======  ======  ============================================

Partition ``p`` (instance ``u_part<p>``, left to right) serves top columns
``128p`` to ``128p + 127``; its ``col_cmp[j]`` is top ``col_cmp[128p + j]``.

Column measurement
------------------

Every column counts the time from the start of a ramp's window to the first
high comparator sample in it, in quarter cycles of the 120 MHz counter clock.
It subtracts that time for reset ramps and adds it for signal ramps.

The row sequencer launches ramp code 0 of a ramp at a ``clk_ph0`` edge,
called edge 0 of that ramp, and one code per cycle after it. The window of a
ramp of ``L`` codes (128 for reset, 1,024 for signal) is made of ``4L``
samples at the times ``1 + q/4`` cycles after edge 0, for ``q`` from 0 to
``4L - 1``. Sample ``q`` is taken by the phase ``q mod 4`` sampler. The one
cycle before the first sample is allowed for the DAC and comparator to settle
on code 0. Windows of consecutive ramps are contiguous, since the next ramp's
edge 0 follows the last code with no gap.

For each ramp the column finds ``t``, the index ``q`` of the first high
sample in the window, or ``t = 4L`` if no sample is high. The accumulator
changes by ``-t`` for a reset ramp and by ``+t`` for a signal ramp. A
comparator that is already high at the window's first sample gives ``t = 0``.
A flip that happens inside the window is found even when the comparator was
high in the previous ramp, as long as it is low from the window's first
sample until the flip.

With ``M`` samples per row, the result of a column is

  ``A = sum of t over its M signal ramps - sum of t over its M reset ramps``

which equals ``4M(S - R)`` when every ramp crosses at the same codes ``R`` and
``S`` (a crossing at code ``k`` gives ``t = 4k``). ``A`` lies between -2,048
and +16,384 and is kept as a 16-bit two's-complement number.

Hardware terms
~~~~~~~~~~~~~~

The accumulator adds -4 or +4 in every window cycle with no high sample, and
-f or +f in the cycle of the first high sample, where ``f`` (0 to 3) is the
number of low samples ahead of it in that cycle. The accumulator then holds
until the next arm command.

Row program
-----------

A row runs the following program on ``clk_ph0``. Cycle numbers count from the
first auto-zero cycle, cycle 0 of the row.

====================  ==========================  =============  ============  ==========
Part                  Cycles                      ``ramp_code``  ``cmp_az``    ``cmp_en``
====================  ==========================  =============  ============  ==========
Auto-zero             0 to 63                     0              see below     1
Reset ramp ``k``      64 + 128k, 128 cycles       0 to 127       0             1
Transfer gap          64 + 128M, 128 cycles       0              0             1
Signal ramp ``k``     192 + 128M + 1024k,         0 to 1,023     0             1
                      1,024 cycles
====================  ==========================  =============  ============  ==========

``k`` runs from 0 to ``M - 1``. The row lasts ``192 + 1152M`` cycles: 1,344,
2,496 and 4,800 for ``M`` = 1, 2 and 4. ``cmp_az[0]`` is high in cycles 0 to
55 and ``cmp_az[1]`` in cycles 0 to 59, so the second comparator stage is
released after the first and stores its offset. Both are low for the four
cycles before the first reset ramp.

When the sequencer is idle, ``ramp_code`` is 0, ``cmp_az`` is 0 and
``cmp_en`` is 0. ``cmp_en`` rises with cycle 0 of a row and stays high
through back-to-back rows. The pin values in the table are those launched by
the output registers at the start of each cycle.

Window commands
~~~~~~~~~~~~~~~

The sequencer drives the columns through the coded bus ``win_cmd``.

=====  ============  ========================================================
Code   Name          Action in the column
=====  ============  ========================================================
0      ``IDLE``      Window closed, accumulator held.
1      ``CLEAR``     Accumulator set to 0.
2      ``ARM_DOWN``  First cycle of a reset ramp window: the flip flag is
                     cleared, the direction is set to down and this cycle
                     counts.
3      ``ARM_UP``    First cycle of a signal ramp window, counting up.
4      ``COUNT``     A further window cycle in the stored direction.
5      ``XFER``      Accumulator copied to the shadow register.
6, 7   --            Treated as ``IDLE``.
=====  ============  ========================================================

A command reaches the columns four registers after the sequencer's output
register: the sequencer's register, the broadcast register beside each
partition, the partition's pin register and the group register of 16
columns. Window cycle ``j`` of a ramp (the cycle that takes samples ``4j`` to
``4j + 3``) is held in the group register during the cycle that starts at
edge ``D - 1 + j`` of that ramp, with ``D = 3``, and the accumulator takes its
step at edge ``D + j``. ``D`` is a sequencer parameter. It counts one cycle
for the DAC and comparator and two for the sampler and its retiming register.

In each row the group register holds ``CLEAR`` in row cycle 32, ``ARM_DOWN``
or ``ARM_UP`` in each window's first cycle, ``COUNT`` in its other cycles,
and ``XFER`` in the cycle right after the last signal window, which is cycle
``D - 1`` of the next row's time line. ``XFER`` therefore comes before the
next row's ``CLEAR``.

Row requests
------------

A rising edge on ``line_start`` requests one row. It is synchronized to
``clk_ph0``, so ``line_start`` must stay high for at least three ``clk_ph0``
cycles (25 ns) and low for at least three between edges.

============================================  ===================================================
Situation at the rising edge                  Outcome
============================================  ===================================================
Sequencer idle, settings valid and enabled    The row starts at most 6 cycles later.
A row running, no request waiting             The request waits and its row starts right after
                                              the running row's last cycle.
A row running and a request waiting           The new request is dropped and ``LINE_DROPS``
                                              counts it.
Settings valid and ``ENABLE`` = 0             The request is ignored and not counted. A
                                              request already waiting is discarded.
Settings not yet valid after a core reset     The request waits (a second one is dropped) and
                                              its row starts once the settings have arrived.
Core in reset                                 Ignored. A ``line_start`` that is still high
                                              when the reset ends is not a rising edge.
============================================  ===================================================

With a request always waiting, rows run back to back with no idle cycle, so a
row's last beat leaves every ``192 + 1152M`` cycles on average.

Settings and row start
~~~~~~~~~~~~~~~~~~~~~~

The row takes ``M``, the black level and ``ENABLE`` from the core's holding
register in its cycle 0, in one step. A register write moves the new settings
into the holding register as one set some ``clk_ref`` cycles later. A row that
starts while a set is on its way takes the previous complete set; a set that
arrives in the same cycle as a row start applies from the next row. So the
result of a row is always computed with one consistent set.

Row buffer
----------

Finished rows are copied into eight row slots. The copy of a row starts at
most 8 ``clk_buf`` cycles after its ``XFER`` and takes 64 ``clk_buf`` cycles.
A row that finishes while all eight slots hold rows that are not yet fully
sent is dropped and counted in ``ROW_DROPS``; the slots keep their rows. Rows
leave the buffer in the order in which they finished. Each slot keeps the
``M`` and black level of its own row, so a later register write never
changes a stored row.

The buffer's two SRAM ports never access one word in the same cycle: a slot
is read only after its last word is written and written again only after its
last word is read.

Output stream
-------------

A row leaves as 256 beats on ``st_data``. Beat ``b`` carries column ``2b`` in
bits 15:0 and column ``2b + 1`` in bits 31:16, so partition 0's columns come
first. ``st_first`` is 1 on beat 0 and ``st_last`` on beat 255.

Each result is

  ``Y = saturate(floor(A / M) - BLACK)``

where ``floor(A / M)`` is an arithmetic right shift of ``A`` by 0, 1 or 2
bits, ``BLACK`` is the 16-bit two's-complement black level of the row, and
``saturate`` limits the difference to -32,768 to +32,767.

A beat is transferred on a rising edge of ``st_clk`` with ``st_valid`` and
``st_ready`` both high. Once ``st_valid`` is high, it and ``st_data``,
``st_first`` and ``st_last`` hold until the transfer. ``st_ready`` may rise
and fall at any time, also in mid-row, and the stream then waits. A full
buffer and a stalled stream drop rows, never beats of a row that has
started.

Register port
-------------

All registers are in the ``clk_ref`` domain, so the port works while the PLL
is off or the core is in reset. An access is a four-phase handshake:

1. The host sets ``reg_addr``, ``reg_we`` and ``reg_wdata`` and then raises
   ``reg_req``. It holds all three until ``reg_req`` falls.
2. The block synchronizes ``reg_req`` (two ``clk_ref`` registers), performs
   the access once and raises ``reg_ack``. For a read, ``reg_rdata`` is
   valid when ``reg_ack`` rises and holds until the next access.
3. The host lowers ``reg_req``, and the block lowers ``reg_ack`` once it has
   seen ``reg_req`` low.

The block takes a new request only after ``reg_ack`` has fallen. An access
completes in about 4 ``clk_ref`` cycles from ``reg_req`` to ``reg_ack`` and
the same again for the fall.

Register map
~~~~~~~~~~~~

=======  ===============  ====  =========  =====================================================
Address  Name             Type  Reset      Fields
=======  ===============  ====  =========  =====================================================
0x00     ``ID``           RO    0xCAD1     Block identifier.
0x01     ``CTRL``         RW    0x0000     [0] ``ENABLE``, [2:1] ``MSEL``: ``M`` = 1, 2, 4 for
                                           0, 1, 2; a write of 3 stores 2.
0x02     ``BLACK``        RW    0x0000     [15:0] black level, two's complement.
0x03     ``PLL``          RW    0x0008     [0] ``PLL_EN``, [3:1] ``PLL_TRIM`` (reset 4).
0x04     ``RESET``        RW    0x0000     [0] ``SOFT_RST``: the core is held in reset while 1.
0x05     ``STATUS``       RO    --         [0] ``PLL_LOCK``, [1] ``SET_BUSY``: a settings
                                           transfer is waiting or on its way.
0x06     ``LINE_DROPS``   RO    0          Line starts dropped, modulo 65,536.
0x07     ``ROW_DROPS``    RO    0          Rows dropped at a full buffer, modulo 65,536.
0x08     ``ROWS_DONE``    RO    0          Rows converted (each ``XFER``), modulo 65,536.
=======  ===============  ====  =========  =====================================================

Unused bits read 0. A write to a read-only or unused address changes nothing
and is acknowledged. A read of an unused address returns 0. The three
counters live in the core, are cleared by a core reset and reach the port
through a Gray code, so a read returns a value the counter really had at most
4 ``clk_ref`` cycles earlier, never a mix of two values. The exception is a
core reset, which clears every bit at once: a read during that change can
return any value, so a host reads the counters again after a reset.

A write to ``CTRL`` or ``BLACK`` starts a settings transfer. Writes that
arrive while a transfer is on its way are collected, and one more transfer
then carries the latest values. ``SET_BUSY`` is 1 from the write until the
core has taken the set.

Resets
------

=================  ===============================  ===========================================
Reset              Source                           Effect
=================  ===============================  ===========================================
Block reset        ``rst_n`` low                    Every control register of the block, the
                                                    register port and the clock divider. The
                                                    PLL is disabled, since ``PLL_EN`` returns
                                                    to 0, so the core stays in reset until the
                                                    host sets ``PLL_EN`` and the PLL locks.
Core reset         block reset, ``SOFT_RST`` = 1,   Sequencer, broadcast registers, partitions,
                   or ``PLL_LOCK`` = 0              row buffer, formatter and the counters.
                                                    The register port and its registers keep
                                                    running and keep their values.
=================  ===============================  ===========================================

Both resets assert asynchronously and are released through synchronizers in
each clock domain. The data registers of the columns (samplers, retiming
registers, accumulators, shadow registers) and the readout data path have no
reset. A row clears its accumulators before its first ramp, and no result is
read before a row has been converted. Minimum lengths:

- ``rst_n`` low for at least 2 ``clk_ref`` cycles (66.7 ns). Every register it
  clears is cleared asynchronously, so the length only has to exceed the
  flip-flops' minimum clear pulse (under 2 ns at the slow corner) on a slow
  reset net. We give a whole clock margin so that a host can time it from
  ``ref_clk``.
- ``SOFT_RST`` is set and cleared by register writes, so it always lasts a
  whole access (more than 8 ``clk_ref`` cycles).
- A lock loss lasts as long as the PLL keeps ``lock`` low. The PLL model keeps
  it low for at least 8 reference periods, far longer than any clear pulse.

During a core reset ``st_valid`` is 0, line starts are ignored, the stream
abandons the row in progress and all slots are emptied. After it, the next
row sent begins with ``st_first`` and has 256 beats. Each core reset also
empties the holding register. While ``SOFT_RST`` or a lock loss holds the
core in reset, no settings transfer starts, and one under way is dropped.
When the core leaves reset it asks for the settings again, and the register
port sends the values that ``CTRL`` and ``BLACK`` hold then, through the same
handshake and without a host write. No row starts before that transfer is
complete, so a row never uses a set written during the reset unless it is
the last one.

During a block reset ``reg_ack`` is 0. A request that is still high when
``rst_n`` rises is taken as a new request: it is performed once more and
acknowledged. This is why the host must hold address, write flag and data
until ``reg_req`` falls.

Test mode
---------

With ``test_mode`` = 1 every internal clock comes from ``scan_clk``: phase 0,
the buffer clock and the register clock directly, and phases 1 to 3 inverted,
so a path between two phase trees is a half-period path. Every reset then
comes from ``rst_n`` alone through no synchronizer, ``SOFT_RST`` and the lock
have no effect, and the PLL is held disabled. ``scan_en`` = 1 shifts the four
chains from ``scan_in`` to ``scan_out`` on the rising edge of ``scan_clk``.
``test_mode`` must be static while the block runs.
