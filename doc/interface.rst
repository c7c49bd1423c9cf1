Column ADC back end: interface
==============================

``cadc_top`` converts the comparator outputs of 512 columns into 16-bit
digital CDS results and sends one row of results per line start on a 32-bit
valid/ready stream. A host programs it through a four-phase register port that
also controls the PLL. Sizes are for ``COLS`` = 128 columns per partition,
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
registers. All stream ports are timed against ``st_clk`` at the pins. Outputs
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
``128p`` to ``128p + 127``, and its ``col_cmp[j]`` is top ``col_cmp[128p + j]``.

A read is a cycle with ``rd_en`` = 1. The pin register samples ``rd_en`` and
``rd_addr`` at ``clk_ph0`` edge ``e``, and ``rd_data`` changes at edge
``e + 3``. Word ``w`` holds the shadow register of the partition's column
``2w`` in bits 15:0 and that of column ``2w + 1`` in bits 31:16, and
``rd_addr`` stays below ``COLS`` / 2. ``rd_data`` holds the last word read
until the next read's data arrives, and the partition reset clears it. Reads
may come in consecutive cycles, each returning its word three edges later.
A column's flip flag and count direction have no reset, like its
accumulator. ``CLEAR`` sets the flip flag, so a ``COUNT`` before the next
arm command leaves the accumulator unchanged, and a column is defined from
its first ``CLEAR`` after a reset.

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

``k`` runs from 0 to ``M - 1``. The row lasts ``192 + 1152M`` cycles, which is 1,344,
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
cycles (25 ns) and low for at least three between edges. Shorter pulses are
not filtered out. A high or low time of one cycle or more is always seen, a
shorter one may be missed, and no pulse gives more than one edge. A missed
edge is not counted.

============================================  ================================================  ==================
Situation at the rising edge                  Outcome                                           ``LINE_DROPS``
============================================  ================================================  ==================
Sequencer idle, settings valid and enabled    The row starts at most 6 cycles later.            Not counted
A row running, no request waiting             The request waits and its row starts right after  Not counted
                                              the running row's last cycle.
A row running and a request waiting           The new request is dropped.                       Counted
Settings valid and ``ENABLE`` = 0             The request is ignored, also while a row is       Not counted
                                              running.
Settings not yet valid after a core reset     The request waits and its row starts once the     Second one counted
                                              settings have arrived. A second one is dropped.
Core in reset                                 Ignored. A ``line_start`` that is still high      Not counted
                                              when the reset ends is not a rising edge.
============================================  ================================================  ==================

A row counts as running from the cycle in which its request is taken, which
ends two cycles before its cycle 0 reaches the pins. It stops running after
its last cycle at the sequencer, two cycles before that cycle reaches the
pins, and an edge seen later finds the sequencer idle. Of two edges at the
minimum spacing, the second one therefore finds the first row running and
waits.

A waiting request is taken in the cycle that ends two cycles before the next
row's cycle 0 reaches the pins. Its place is free from that cycle on, so an
edge that the sequencer sees in that cycle waits for the row after. Counted
at the ``line_start`` pin, an edge that comes 6 or more cycles before the
next row's cycle 0 is dropped, one that comes less than 5 cycles before it
waits, and one in between may do either.

A waiting request is checked against ``ENABLE`` when it is taken, not when
``ENABLE`` changes. If the holding register has ``ENABLE`` = 0 at that point,
the request is discarded without a count, and if ``ENABLE`` is back at 1 by
then, its row starts as usual. A request that waits for the settings after a
core reset is discarded in the same way when they arrive with ``ENABLE`` = 0.
A core reset discards a waiting request, so the host sends a new line start
after it.

With a request always waiting, rows run back to back with no idle cycle, so a
row's last beat leaves every ``192 + 1152M`` cycles on average.

Settings and row start
~~~~~~~~~~~~~~~~~~~~~~

The row takes ``M``, the black level and ``ENABLE`` from the core's holding
register in one step, in the cycle in which its request is taken (two cycles
before its cycle 0 reaches the pins). A write to ``CTRL`` or ``BLACK`` is
performed on the ``clk_ref`` edge on which ``reg_ack`` rises. One ``clk_ref``
cycle later the register port copies both registers and sends the copy to the
holding register as one set. The core takes it within 2 ``clk_ref`` cycles of
the write, or within 11 if the write has to wait for a transfer that is
already on its way. ``SET_BUSY`` falls at most 3 ``clk_ref`` cycles after the
core has taken the set. A core in reset takes no set (see Resets).

A row whose request is taken while a set is on its way takes the previous
set, and a set that arrives in the cycle in which a request is taken applies
from the next row. So each row runs with the one set that the holding
register had in that cycle.
A set is a copy of both registers at one moment, though, and not a record of
one write. A change of ``M`` and black level takes two writes and reaches
the core as two sets, and a row that starts between them runs with the new
value of one register and the old value of the other. To change both for the
same row, the host writes both while no request is waiting and sends no line
start until ``SET_BUSY`` reads 0 after the second write.

For example, with rows back to back at ``M`` = 1 and ``BLACK`` = 64, a write
of ``BLACK`` = 80 followed by a write of ``CTRL`` for ``M`` = 2 can give one
row with ``M`` = 1 and ``BLACK`` = 80 before the rows with ``M`` = 2 and
``BLACK`` = 80.

Line start edges are judged against the holding register in the same way. An
edge that the sequencer sees in the cycle in which a set arrives is judged by
the previous ``ENABLE``. After a write of ``ENABLE`` = 1 the host therefore
waits for ``SET_BUSY`` = 0 before its first line start.

Row buffer
----------

Finished rows are copied into eight row slots. The copy of a row starts 1 to
2 ``clk_buf`` cycles after its ``XFER`` and takes 64 ``clk_buf`` cycles. If
all eight slots still hold rows on the edge on which the copy would start,
the row is dropped and counted in ``ROW_DROPS``, and the slots keep their
rows. A slot is free again from the ``clk_buf`` edge on which the SRAM reads
its last word for the stream. Up to 9 beats of that row may then still wait
in the formatter, so a new row can take the slot before the old one's
``st_last`` has been transferred. A slot freed on the very edge on which a
copy would start still counts as full. Rows leave the buffer in the order in
which they finished. Each slot keeps the ``M`` and black level of its own
row, so a later register write never changes a stored row.

A full buffer does not refuse a line start. Its row is converted and counted
in ``ROWS_DONE``, and it is dropped only if no slot has been freed by the time
it finishes.

A slot is read only after its last word is written and written again only
after its last word is read, so the buffer's two SRAM ports never access one
word in the same cycle.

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

With an empty buffer and ``st_ready`` high, ``st_valid`` rises for the first
beat of a row 157 or 158 ``clk_ph0`` cycles (1.3 us) after the end of the
row's last cycle, and the 256 beats then take 256 ``clk_buf`` cycles. Rows
waiting in the buffer ahead of it add their own time.

A core reset is the one case in which ``st_valid`` falls without a transfer.
It clears ``st_valid``, ``st_data``, ``st_first`` and ``st_last`` as soon as
it asserts, at any point of the ``st_clk`` period, so this change is outside
the output window given under Ports. Whether the receiver takes a beat on an
``st_clk`` edge close to the reset is undefined. The row that is cut off ends
without ``st_last``, so the receiver drops a partly received row when the
next ``st_first`` comes.

``st_clk`` is ``clk_ph0`` divided by two in a register that only ``rst_n``
clears. It runs whenever the PLL drives its phases, also before lock and
after a lock loss, at whatever frequency the PLL gives then, which the PLL
does not specify without lock. With ``PLL_EN`` = 0 the PLL stops and
``st_clk`` stays at its last level. A block reset pulls ``st_clk`` low at
once and can cut a high phase short. ``st_valid`` is 0 in all these cases,
since the core is then in reset. In test mode ``st_clk`` is ``scan_clk``.

Register port
-------------

All registers are in the ``clk_ref`` domain, so the port works while the PLL
is off or the core is in reset. An access is a four-phase handshake:

1. The host sets ``reg_addr``, ``reg_we`` and ``reg_wdata`` and then raises
   ``reg_req``. It holds all three until ``reg_req`` falls.
2. The block synchronizes ``reg_req`` (two ``clk_ref`` registers), performs
   the access once and raises ``reg_ack``. For a read, ``reg_rdata`` is
   valid when ``reg_ack`` rises and holds until the next read. A write
   leaves it unchanged.
3. The host lowers ``reg_req``, and the block lowers ``reg_ack`` once it has
   seen ``reg_req`` low.

The block takes a new request only after ``reg_ack`` has fallen.
``reg_ack`` rises 2 to 4 ``clk_ref`` cycles after ``reg_req`` rises and falls
2 to 4 cycles after it falls. A request that is high when ``rst_n``
rises, or rises less than 2 cycles after it, is acknowledged instead at
most 6 cycles after ``rst_n`` rises.

A block reset clears ``reg_ack`` and ``reg_rdata`` at once, also in the
middle of an access. ``reg_ack`` falling while ``reg_req`` is high therefore
means a block reset, not phase 3. After the reset ``reg_rdata`` reads 0 until
the next read is performed.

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
0x05     ``STATUS``       RO    --         [0] ``PLL_LOCK``, [1] ``SET_BUSY``: the core does
                                           not yet hold the latest ``CTRL`` and ``BLACK``.
0x06     ``LINE_DROPS``   RO    0          Line starts dropped, modulo 65,536.
0x07     ``ROW_DROPS``    RO    0          Rows dropped at a full buffer, modulo 65,536.
0x08     ``ROWS_DONE``    RO    0          Rows converted (each ``XFER``), modulo 65,536.
=======  ===============  ====  =========  =====================================================

Unused bits read 0. A write to a read-only or unused address changes nothing
and is acknowledged. A read of an unused address returns 0. The three
counters live in the core, are cleared by a core reset and reach the port
through a Gray code, so a read returns a value the counter really had at most
4 ``clk_ref`` cycles earlier, never a mix of two values. The exception is a
core reset, which clears every bit at once. A read during that change can
return any value, so a host reads the counters again after a reset.

``PLL_LOCK`` passes a two-register synchronizer on ``clk_ref``, so a read
returns the lock as it was 2 to 3 ``clk_ref`` cycles before the access. The
core reset follows the PLL's lock directly, without that delay.

A write to ``CTRL`` or ``BLACK`` starts a settings transfer. Writes that
arrive while a transfer is on its way are collected, and one more transfer
then carries the latest values. A core reset empties the core's holding
register, so the register port marks the settings pending for as long as it
sees the core held, and sends them again when the core leaves reset (see
Resets). ``SET_BUSY`` is 1 while a transfer is waiting or on its way and
while the port sees the core held. The port sees the core held from the edge
on which a write sets ``SOFT_RST`` and from the edge on which its
synchronized ``PLL_LOCK`` falls. Its release edge is the edge on which the
last of the two clears, that is the ``SOFT_RST`` = 0 write or the rise of
the synchronized ``PLL_LOCK``. ``SET_BUSY`` changes as follows:

==============================  ================================================================
Event                           ``SET_BUSY``
==============================  ================================================================
Block reset                     1 in the first read after ``rst_n`` rises, since ``PLL_EN``
                                returns to 0 and ``PLL_LOCK`` reads 0. It stays 1 until the
                                PLL has locked and the core has taken the resend.
Write of ``SOFT_RST`` = 1       1 in every read after that write.
Lock loss, or a write of        1 in the same read as ``PLL_LOCK`` = 0, 2 to 3 ``clk_ref``
``PLL_EN`` = 0                  cycles after the PLL lowers its lock. A read in those cycles
                                returns the state before the loss in both bits, although the
                                core is already in reset.
Release edge                    The resend starts on the next ``clk_ref`` edge and carries the
                                values that ``CTRL`` and ``BLACK`` hold then. The core takes it
                                within one cycle, and ``SET_BUSY`` falls on the second or third
                                edge after the resend starts. A read performed 5 or more cycles
                                after the release edge returns 0, unless a write or another
                                reset came in between.
Write of ``CTRL`` or ``BLACK``  1 from the write until the core has taken a set that carries
                                it.
==============================  ================================================================

A read of ``SET_BUSY`` = 0 therefore means that the core holds the latest
values written to ``CTRL`` and ``BLACK``, with one exception. The core reset
follows the PLL's lock at once, but the port sees a lock loss only through
the lock synchronizer, so a read performed in the 3 ``clk_ref`` cycles after
the PLL lowers its lock can return ``PLL_LOCK`` = 1 and ``SET_BUSY`` = 0
although the core is already in reset. A host that must know the core holds
its settings reads ``STATUS`` again after 3 cycles.

Exactly one transfer follows each release edge. The core also asks for the
settings on its first ``clk_ph0`` edge out of reset, but it lowers that
request when it takes the resend, well before the port's handshake is idle
again, so the port starts no second transfer for it. A read during the
resend returns ``SET_BUSY`` = 1 and the values of ``CTRL`` and ``BLACK`` that
the resend carries, unless a later write has changed them. The core's
request only starts a transfer where the port saw no core reset, which takes
a lock loss shorter than one ``clk_ref`` cycle. The PLL model keeps its lock
low for at least 8 reference periods (see Resets), and the data sheet gives
no minimum. After such a short loss, ``SET_BUSY`` would read 0 until that
transfer started, as in release 1.8.

Release 1.8 marked the settings pending in a core reset only when a transfer
was under way. There, a core reset with no write waiting leaves ``SET_BUSY``
at 0, although the holding register is then empty, and the resend raises it
only once it starts, up to 4 ``clk_ref`` cycles after the core leaves reset.
A host of release 1.8 learns when the core holds its settings again by
writing ``CTRL`` once more and waiting for ``SET_BUSY`` = 0. That sequence
still works from release 1.9 on, at the cost of one more transfer.

A write of ``PLL_EN`` = 0 stops the PLL and drops its lock, so the core reset
asserts on the ``clk_ref`` edge on which the write is performed, and a row in
progress is lost. ``PLL_TRIM`` goes straight to the PLL, and the block takes
no other action on a change. If the PLL lowers its lock after a trim change,
that is a lock loss (see Resets). The PLL's data sheet does not say whether
the loop keeps lock through a trim change, so the host changes ``PLL_TRIM``
only in a write that also sets ``PLL_EN`` = 0 and then enables the PLL again
with the same trim.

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
read before a row has been converted. The minimum lengths are as follows:

- ``rst_n`` low for at least 2 ``clk_ref`` cycles (66.7 ns). Every register it
  clears is cleared asynchronously, so the length only has to exceed the
  flip-flops' minimum clear pulse (under 2 ns at the slow corner) on a slow
  reset net. We give a whole clock margin so that a host can time it from
  ``ref_clk``.
- ``SOFT_RST`` is set and cleared by register writes, so it always lasts a
  whole access (more than 8 ``clk_ref`` cycles).
- A lock loss lasts as long as the PLL keeps ``lock`` low. The PLL model keeps
  it low for at least 8 reference periods, far longer than any clear pulse.

The moment a core reset asserts, ``ramp_code``, ``cmp_az`` and ``cmp_en`` go
to their idle values (all 0), without waiting for a clock edge, and they stay
there until the next row starts. The stream outputs are cleared in the same
way (see Output stream). The row being converted is lost, with no ``XFER`` and no
count in ``ROWS_DONE``. A waiting line start request is discarded, new line
starts are ignored, the stream abandons the row in progress and all slots are
emptied. After the reset, the next row sent begins with ``st_first`` and has
256 beats.

Each core reset also empties the holding register. While ``SOFT_RST`` or a
lock loss holds the core in reset, no settings transfer starts, and one under
way is dropped. When the core leaves reset, the register port sends the
values that ``CTRL`` and ``BLACK`` hold then, through the same handshake and
without a host write. No row starts before
that transfer is complete, so a row never uses a set written during the reset
unless it is the last one. A write performed while the resend is on its way
goes out in one more transfer, so a line start that waits for the settings
gets the values held on the ``clk_ref`` edge on which the resend starts (see
Register map), not that write.

The core leaves reset in each domain on the second edge of that domain's
clock after the reset request ends (the ``SOFT_RST`` = 0 write or the rise of
the PLL's lock). The top's ``clk_ph0`` registers are released first, the
partitions two ``clk_ph0`` edges later behind their own synchronizer, and
the ``clk_buf`` domain on the second ``clk_buf`` edge. All are out of reset
within 6 ``clk_ph0`` cycles, long before the settings resend lets a row
start.

The core reset follows the PLL's lock output with no filter, so it asserts as
soon as the PLL lowers lock. The PLL's data sheet gives no time from a
disturbance of the loop to the fall of lock (its model keeps the last locked
period until then), so rows sent before a lock loss carry no mark. Rows still
in the buffer are lost with the reset. No register keeps a record of a past
core reset. The counters restart from 0 and ``STATUS`` shows only the present
lock, so a lock loss that ends between two reads of ``STATUS`` shows only as
rows missing from the stream.

During a block reset ``reg_ack`` is 0. A request that is still high when
``rst_n`` rises is taken as a new request, so it is performed once more and
acknowledged. This is why the host must hold address, write flag and data
until ``reg_req`` falls.

Test mode
---------

With ``test_mode`` = 1 every internal clock comes from ``scan_clk``. Phase 0,
the buffer clock and the register clock take it directly and phases 1 to 3
take it inverted, so a path between two phase trees is a half-period path. Every reset then
comes from ``rst_n`` alone through no synchronizer, ``SOFT_RST`` and the lock
have no effect on any reset, and the PLL is held disabled. ``scan_en`` = 1
shifts the four chains from ``scan_in`` to ``scan_out`` on the rising edge of
``scan_clk``.

Test mode serves scan shift and capture only. No settings transfer starts
and no row runs in it. The register port holds every transfer while
``PLL_LOCK`` is 0, and with the PLL held off the lock stays 0, so the core
never holds a set. The registers can still be written and read on
``scan_clk``. With ``scan_en`` = 0 the block then behaves as follows,
whatever ``CTRL`` holds:

=========================================  =====================================================
Register or port                           In test mode
=========================================  =====================================================
``SET_BUSY``                               1 from the block reset on, since ``PLL_LOCK``
                                           stays 0 and the port sees the core held. Release
                                           1.8 reads 0 after a block reset and 1 from the
                                           first write of ``CTRL`` or ``BLACK`` on.
``line_start``                             The first rising edge after a block reset waits for
                                           the settings, as after any core reset, and every
                                           later one is dropped.
``LINE_DROPS``                             Counts every line start after the first since the
                                           block reset.
``ROWS_DONE``, ``ROW_DROPS``               0
``ramp_code``, ``cmp_az``, ``cmp_en``,     0
``st_valid``
=========================================  =====================================================

A block reset discards the waiting request and clears the counters, as in
functional mode.

The inputs keep the following rules in test mode and on the way into and
out of it.

===============  ==================================================================
Signal           Rule
===============  ==================================================================
``test_mode``    Changes only while ``rst_n`` is low, and ``rst_n`` stays low for
                 at least 2 ``clk_ref`` cycles after the change.
``rst_n``        With ``test_mode`` = 1, changes only while ``scan_clk`` stands
                 still, and ``scan_clk`` stays still for at least 16 ns after it.
``scan_en``      0 whenever ``test_mode`` is 0. In test mode it changes only
                 from a falling edge of ``scan_clk`` to 10 ns after it.
``scan_in``      May change from 0 to 12 ns after a rising edge of ``scan_clk``.
``scan_out``     Settles at least 12 ns before each rising edge of ``scan_clk``
                 and holds until that edge.
===============  ==================================================================

A change of ``test_mode`` switches every clock mux and can glitch every
clock, and only the block reset keeps the registers in a known state through
it. On the return to ``test_mode`` = 0 the block is as after any block reset.
``PLL_EN`` is 0, ``CTRL`` and ``BLACK`` hold their reset values and the core
stays in reset until the host enables the PLL and it locks, so the host
programs the PLL and the settings again. Leaving test mode without a block
reset starts the block from whatever the last shift or capture left in its
registers.

In test mode ``rst_n`` clears and releases every register of both levels
directly, so it is timed as a path of 16 ns (40% of the 40 ns scan period)
with the scan clock held, and its release is not checked against a
``scan_clk`` edge.

``scan_en`` is not gated by ``test_mode``. It opens the clock gates of the
column accumulators and shadow registers, and in the netlist it switches
every scan flop to its scan input, so a 1 in functional mode corrupts results
and register contents. The constraints hold it constant in shift and in
capture, and its buffer tree takes up to 8.6 ns at ss to reach every scan
flop and clock gate. The flat timing check times its paths on their own,
with the change anywhere in its 10 ns window: the clock gates of the shadow
registers, which take the next rising edge, keep 2.5 ns of setup at ss, and
the samplers of phases 1 to 3, which take the falling edge itself, keep
0.6 ns of hold at ff. The ``scan_in`` and
``scan_out`` budgets are 30% of the 40 ns scan period and count from the scan
clock at the registers, not at the pin.
