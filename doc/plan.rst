Column ADC back end: plan
=========================

``cadc_top`` is the digital back end of the column-parallel counter ADC at one
end of a rolling-shutter image sensor. It serves 512 columns (the chip has two
of these blocks, one at each end of the array). Each column comparator flips
when the ramp from the ramp DAC crosses the pixel level. We time that flip on
four 120 MHz clock phases, subtract the reset level from the signal level
(digital CDS) and stream one row of 16-bit results per line start. The block
is built in sky130 (sky130_fd_sc_hd) as a top level holding four copies of
the hardened partition ``cadc_part``, eight SRAMs and the analog team's
four-phase PLL ``pll_4ph``.

The ports, the register map and every rule that the host or a testbench can
observe are in the interface specification (*Column ADC back end: interface*).
The review of this plan is in *Column ADC back end: design review*, whose
findings are called R1 to R25 below.

How a row flows
---------------

A rising edge on ``line_start`` asks for one row. The row sequencer
(``cadc_seq``) then runs a fixed program on ``clk_ph0``. It auto-zeroes the
comparators, drives ``ramp_code`` through M reset ramps, a transfer gap and M
signal ramps, and sends window commands to the columns. Each column samples
its comparator on the four phases, counts down through each reset ramp and up
through each signal ramp, and stops counting at the flip. After the last
signal ramp the accumulators are copied into shadow registers, and the next
row can start at once.

While that next row converts, the row buffer (``cadc_rowbuf``) reads the
shadow registers of all four partitions into a free row slot in its SRAMs.
The output formatter (``cadc_fmt``) drains full slots in order. It divides
each result by M, subtracts the black level, saturates, and sends two results
per beat on the 32-bit valid/ready stream, together with the forwarded clock
``st_clk``. The host sets M, the black level, the enable and the PLL controls
through the register port (``cadc_regs``), which runs on the 30 MHz reference
clock.

Normal operation
----------------

Row program and window commands
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The row program, the window command codes and their cycle alignment are given
in the interface specification (sections Row program and Window commands).
Here we explain where the alignment comes from.

A ramp's code 0 leaves the ``ramp_code`` register at edge 0 of that ramp. We
allow one cycle for the DAC and the comparator to settle, so the first sample
of the window is taken at edge 1. The samplers take the comparator on
``clk_ph0`` to ``clk_ph3``, and the retiming registers bring all four samples
onto ``clk_ph0`` at edge 2. The column logic works on them during the cycle
that starts at edge 2 and updates the accumulator at edge 3. This is the
delay D = 3, a parameter of ``cadc_seq``. It counts one cycle for the DAC and
the comparator and two for the sampler and its retiming register.

The command for window cycle ``j`` must therefore sit in the column's group
register during the cycle that starts at edge D - 1 + j. A command passes
four registers on its way (the sequencer's output register, the broadcast
register beside the partition, the partition's pin register and the group
register of 16 columns), so the sequencer loads it one cycle before the ramp
code it belongs to.

For example, with M = 1 the reset ramp starts at row cycle 64. Code 0 leaves
the pins at edge 64 and the first sample is taken at edge 65. ``ARM_DOWN``
enters the sequencer's output register at edge 63, the broadcast register at
64, the pin register at 65 and the group register at 66, and the accumulator
takes its first step at edge 67. The four-register path is the same for
all partitions and groups, so all columns see a command in the same cycle.

Each ramp has its own window, opened by ``ARM_DOWN`` or ``ARM_UP``. The arm
command clears the flip flag and reopens the accumulator's clock gate, so
back-to-back ramps at M = 2 and M = 4 count independently (R1). Because the
window is aligned to the sampled comparator and not to the code at the pins,
a flip at the first or last codes of a ramp is counted in the right ramp
(R2).

Column arithmetic
~~~~~~~~~~~~~~~~~

In each window cycle before the flip the accumulator adds 4 for a signal
ramp or subtracts 4 for a reset ramp. In the cycle of the flip it adds or
subtracts the fine code ``f``, which is the number of low samples ahead of
the first high sample in that cycle (0 to 3). The fine code takes the sign
of the ramp. After the flip the accumulator holds until the next arm command.
A ramp that flips in window cycle ``j`` with fine code ``f`` therefore gives
``t = 4j + f``, in quarter cycles.

Two cases sit at the ends of the window:

- A comparator that is already high at the first sample of the window gives
  ``t = 0``. The column adds nothing for that ramp.
- A comparator that never flips inside the window gives the whole ramp,
  ``t`` = 512 for a reset ramp and 4,096 for a signal ramp.

The worked example below has M = 2. The reset ramps cross at codes 40 and
41, the signal ramps at codes 600 and 598, and each flip falls at a different
phase.

=====================  ===========  =========  =======  ==================
Ramp                   Flip cycle   Fine code  ``t``    Accumulator after
=====================  ===========  =========  =======  ==================
``CLEAR``              --           --         --       0
Reset ramp 0           40           2          162      -162
Reset ramp 1           41           0          164      -326
Signal ramp 0          600          3          2,403    2,077
Signal ramp 1          598          1          2,393    4,470
=====================  ===========  =========  =======  ==================

The result ``A`` = 4,470 is 4M(S - R) for the mean crossings S = 599 and
R = 40.5, which is 4,468, plus the fine codes (3 + 1 - 2 - 0 = 2). In reset
ramp 1 the flip is at the first sample of cycle 41, so the fine code is 0 and
the step in that cycle is 0.

Division, black level and saturation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The formatter computes ``Y = saturate(floor(A / M) - BLACK)`` as the
interface specification gives it (section Output stream). The division is an
arithmetic right shift by 0, 1 or 2 bits, so it rounds toward minus infinity
and not toward zero. The shift keeps ``floor(A / M)`` between -512 and 4,096
at any M, so saturation can only happen for a black level far from zero.

=======  ==========  ===================  ==========  ========  ==================
M        ``A``       ``floor(A / M)``     ``BLACK``   ``Y``     Note
=======  ==========  ===================  ==========  ========  ==================
2        4,470       2,235                100         2,135     worked example
4        -6          -2                   0           -2        truncation gives -1
2        -3          -2                   0           -2        truncation gives -1
4        16,000      4,000                -30,000     32,767    saturates high
1        -500        -500                 32,500      -32,768   saturates low
=======  ==========  ===================  ==========  ========  ==================

Each row is formatted with the M and black level that it was converted with,
which the row buffer keeps with the row.

Settings and row start
~~~~~~~~~~~~~~~~~~~~~~

The registers live in the ``clk_ref`` domain (register map in the interface
specification, section Register map). A write to ``CTRL`` or ``BLACK`` sends
``ENABLE``, ``MSEL`` and ``BLACK`` as one set to a holding register in the
sequencer. The transfer uses a level request and acknowledge through
``cadc_sync``, with the data held stable while the request is high. The
sequencer copies the holding register in one step, in the cycle in which a
row's request is taken (two cycles before its cycle 0 reaches the pins), so a
row always uses one complete set (R7).

The three event counters are kept in the core and cross back to ``clk_ref``
in Gray code, one ``cadc_sync`` per bit. ``PLL_LOCK`` crosses through its
own synchronizer.

Row buffer
~~~~~~~~~~

Each partition has a pair of ``sky130_sram_1kbyte_1rw1r_32x256_8`` macros
(``u_sram(2p)`` and ``u_sram(2p+1)`` for partition ``p``). Together the pair
holds eight row slots of 64 words. Slots 0 to 3 are in the first SRAM of the
pair and slots 4 to 7 in the second, and word ``w`` of slot ``s`` is at
address ``(s mod 4) x 64 + w``. A row therefore uses one SRAM of each pair.

Port 0 (1RW) only writes and port 1 (R) only reads. The writer copies a
finished row from all four partitions in parallel, 64 words each. The reader
sends a slot out in column order, partition 0 first. Each slot carries the
M and black level of its row.

=========  ============================================  =================================
State      Meaning                                       Next state
=========  ============================================  =================================
Free       Holds no row that still has to be sent.       Writing, when a row is done and
                                                         this is the next free slot.
Writing    The writer is copying a row into the slot.    Full, after the last word.
Full       The row is complete and waits for the         Reading, when it is the oldest
           reader.                                       full slot and the stream is free.
Reading    The reader is sending the row.                Free, after the last word is read.
=========  ============================================  =================================

A slot is read only after its last write and written only after its last
read, so the two ports never access one word in the same cycle. A row that
is done while no slot is free is dropped and counted in ``ROW_DROPS``. Full
slots are sent in the order in which they were filled, so rows leave in the
order in which they were converted.

The buffer has plenty of headroom. At M = 1 a row takes 1,344 ``clk_ph0``
cycles, which is 672 ``clk_buf`` cycles. The writer needs 64 of them and the
stream 256 beats, so a stream that is ready most of the time never fills the
buffer.

Output stream
~~~~~~~~~~~~~

A row leaves as 256 beats in column order. Beat ``b`` carries column ``2b``
in bits 15:0 and column ``2b + 1`` in bits 31:16, so partition 0 is sent
first and partition 3 last. ``st_first`` marks beat 0 and ``st_last`` beat
255. The SRAM returns read data after the falling edge of ``clk_buf``, and a
read data register beside each pair takes it on the next rising edge. A skid
buffer at the end of the formatter holds ``st_valid`` and the data stable
until the serializer takes them, so ``st_ready`` may drop in any cycle.

Units and pipeline latencies
----------------------------

============================  ===============  ==================  ==================================================
Unit                          Module           Clock               Latency
============================  ===============  ==================  ==================================================
Column slice                  ``cadc_col``     ``clk_ph0`` to      Samples retimed at the next ``clk_ph0`` edge,
                                               ``clk_ph3``         accumulator step D = 3 edges after the ramp code.
Partition command path        ``cadc_part``    ``clk_ph0``         Two registers (pin and group).
Partition readout             ``cadc_part``    ``clk_ph0``         Three edges: the pin register samples ``rd_en``
                                                                   and ``rd_addr`` at edge ``e`` and ``rd_data``
                                                                   changes at edge ``e + 3``. Word ``w`` holds
                                                                   column ``2w`` in bits 15:0 and ``2w + 1`` in
                                                                   bits 31:16. ``rd_data`` holds the last word
                                                                   read until the next read's data arrives, and
                                                                   reads may come in consecutive cycles.
Broadcast                     ``cadc_bcast``   ``clk_ph0``,        One register for ``win_cmd`` (``clk_ph0``) and one
                                               ``clk_buf``         for ``rd_en`` and ``rd_addr`` (``clk_buf``).
Row sequencer                 ``cadc_seq``     ``clk_ph0``         Command path of four registers from its output
                                                                   register to the group register.
Row buffer                    ``cadc_rowbuf``  ``clk_buf``         Row copy as given in the interface specification.
Output formatter              ``cadc_fmt``     ``clk_buf``         Not visible at the stream, which is valid/ready.
Register port                 ``cadc_regs``    ``clk_ref``         Access time as given in the interface
                                                                   specification.
Clocks and resets             ``cadc_clkrst``  all                 Reset release two edges of each domain's clock.
============================  ===============  ==================  ==================================================

The readout runs on ``clk_ph0`` but is accessed at most once in two cycles,
so the row buffer can drive it from ``clk_buf``. The row-done event goes from
``clk_ph0`` to ``clk_buf`` as a pulse of two ``clk_ph0`` cycles, so that
``clk_buf`` sees it exactly once.

Clocks and modes
----------------

================  ======================================  =========================  ============  ================
Clock             Source at the top                       Source in the partition    Period (ns)   Modes
================  ======================================  =========================  ============  ================
``clk_ph0``       PLL pin ``u_clkrst/u_pll/ph0``          port ``clk_ph0``           8.3333        func
``clk_ph1`` to    PLL pins ``ph1`` to ``ph3``, waveforms  ports ``clk_ph1`` to       8.3333        func
``clk_ph3``       offset by 2.0833 ns each                ``clk_ph3``
``clk_buf``       divide by 2 of ``clk_ph0`` (generated,  --                         16.6667       func
                  after the mux ``u_mux_buf``)
``st_clk``        generated on port ``st_clk`` from       --                         16.6667       func
                  ``clk_buf``, propagated
``clk_ref``       port ``ref_clk``                        --                         33.3333       func
``clk_scan``      port ``scan_clk``                       port ``clk_ph0``           40.0          shift, capture
``clk_scan_n``    --                                      ports ``clk_ph1`` to       40.0, edges   shift, capture
                                                          ``clk_ph3``                at 20 and 40
================  ======================================  =========================  ============  ================

============  =============  ==========
Mode          ``test_mode``  ``scan_en``
============  =============  ==========
func          0              0
shift         1              1
capture       1              0
============  =============  ==========

``clk_ref`` is asynchronous to the core clocks. Each path between them
passes a ``cadc_sync`` and is bounded by a maximum delay, never cut by a
clock group. ``clk_buf`` is synchronous to ``clk_ph0``, and a path between
them gets one ``clk_ph0`` period. Setup uncertainty is 3% of each period and
hold uncertainty 50 ps. The PLL's quadrature error of 80 ps is added as
uncertainty between the phase clocks. Setup is timed at ss_100C_1v60, hold at
ff_n40C_1v95, with 5% derate on cells and nets and 10% on the SRAMs, whose
only Liberty view is typical.

The stream ports are timed against ``st_clk`` at the pin, where the
serializer takes them (R13). A stream budget against ``clk_buf`` would leave
out the delay of ``st_clk`` to its pin and could pass a hold failure at the
pins.

Resets
------

The interface specification gives what each reset clears and how long it must
last (section Resets). Here we explain why those lengths are enough and what
happens in each domain.

Block reset
~~~~~~~~~~~

``rst_n`` clears all registers that have a reset, in all domains, at the
moment it falls. That includes the synchronizers of each domain, the clock
divider and the register port. Nothing in the block needs a clock to be
cleared, which matters because the block reset also clears ``PLL_EN`` and so
stops the four phases and ``clk_buf``. Registers without a reset are the
samplers, retiming registers, accumulators and shadow registers of the
columns, the readout data path and the SRAM contents. Each is written before
it is used again, because every row starts with ``CLEAR``, the shadows load
at ``XFER`` and the slots come out of reset empty.

The minimum length in the interface specification is more than 30 times
the minimum reset pulse of the flops (under 2 ns for sky130_fd_sc_hd__dfrtp_1
at ss_100C_1v60, even with a 1 ns slew on the reset net), so a slow reset
tree still clears them all. Both ends of each crossing are in reset at the
same time, so no handshake is left half done. Afterwards the reference domain
leaves reset two ``clk_ref`` edges after ``rst_n`` rises. The core stays in
reset through ``PLL_LOCK`` = 0 until the host sets ``PLL_EN`` and the PLL
locks.

A register request that is still high when ``rst_n`` rises is executed again
and acknowledged, as the interface specification requires. That is safe only
because the host holds address, write flag and data until ``reg_req`` falls
(R15).

Core reset
~~~~~~~~~~

The core reset is ``rst_n`` low, ``SOFT_RST`` = 1 or ``PLL_LOCK`` = 0. It
asserts asynchronously in the ``clk_ph0`` and ``clk_buf`` domains and is
released by one synchronizer in each. It clears the sequencer, the broadcast
registers, the partitions (through their ``rst_n`` port and the partition's
own synchronizer), the row buffer, the formatter and the counters. The
reference domain and the clock divider keep running, so ``clk_buf`` keeps its
phase relative to ``clk_ph0``.

A soft reset lasts at least one whole register access, which is about 32
``clk_ph0`` cycles. The PLL model keeps ``lock`` low
for at least eight reference periods after a drop. Either is far above the
minimum reset pulse, and longer than the two-edge release of both core
synchronizers, so the core registers are cleared and released cleanly.

The handshakes that cross out of the core recover as follows:

- The settings transfer. The core reset empties the holding register, and the
  core then asks for the settings with a level that the register port sees
  through a synchronizer. The port sends the current ``CTRL`` and ``BLACK``
  through the same handshake without a host write, and no row starts until
  the set has arrived (R12). A transfer that was on its way when the reset
  came is simply taken again, because the port holds its data while its
  request is high.
- The row-done event and the readout. Both ends are in the core reset.
- The stream. ``st_valid`` falls and the row in progress is abandoned. The
  next row sent starts with ``st_first`` and has 256 beats (R8).

After the core reset the ``clk_ph0`` domain leaves reset two ``clk_ph0``
edges after the request ends and the ``clk_buf`` domain two ``clk_buf``
edges after it. The first row can start only after the settings transfer,
which takes several ``clk_ref`` cycles, so the buffer domain is running long
before a row can finish.

Test mode
---------

With ``test_mode`` = 1 every clock comes from ``scan_clk`` through the test
clock muxes. ``clk_ph0``, ``clk_buf`` and ``clk_ref`` take it directly and
``clk_ph1`` to ``clk_ph3`` take it inverted. A path between two phase trees
is then a half-period path in shift and capture, whatever the skew between
the trees, and needs no hold buffers that would cost the quarter-period
crossing in functional mode (R4).

Every reset comes from ``rst_n`` alone and bypasses its synchronizer. The
``SOFT_RST`` and lock terms are gated off and the PLL's ``en`` is forced to 0,
so a scanned 1 in the soft-reset or PLL-enable flop cannot reset the core in
the middle of a shift (R3).

The block has four scan chains. Chain ``k`` runs from ``scan_in[k]`` through
``u_part0`` to ``u_part3`` and then through the top's own flops to
``scan_out[k]``, so every partition's scan input keeps the net that the RTL
gives it. The links between the partitions are in the RTL, and the
flops inside each level are stitched by the flow after a first placement. The clock gates
(``cadc_icg``) are opened by ``scan_en`` during shift.

Physical design
---------------

Size
~~~~

The statement of work estimated about 22,000 cells for each partition and
20,000 at the top, 108,000 in all. At N = 128, the top of its range,
synthesis gives 18,272 cells for a partition (run 01) and 3,381 for the top
(sign-off's synthesis count in run 06), about 76,500 for the block. The top
is small because its units are mostly registers and wiring: the broadcast
registers, the row buffer control, the formatter and the register port.
Nothing was added or cut to reach the estimate, and the floorplan is sized
from the measured areas.

Partition size
~~~~~~~~~~~~~~

The partition sits under its own 128 columns. With columns at a 9 um pitch
and a 20 um channel between partitions, its width is

::

   W_part = 9 N - 20 um = 1,132 um   (N = 128)

Four partitions, three 20 um channels and 10 um at each side make up the die
width of 36 N = 4,608 um. The ``col_cmp`` pins follow the column order on the
top edge at 1,132 / 128 = 8.84 um pitch.

The height follows from the 58% utilization, counted as cells and taps over
the core. The core is inset by 2.76 um at the sides and 2.72 um (one row) at
the top and bottom. Synthesis maps plain flops, and the scan swap replaces
each with a scan flop that is 6.26 um² larger (sky130_fd_sc_hd__dfxtp_1 to
sdfxtp_1, and dfrtp_1 to sdfrtp_1 alike). Taps of 0.46 um are placed every
28 um along each row (a checkerboard at 14 um), which takes a share
t = 0.46 / 28 = 1.6% of the core. So

::

   H_core = (A_syn + 6.26 um² x n_ff) / ((0.58 - t) x (W_part - 5.52 um))
   H_part = H_core + 5.44 um, rounded up to whole 2.72 um rows

where ``A_syn`` is the synthesized cell area and ``n_ff`` the number of flops
(42 in each column). Both figures come from the first synthesis run
(run 01, First synthesis and the column count), which also records the
resulting height.

Top size
~~~~~~~~

From bottom to top the die is stacked as follows.

=========================  ==========  ===============================================
Strip                      Height      Contents
=========================  ==========  ===============================================
Bottom strip               100 um      Formatter, register port, row buffer control,
                                       bottom-edge ports, the foot of the PLL keep-out
SRAM row                   479.78 um   Eight SRAMs turned by 90 degrees, the PLL with
                                       its muxes in the central gap
Channel                    ``c``       Broadcast registers, clock trunk and H-trees,
                                       SRAM write buses
Partitions                 ``H_part``  ``u_part0`` to ``u_part3``, left to right
Port buffer strip          30 um       Buffers of the ``col_cmp`` ports
=========================  ==========  ===============================================

Top utilization counts the standard cells, the SRAMs and the PLL over the
top's core less the partitions and the notch. The notch is 600 um wide and
half the die height ``H`` tall. With ``A_top`` the top's own cell area, 52%
gives

::

   0.52 = (A_top + 8 x 479.78 x 397.5 + 250 x 200) / (4,608 H - 300 H - 4 x 1,132 x H_part)

   H = ((A_top + 1,575,700 um²) / 0.52 + 4,528 um x H_part) / 4,308 um

At N = 128 the top's cells take A_top = 118,700 um² once placed, with taps,
scan flops and port buffers (run 07, Top floorplan at 52%), and ``H_part`` is 375.36 um.
The formula then gives H = 1,150.9 um, which we round down to 423 rows of
2.72 um, H = 1,150.56 um. The die is 4,608 x 1,150.56 um, or 5,301,780 um².
The formula counts the die, and the core is one row smaller at the top and
bottom, so the placed figure comes out a little higher (52.8%).

The channel takes up what the strips leave. The partitions stand on whole
rows, at y = 742.56 um, the highest row that leaves the 30 um strip above
them (which is then 32.64 um). The SRAM row starts at 100.79 um, the first
track position above the bottom strip's 100 um whose top edge also suits the
global routing grid, so the channel is 742.56 - 100.79 - 479.78 = 162 um. It must stay at least
40 um for the broadcast registers beside each partition and the turn of the
clock trunk. Each broadcast unit, with the row buffer's retiming registers
of its partition's read data, stands in an exclusive fence of six rows
under that partition's command and read pins, 14 rows below the partition
so that its wires stay clear of the phase trunks' last legs (run 16). The
bottom strip is kept at 100 um and the channel is the one that grows,
because each micron of bottom strip lengthens the phase trunk and a micron
of channel lengthens it only by half.

SRAM row
~~~~~~~~

Unrotated, eight SRAMs of 479.78 um do not fit in one row beside the notch
with routing gaps. Turned by 90 degrees they are 397.5 um wide. The row then
needs the eight SRAMs, four 60 um gaps inside the pairs, the 600 um notch,
the central gap of 330 um at least (the PLL, its keep-out and two 20 um
lanes), two outer gaps of 30 um for the read data and 20 um at each end,
which is 3,180 + 240 + 600 + 330 + 60 + 40 = 4,450 um. That fits in 36 N only
for N of 124 or more (R9, R18). If synthesis forces N below that, the SRAMs
go into two rows and the floorplan is redone.

Turned by 90 degrees (R90), an SRAM has its write port (``din0``,
``wmask0``, ``clk0``, ``addr0[0]`` and ``addr1[7:4]``) on its right edge,
the rest of the port-0 address, ``csb0`` and ``web0`` on its bottom edge,
its read data (``dout1``), ``clk1`` and ``addr1[0]`` on its left edge, and
``addr1[3:1]`` and ``csb1`` on its top edge. The second SRAM of
each pair is mirrored, so the two write ports face each other across the
inner gap and the read data of both face outwards. At N = 128 the 588 um
left over go to the gaps between pairs and at the ends.

=================================  ===========  ============================================
Gap                                Width        Use
=================================  ===========  ============================================
Inside a pair (4)                  60 um        Write data from the partition above, facing
                                                both port-0 edges
Between pairs, outer (2)           44 um        Read data of two SRAMs down to the bottom
                                                strip
Central, between pairs 1 and 2     430 um       The PLL with its 20 um keep-out, a 70 um
                                                lane on each side, and above the keep-out
                                                the clock muxes and the trunk
Ends (2)                           35 um        Read ports of the end SRAMs, with rows and taps
=================================  ===========  ============================================

The pairs occupy 635 to 1,490, 1,534 to 2,389, 2,819 to 3,674 and 3,718 to
4,573 um. The central gap is at x = 2,389 to 2,819 um, centred at 2,604 um,
which is 300 um right of the die's centre line between ``u_part1`` and
``u_part2``. SRAM metal blocks met1 to met4, so only met5 crosses the macros.
An outer gap carries 64 read bits, two clocks and the read addresses, about
76 signals or 35 um of vertical met2 tracks, and an end gap half of that.
The lanes beside the PLL carry the read data of the two SRAMs next to it and
all traffic between the two halves of the bottom strip. With 30 um lanes the
ECO round's reroutes there detoured by a millimetre and left slews of 2.8 ns
(run 07), and with 50 um lanes by half a millimetre, with slews of 1.45 ns
(run 09). The lanes are therefore 70 um wide, and the ends and outer gaps
gave up 20 um each.

The rows stop 6 um short of each SRAM's two pin edges. Repair buffers
placed flush with an edge took the met3 tracks by which its read data
leave, and global routing overflowed there (run 16).

PLL
~~~

The PLL (250 x 200 um) stands in the central gap with its pins facing up,
centred at x = 2,604 um. Its keep-out reaches the die's bottom edge (the PLL
sits 20 um above it) and rises to y = 240 um, 20 um above the pins, so it
cuts the bottom strip in two and takes the lowest 140 um of the gap. ``VDDA``
and ``VSSA`` rise from their bottom-edge pins along the PLL's sides inside
the keep-out, on straps of their own that the core grid does not touch. The
test clock muxes and the divider stand in the rows right above the keep-out,
20 um above the PLL pins, so each phase output drives about 20 um of wire
and one mux input (about 4 fF of wire and 2 fF of pin) against the PLL's
50 fF limit (R11).

Read data of the two SRAMs beside the PLL leave their left and right edges
at 140 to 335 um above the row's foot, above the keep-out, and turn down in
the 70 um lanes beside it or up to the channel. Traffic between the two
halves of the bottom strip passes above the keep-out in the central gap, or
on met5.

Bottom strip
~~~~~~~~~~~~

The strip holds the formatter, the register port and the row buffer
control beside the bottom-edge ports, in about 3,700 x 97 um of rows on both
sides of the keep-out. That is three times the area of all the top's own
cells. The clock inputs and
the test controls flank the keep-out, next to the clock muxes above it, and
the register port and the stream lie further out.

Spare cells
~~~~~~~~~~~

Both levels carry spare gates so that a logic fix found after routing can be
made in metal alone. The spares stand in clusters beside the logic that a
fix is most likely to touch. Each cluster holds one kit and its own tie cell
(sky130_fd_sc_hd__conb_1). The tie's LO output holds every data, select,
scan and clock input of the kit, and its HI output holds the active-low
resets, so a spare flop never clocks and its outputs stay open. A fix
takes the inputs that it needs off the tie nets and wires the spare in on
the routing layers.

==========  ============================  =========  ===========
Kind        Cell                          Partition  Top
==========  ============================  =========  ===========
NAND2       sky130_fd_sc_hd__nand2_2      2          3
NOR2        sky130_fd_sc_hd__nor2_2       2          3
Inverter    sky130_fd_sc_hd__inv_2        2          3
MUX2        sky130_fd_sc_hd__mux2_1       1          2
Flop        sky130_fd_sc_hd__sdfrtp_1     1          2
Tie         sky130_fd_sc_hd__conb_1       1          1
Area                                      78.8 um²   137.6 um²
==========  ============================  =========  ===========

NAND2 and NOR2 make any small function, an inverter mends a polarity and a
mux adds a bypass or a select in one cell. The size 2 gates can drive a few
hundred microns of new wire. The flop is the scan flop with an asynchronous
reset that the top's registers use, and with its reset held high it also
stands in for the partition's registers, which have none. The top's units
are mostly registers, so its kit has two flops and one more gate of each
kind.

The partition has a cluster on each group of 16 columns (8) and one beside
the control registers at the bottom pins (the window command and read
address registers, the read select and data, and the reset synchronizer).
That is 81 spares and 709 um², 0.17 points of the partition's utilization.
A column cluster serves a fix in its group's logic or in a few columns. A
change to every column needs 128 copies, which is beyond a metal fix and
means a new partition layout. The top has a cluster beside the formatter
(``u_fmt``), the register port (``u_regs``), the row buffer control
(``u_rowbuf``) and each broadcast unit (``u_bcast0`` to ``u_bcast3``), 98
spares and 963 um² in all. Those of a broadcast unit stand in its fence.
None stand in the PLL keep-out.

The spares are made after the timing-driven global placement, so the scan
chains, stitched after the first placement, never take the spare flops, and
the outlines, sized at the floorplan, stay as they are. Each cluster is put
on the unit's cell nearest the centroid of the unit's cells, which keeps it
among the unit's own rows where the unit is split (the row buffer control
lies on both sides of the PLL keep-out), and detailed placement legalizes
it there. Timing repair keeps the gates, ties and tie nets. The flops are
left free, because the clock tree builder stops on a kept flop. Every spare
is named ``spare_<cluster>_<kind>_<n>``, with ``n`` from 0, and the tie nets
``spare_<cluster>_lo`` and ``spare_<cluster>_hi``. Each stage from placement
to the final views counts them by name and stops if one is missing or an
input is off its tie, and the floorplan check does the same on a DEF.

Clock distribution
~~~~~~~~~~~~~~~~~~

The four phases leave the muxes as one bundle of identical buffer chains,
rise through the central SRAM gap and turn in the channel to the root of four
identical H-trees at x = 2,304 um. The leaves of the H-trees are the four
clock pins at the bottom centre of each partition. Inside the partition each
phase has a sampler tree of the same structure: two entry buffers beside
its pin (a clkbuf_8 and a clkbuf_16), the wire up to the samplers, and a
spine along the row of samplers at the top with one leaf buffer for each
16 columns. Each sampler leaf drives only the 16 samplers of its phase, so
the four phases carry the same load at each leaf (R6).

A diode (diode_2) stands beside each phase pin and each ``scan_in`` pin
inside the partition, and the partition's abstract gives these pins its
diffusion area. In release 1.7 the partition's met3 behind the ``clk_ph0``
pin took 331 of the 400 allowed for met3 side area over the abstract's gate
area, and the router's antenna repair at the top moved a phase 0 trunk wire
onto met1 and met2, which raised the phase sum from 0.334 to 0.362 ns at ss
(run 27). The phase nets are routed on met3 and met4 and reach their diodes
through met4, so the diffusion counts from met4 up, and the met3 behind
each phase pin must stay short by itself. The abstract check holds every
input pin to half of each antenna limit before any wire of the top.

Each test mux is an inverting mux2i_4, and the first cell above it an
inverter (clkinv_8) that drives the rising wire. The pair passes the edge
through two stages where a mux2_4 and a clkbuf_16 took four, and reaches
the wire 0.27 ns sooner at ss (run 14). The roots and nodes of the H-trees
are inverters too, an inv_12 and a clkinv_16, and bring the edge to the
partition pins 0.32 to 0.36 ns sooner at ss than two clkbuf_16 did
(run 24). Timed alone, a clkinv_16 root, whose 41 fF input slows the
rising inverter, gave back more than half of that gain.

The retiming registers have their own ``clk_ph0`` leaf buffers beside the
sampler leaves and a root at the pin, and come about 0.2 ns after the
samplers, which gives the quarter-period crossing that much more margin.
The rest of ``clk_ph0`` in the partition hangs on two logic roots at the
pin, each over the group nodes, shadow gates and register leaves of half
the column groups. The entry buffers of the sampler trees make up for the
stages of the logic tree (section Skew within a phase).

Each fence's ``clk_ph0`` registers take a clkbuf_4 tap on the wire to
their partition's pin and two levels of clkbuf_16 below it, with delay
cells that bring them to the partition's insertion. The lockup latches
between the partitions' scan chains join the fence of the nearest
partition. The top's other ``clk_ph0`` registers have a tree built by
script from a tap on the rising wire, an inv_12 that drives the wire to the
tree's root, a clkinv_16, as in the phase trunks. They are grouped into leaves of at
most 24 registers within 300 um, and the leaves are halved by count, so
that each sits four levels down. After the tree, every leaf more than
0.2 ns ahead of the latest gets delay. The tree then arrives inside the
partitions' spread without further delay (run 20). The tree builder's tree
for these registers had nine levels and came 0.37 ns after the partitions
(run 18).

``clk_buf`` starts at the divider beside the muxes. The divider takes
``clk_ph0`` at the foot of the rising wire through a buf_8, and its
clock-to-output and the mux put the buffer clock at the mux output about
2.1 ns after the PLL pin at ss, where the top's ``clk_ph0`` registers
take the clock at about 2.5 ns. A tree that reaches a thousand registers
across the bottom strip and the SRAM row needs more than the 0.4 ns that
remain, so the two clocks do not arrive together, as the first plan had
them. ``clk_buf`` has two parts instead, both built by script with a fixed
depth:

- The tree for every ``clk_buf`` register but the broadcast units' and for
  the SRAM clock pins. Its sinks are grouped into leaves of up to 40 within
  450 um, and the leaves are halved by count, as for the top's ``clk_ph0``
  registers. Each half has a root beside the mux, a clkbuf_16, and below it
  every node and leaf is a clkinv_16, so that every sink is the same number
  of cells from the mux (seven for the 45 leaves of release 1.8). Each SRAM
  clock pin has a clkbuf_4 of its own beside it, which the tree reaches like
  a register.
- The broadcast branch for the read address and enable registers of the
  four broadcast units, shaped as the phase trunks: a rising buffer beside
  the mux, a root for each half at the centre of the channel and a node
  midway between two units for each unit, which drives its seven registers.
  All three are clkbuf_16s.

The branch exists for the top's share of the ``rd_addr`` and ``rd_en``
budgets (section Port timing budgets). The tree builder's tree had six to
nine levels from builds that differed only near the divider, and each level
moved the launch into the partitions by about 0.3 ns (run 27). In shift and
capture the scan clock reaches the branch before the registers behind the
partitions' read ports, so the scan clock input of the ``clk_buf`` mux gets
delay cells until those ports hold at ff with twice the hold margin.
``st_clk`` is taken from the leaf that also clocks the stream output
registers, and it leaves through a buffer beside theirs. The data then
always changes after ``st_clk`` at the pins.

The insertion of ``clk_buf`` at ss_100C_1v60 splits by segment as follows,
on the late path with the derate. The measured values come from the
release build of release 1.8 (run 30).

==============================================  ===========  ============
Segment at ss                                   Budget (ns)  Measured
==============================================  ===========  ============
PLL pin to the phase 0 test mux output          0.25         0.26
Rising inverter (clkinv_8)                      0.35         0.33
Divider tap (buf_8)                             0.30         0.27
Divider clock to output (sdfrtp_1)              0.75         0.73
Buffer clock mux (mux2_4)                       0.50         0.50
*At the mux output*                             *2.15*       *2.09*
Branch: rising buffer and wire to the channel   0.40         0.35
Branch: root, to the node between two units     0.45         0.43
Branch: node, to the unit's registers           0.50         0.48
*Broadcast registers*                           *3.50*       *3.35*
Tree: root beside the mux                       0.50         0.43 to 0.46
Tree: five node levels (clkinv_16)              1.60         1.15 to 1.26
Tree: leaf (clkinv_16)                          0.25         0.11 to 0.14
*Other* ``clk_buf`` *registers*                 *4.50*       *3.15 to 4.46*
==============================================  ===========  ============

The top's ``clk_buf`` registers therefore come about 1.3 ns after its
``clk_ph0`` registers at ss (mean 3.79 against 2.51 ns), and the paths
between the two clocks are timed with that skew. Hold repair at the top
inserted 268 buffers at the clock stage, 250 after global routing and 188
in the ECO round, against 527, 186 and 120 with the tree builder's tree,
and the final netlist holds 700 hold cells against 833 (run 28).

The trees are built by script, with buffers placed by query and the tree
builder run on the leaf nets.

The four phase trunks are built alike, but their routed wires are not: two
nets of one level have the same length and layers and still differ by up
to 30% in capacitance, from the other wires around each lane. Each node of
the H-trees therefore carries a trim bank, five inverters with open outputs
(two clkinv_8, a clkinv_4, a clkinv_2 and a clkinv_1, 63 fF in all), and
the rising wires of phases 1 to 3 carry the same two taps as phase 0's.
Once the top is routed, a trim step times the top flat with the partition
at ss and takes off, for each partition, the bank inverters that leave the
smallest phase sum over its columns. A diode takes each removed inverter's
place under the via that reached it, so no wire moves and the sum comes
out as timed (run 12).

Phase matching
~~~~~~~~~~~~~~

Each phase must arrive within 0.4 ns of its nominal offset from phase 0 at
every column. The four phase trees share no path, so the 5% derate acts on
the whole insertion of both trees in the comparison. With phase 0 early and
phase K late, the derate adds 10% of the insertion ``I``. The budget is

::

   0.08 ns (PLL) + s + 0.10 x I  <=  0.4 ns

where ``s`` is the mismatch between the phase-K and phase-0 trees at one
column. The first plan allowed 0.15 ns of mismatch at 2.5 ns of insertion,
which adds up to 0.48 ns (R14). The targets were first 0.08 ns of mismatch
and 2.2 ns of insertion. The trim banks below then held the mismatch to a
few tens of picoseconds, and the skew target called for 0.6 ns more
insertion ahead of the samplers (section Skew within a phase), so the
budget, with the inverting roots and nodes of run 24, now stands as follows.

======================================================  ============
Term                                                    Budget (ns)
======================================================  ============
PLL quadrature error                                    0.08
Mismatch of two phase trees at one column, ``s``        0.03
Derate, 5% of ``I`` = 2.5 ns on each tree               0.25
Total                                                   0.36
Margin against 0.4 ns                                   0.04
======================================================  ============

The table splits the insertion from the PLL pin to a sampler by segment at
ss_100C_1v60 and gives what the release build measured (phase 1, partition
2, column 0, release 1.7, run 25).

=============================================  ===========  ============
Segment at ss                                  Budget (ns)  Measured
=============================================  ===========  ============
PLL pin to the test mux output                 0.25         0.25
Rising inverter and the wire to the roots      0.35         0.32
Root (inv_12), to the node between two         0.30         0.30
partitions
Node (clkinv_16), to the partition pin         0.30         0.28
Entry buffers beside the pin, wire to the      0.55         0.54
half spines
Half spine, sampler leaf                       0.75         0.75
Total                                          2.50         2.44
=============================================  ===========  ============

The root and node drive 0.5 to 1.2 mm of wire. As clkbuf_16s they took
0.48 and 0.49 ns and the whole insertion came to 2.80 ns, which put
0.28 ns of derate into the sum (run 23). Untrimmed, the built trees reached
0.04 to 0.10 ns of mismatch (run 09) and missed the sum at ss. The trim
banks bring the mismatch at the partition pins to within a few
picoseconds, and at the worst columns 0.007 to 0.012 ns of mismatch
remains. The worst sum is 0.337 ns at ss and 0.191 ns at ff in the
release build of release 1.8 (run 30), so it keeps 0.063 ns of margin,
against 0.066 ns in release 1.7 and 0.030 ns in release 1.6. Builds whose
buffer clock trees, hold cells and routing differ gave 0.334 to 0.337 ns
at ss (run 24, trials 2 and 5, and runs 25 and 30). The phase-matching script checks the sum itself at each column,
at ss and ff, on flat timing:

::

   | a_K - a_0 | + 0.05 x (a_K + a_0) + 0.08 ns  <=  0.4 ns

where ``a_K`` is the insertion delay of phase K from its PLL pin to the
sampler leaf of that column.

The script also runs on the top as its route stage left it
(``CHECK_LAYOUT=route``), with the partition's final views and every trim
bank whole. A trunk wire that the router moved off its layers then shows in
the sum even where the ECO round happens to route it back.

The four samplers of a column share one ``col_cmp`` net and are placed side
by side, so the net reaches them within a few picoseconds of each other. A
spread there shifts the fine code just as a phase error does.

Skew within a phase
~~~~~~~~~~~~~~~~~~~

Each phase may have 0.8 ns of skew over both levels. The sinks of a phase
share the path from the PLL pin to the rising inverter's output, about
0.53 ns at ss, and the derate acts on each side beyond it::

   skew = latest - earliest + 0.05 x (latest + earliest - 2 x shared)

Phases 1 to 3 reach only samplers. ``clk_ph0`` also clocks the retiming,
column, shadow and group registers of each partition and the top's own
registers, most of them behind clock gates. The samplers come first, so
the skew runs from a sampler to the latest of the others.

=================================================  ============
Term                                               Budget (ns)
=================================================  ============
Samplers to the latest other register, partition   0.50
Top registers, inside the partitions' spread       0
Partition pins, after the trim                     0.03
Derate on about 2.1 ns each side beyond the        0.21
shared path
Total                                              0.74
Margin against 0.8 ns                              0.06
=================================================  ============

Inside the partition the gated registers come four stages after the pin
and the samplers four, two of them the entry buffers that each phase's
sampler tree has for this purpose. Measured at ss in the release build
from the partition pin (partition 2, release 1.5, run 21):

=============================================  ============
Segment after the partition pin                Measured (ns)
=============================================  ============
Sampler: entry clkbuf_8                        0.31
Sampler: entry clkbuf_16 and the wire up       0.27
Sampler: half spine                            0.36
Sampler: leaf                                  0.38
Sampler, total                                 1.31
Column register: logic root                    0.49
Column register: group node over 16 gates      0.48
Column register: clock gate (sdlclkp_4)        0.38
Column register: buffer of the gated net       0.28
Column register, total                         1.63
Shadow register: logic root, gate and the      1.73
gated net's two buffer levels
=============================================  ============

The shadow registers come last, 0.42 ns after the samplers, and the top's
registers, on their tree from the rising wire, arrive between them. The
skew over both levels is 0.742 ns at ss with the derate and 0.293 ns at
ff in the release build of release 1.8 (run 30), from a top register at
2.285 ns to a partition's shadow register at 2.828 ns. Release 1.7 had
0.682 and 0.250 ns (run 25). Before the entry
buffers the samplers came two stages after the pin and the gated
registers six, and the skew was 1.619 ns at ss (runs 08 to 20).

The skew across columns can be much larger than the mismatch between phases
at one column. The four trees are built alike, so they follow each other
from column to column.

Quarter-period crossing
~~~~~~~~~~~~~~~~~~~~~~~

The phase-3 sample must reach its retiming register on the next ``clk_ph0``
edge, 2.083 ns later. After the scan swap both registers are
sky130_fd_sc_hd__sdfxtp_1 (the samplers have no reset). We read their timing
from the ss_100C_1v60 Liberty at a 0.3 ns clock slew, which is the PLL's own
output transition and the slew we aim for at the leaves. The sampler drives
about 5 fF (the retiming register's D pin, the next scan input and a short
wire), so its output slew is about 0.1 ns.

=========================================================  ==========
Term                                                       ns
=========================================================  ==========
Quarter period                                             2.083
Setup uncertainty, 3% of 8.333 ns                          -0.250
PLL quadrature error                                       -0.080
Derate, 5% of 2.2 ns on each tree                          -0.220
Mismatch of the phase-3 and phase-0 trees                  -0.080
Clock to Q, falling, sdfxtp_1 (0.3 ns clock slew, 5 fF)    -0.693
Setup, falling D, sdfxtp_1 (0.3 ns clock, 0.1 ns data)     -0.400
Wire between sampler and retiming register                 -0.020
Slack with the retiming leaf on time                       0.340
=========================================================  ==========

The falling edge binds. For a rising sample the clock to Q is 0.754 ns and
the setup 0.217 ns, which is 0.12 ns less. Each 0.1 ns by which the retiming
leaf runs late adds 0.1 ns of slack, up to 0.54 ns at the 0.2 ns limit. This
slack is also the time the sampler has to resolve as the first stage of the
comparator's synchronizer. Placed and clock-tree timing report each
phase-to-phase-0 path at ss (R5).

Power and IR drop
~~~~~~~~~~~~~~~~~

The static IR drop may be 3% of the supply in all. The drops of the two
levels add at a partition's cells, so the budget is split as 1% in the
partition and 2% at the top. Each SRAM is counted at 3 mW (an estimate,
1.67 mA at 1.8 V) and the PLL at 4.5 mW on ``VDDA`` (2.5 mA). In sign-off an
SRAM's typical Liberty view gives 2.31 mW on the workload, and the top's
limits add 0.69 mW to each instance. The top then takes 143.0 mW on the
workload, and its worst drops are 0.36% on ``VDDA`` and 0.32% on ``VDD``
(*Column ADC back end: integration notes*, section Power and IR drop).

The partition has met1 rails and met4 straps, which are its supply pins. The
top has met4 and met5 straps, met5 over the partitions and SRAMs, and a hole
around the PLL. The core supply is fed at the ends of the grid on the die
edges. A met5 strap set of total width ``W`` per net, ``L`` = 4,608 um long,
fed at both ends and loaded evenly with current ``I``, drops ``I R / 8`` at
its middle, with R = 0.0285 ohm/sq x L / W. With two thirds of the top's
share (24 mV at 1.8 V) for met5 and the rest for met4 and vias,

::

   W >= 0.0285 ohm x 4,608 um x I / (8 x 24 mV)

For example, 100 mW in the core (56 mA) needs about 38 um of met5 per net.
The figure used for the straps is the workload power of the first power run.

Below the notch's top edge the met5 straps start at the notch and get feed
pins there, and below 240 um the PLL's keep-out cuts them in two, so each
piece is fed at one end only and drops four times as much, ``I R / 2``. Only
the bottom strip's own cells load those pieces, a few milliwatts. The
turned SRAMs bring their supply up as met4 bars that run parallel to met5,
so the met5 pitch is chosen to put a strap right over the lowest ``VSS`` bar
and the highest ``VDD`` bar of each SRAM, and the grid check of sign-off
finds any SRAM pin left unconnected.

``VDDA`` and ``VSSA`` have their own straps, kept apart from the core grid.
The PLL sees the drop on ``VDDA`` and the rise on ``VSSA`` together, so at
the top's 2% (36 mV) each may have up to 7.2 ohm. A 5 um met4 strap of
300 um has about 2.8 ohm, so it drops about 7 mV. The core grid keeps out of
the whole keep-out on met1, met4 and met5, so no core strap can land on
them.

Port timing budgets
~~~~~~~~~~~~~~~~~~~

Top-level budgets are shares of the clock period given to the outside world.

=======================================  =====================  ============  ==========================
Ports                                    Timed against          Outside       Delay
=======================================  =====================  ============  ==========================
``ramp_code``                            ``clk_ph0``            35%           output, 2.917 ns
``cmp_az``, ``cmp_en``                   ``clk_ph0``            40%           output, 3.333 ns
``st_data``, ``st_valid``,               ``st_clk`` at the pin  50%           output, 8.333 ns max,
``st_first``, ``st_last``                                                     0 min
``st_ready``                             ``st_clk`` at the pin  50%           input, 8.333 ns max, 0 min
``col_cmp``, ``line_start``, ``rst_n``,  asynchronous           --            maximum delay to the first
``reg_req``, ``reg_we``, ``reg_addr``,                                        register
``reg_wdata``
``reg_ack``, ``reg_rdata``               asynchronous           --            maximum delay from the
                                                                              register
=======================================  =====================  ============  ==========================

The ``ramp_code`` and ``cmp_*`` registers sit beside their pins on the
notch's inner edge. Their path inside is the ``clk_ph0`` insertion (2.2 ns),
clock to Q (0.75 ns) and an output buffer (about 0.3 ns), 3.25 ns against
5.17 ns for the ramp code and 4.75 ns for the comparator controls after
uncertainty.

The partition's budgets follow from the floorplan. The broadcast registers
sit in the channel right below the partition, and the SRAM pair's write port
is about 560 um away along the pair's inner gap.

=====================  ======================  ==========  ==================================================
Port                   Timed against           Outside     Reason
=====================  ======================  ==========  ==================================================
``win_cmd``            ``clk_ph0``             40% input   Outside: clock to Q, under 200 um of wire and the
                                                           skew between the top's leaf and the partition,
                                                           about 1.8 ns. Inside: one pin register.
``rd_en``,             ``clk_ph0`` (launched   40% input   Outside: the broadcast branch's clock, about
``rd_addr``            on ``clk_buf``)                     0.6 ns after the partition's registers, clock to
                                                           Q and the wire to the pin, about 2.0 ns. Inside:
                                                           one pin register.
``rd_data``            ``clk_ph0`` (taken on   50% output  Outside: about 1 ns of repeated wire and the
                       ``clk_buf``)                        SRAM's 0.1 ns setup. Inside: a pin register.
``col_cmp``            asynchronous            --          At most 1.0 ns from pin to sampler, about half a
                                                           sample interval, which keeps the samplers at
                                                           their pins.
``rst_n``              asynchronous            --          Released by the partition's synchronizer.
``scan_in``,           ``clk_scan``            30%         A chain may start or end on a ``clk_scan_n``
``scan_out``                                               register, which has half a period.
=====================  ======================  ==========  ==================================================

The broadcast registers launch ``rd_addr`` and ``rd_en`` on ``clk_buf``,
which the divider makes from ``clk_ph0``, and the partition takes them on
``clk_ph0``. Their branch brings the clock to them at 3.50 ns at ss at most
(section Clock distribution), about 0.75 ns after the partition's registers
(2.75 ns). With 0.75 ns of clock to Q and about 0.5 ns of wire and buffers
to the pin, the data reach the pin 2.0 ns after the partition's clock,
against the 3.33 ns of the top's share, so the budget leaves the top about
1.3 ns. On the tree builder's ``clk_buf`` tree the same registers came 1.8
to 3.2 ns after the partition's (runs 18 to 27), and the share was met by
0.01 ns in release 1.7 and missed by 0.63 ns in a trial build (run 27).
The release build of release 1.8 meets it with 1.51 ns on ``rd_addr`` and
1.79 ns on ``rd_en`` (run 30).

RTL freeze
----------

The RTL is frozen at commit a601d02. The runs up to then called for one
change. The handover run of the testbench showed rows that took a settings
set written during a soft reset, against the Resets section of the interface
specification (``BENCH FAIL stream row 2 does not match converted row 13``),
and the register port now starts no transfer while the core is held. The
whole sign-off runs of both levels that followed asked for no RTL change.

One change came after the freeze. The PLL's reference pin was called
``ref``, a SystemVerilog keyword, and the sign-off RTL check of the top
could not read the PLL stub (``expected identifier``). The pin is now
``fref`` in every PLL view and in the instance in ``cadc_clkrst``, which
changes no logic.

From the freeze on, coverage and mutants run on every change, and an RTL
change needs a reason from a report, a review or a failing test. A later
change to the architecture gets the same review as this plan.

SET_BUSY change (release 1.9)
-----------------------------

Release 1.9 changes the ``SET_BUSY`` rule of the interface specification
(section Register map) after release 1.8's base layers are fixed, so it is
made as a metal-only ECO on release 1.8's routed top. The RTL stays frozen.
The change is an RTL patch to ``cadc_regs`` in ``eco/``, which make applies
to a copy of the RTL in the build folder, with a testbench patch applied the
same way. The patch makes two lines differ: ``set_pending`` is set whenever
``core_held`` is 1, not only while ``set_req`` is high, and ``set_busy``
takes ``core_held`` as a third term.

Gates
~~~~~

Only two registers of the top get a new next state, ``u_regs.set_pending``
and ``u_regs.reg_rdata[1]``, the read of ``SET_BUSY``. In release 1.8's
final netlist their cones hold one complex gate each that carries the old
term, and the change is made at those two gates:

=====================  ============================================  ==========================================
Register               Gate in release 1.8                           Change
=====================  ============================================  ==========================================
``set_pending``        ``_04329_`` (o22ai_1), Y = !((A1 | A2) &      A1 is tied low, so Y = core_held |
                       (B1 | B2)) with A1 = !set_req, A2 =           (set_pending & !set_start).
                       !core_held, B1 = !set_pending, B2 =
                       set_start. Y is the hold-or-set term of the
                       next state.
``reg_rdata[1]``       ``_03944_`` (o21a_1), X = (A1 | A2) & B1 =    B1 takes NOR(set_pending, core_held) from
                       !set_busy with A1 = ack_sync, A2 =            a spare, so X = !set_busy with the new
                       !set_req, B1 = !set_pending.                  term.
=====================  ============================================  ==========================================

Here ``core_held`` is the NAND of the inverted ``soft_rst`` (net ``_01985_``,
from an inv_4) and the synchronized lock (``u_clkrst.u_sync_lock.stage[1]``,
from an sdfrtp_2). The net ``_01986_`` already carries it beside both gates,
but its driver is a nand2_1, and with the 100 um of wire to the spares its
slew came to 0.508 ns at ss against the 0.5 ns limit in a first trial. So a
spare NAND2 forms its own copy from the two stronger nets. The change takes
two spares and one tie pin of the register port's cluster (``spare_regs_*``),
which stands 60 to 90 um from the two gates:

- ``spare_regs_nand2_2`` (sky130_fd_sc_hd__nand2_2): A from ``_01985_``, B
  from ``u_clkrst.u_sync_lock.stage[1]``, Y on the new net
  ``u_regs.eco_core_held``.
- ``spare_regs_nor2_0`` (sky130_fd_sc_hd__nor2_2): A from
  ``u_regs.set_pending``, B from ``u_regs.eco_core_held``, Y on the new net
  ``u_regs.eco_busy_n`` to ``_03944_`` B1.
- The LO pin of ``spare_regs_tie_0`` (net ``spare_regs_lo``) also holds
  ``_04329_`` A1.

The nets cut are ``_02109_`` (``!set_req``), which keeps ``_03944_`` A2 and
loses ``_04329_`` A1, and ``_02110_`` (``!set_pending``), which keeps
``_04329_`` B1 and loses ``_03944_`` B1. The nets joined are
``spare_regs_lo``, which gains ``_04329_`` A1 and loses the four inputs of
the two spares, and ``u_regs.set_pending``, ``_01985_`` and
``u_clkrst.u_sync_lock.stage[1]``, which gain a spare input each. With the
two new nets that makes 8 changed nets, and no cell is added, removed, moved
or resized. The connections are listed, one a line, in ``eco/set_busy.eco``,
which the ECO stage reads.

Routing
~~~~~~~

The ECO stage reads release 1.8's final top, makes the connections, and
routes the 8 changed nets whole on met1 to met3. Every other net keeps its
wires: in the routing session they are held as special wiring, which the
router routes around but never moves, and only the changed nets' wiring is
then spliced into release 1.8's final DEF. The masks that may change are
therefore li1 (landings of new vias on cell pins), mcon, met1, via, met2,
via2 and met3. The masks from via3 up, the cells and the partitions stay as
they are. The touched paths are all on ``clk_ref`` (33.3 ns) within the
register port, so timing is not at risk. The sign-off configuration of the
ECO holds the base layers, pins, pin order, outline and clock tree, and the
layers from via3 to met5, to release 1.8's final top. Its goals allow no
cell added, removed, moved or resized and at most the 8 changed nets.
