Testbench, coverage and mutants
===============================

Runs: ``signoff run signoff/cadc_top.toml --only lock,design,bench,coverage,mutants -j 4``
and the same for ``cadc_part`` (which is tested where it stands in the top's
bench), first at commit 2a5f858 and again at a601d02. A third round, on the
RTL of the freeze, cut the bench's run time and answered the survivors (see
Bench time and Survivors below).

The nine runs of the first bench passed and gave ``row_cycles_m4`` = 4,800
and ``row_cycles_m1`` = 1,344. Coverage passed at both levels. The mutant
bars passed too, but seven mutants survived at the top and five in the
partition. Each got a look, and the two new runs below came out of it.

- A comparator that falls back after its flip, or gives a pulse of one to
  three samples inside a window, must still count from its first high sample
  and then hold. Nothing tested that, so the mutants that kept the
  accumulator's gate open after the flip (top 91, partition 92), that
  dropped the first two samples from the flip detector (top 99, partition 25
  and 97) and that changed the fine code of a flip on the first sample of a
  cycle (partition 17) all survived. The ``chatter`` run gives every column
  such pulses, with the flip rotating through the four phases.
- The ``handover`` run writes settings at the fastest pace behind the write
  that ends a soft reset and in each ``clk_ref`` cycle around a relock. It
  caught the mutants that left a transfer idle while its request was high
  (top 93) or never cleared the pending flag (top 97).

While writing ``handover`` we found a real fault. With the core held in soft
reset, the writes BLACK = B1, CTRL = 3 and BLACK = B2 left a transfer of
{CTRL = 1, B1} waiting, which the core took first after the release. Rows
requested up to 24 cycles after the release ran with that stale set, against
the interface specification (section Resets). The register port now starts
no transfer while the core is held and drops one under way (commit a601d02).
The soft-reset part of ``handover`` failed on the old RTL
(``BENCH FAIL stream row 2 does not match converted row 13``) and passes now.

Bench time
----------

The runs took 40 to 46 s in all under the load of other jobs, against the
sign-off budget of 40 s, and every gate-level and mutant run repeats them.
A profile of the simulation showed that the core's clocks set the pace. Each
microsecond with the PLL running costs about 56 million instructions even
with the bench idle, because every clock step evaluates the triggers and
clock copies of all 512 columns. The bench added to that in two ways.

- It woke between the core's clock steps. Its ph0 ticks and the sequencer
  monitor ran on their own delays, which missed the PLL's edges by a few
  picoseconds because the PLL model rounds half a quarter period to
  4.167 ns. ``wait_row_start`` and ``wait_idle`` polled once a cycle, which
  covers nearly the whole of back-to-back traffic, and the stream receiver
  sampled 1 ns after each falling ``st_clk`` edge. Each such wake costs a
  whole evaluation of the columns. The monitor and the receiver now run on
  the edges of ``st_clk``, which mark every ph0 rising edge, and the other
  waits are on the bench's own variables, with deadlines counted in
  reference edges.
- Some rows ran longer than their check needed. ``sweep`` ran every row to
  cycle 336 to tell M = 2 from M = 4, and now writes M = 1 and 2 in turn, so
  cycle 193 shows which set the core took. ``handover`` sent the second row
  after a soft reset in full to show its black level, and now changes M in
  that reset so its ramps show a stale set. ``resets`` ended on an M = 2 row
  and placed its resets up to cycle 1200 of a row, long after the row before
  had left the stream, and now ends on M = 1 and stops between cycles 200
  and 800.

The watchdog fell from 4 ms to 400 us, near three times the longest run, so a
mutant that hangs ends sooner. The row records shrank from 96 to 32 rows,
which the longest run (19 rows in ``sweep``) fits. The bench's time on
``st_clk`` is now checked in its own way: each reference period with the
PLL locked must hold four ``st_clk`` edges.

The instruction counts come from ``valgrind --tool=callgrind`` on the
Verilator build of each run, which gives the same count whatever else the
machine is doing. The sign-off figure is ``rtl_simulation_s`` of
``signoff run signoff/cadc_top.toml --only bench -j 4``, run with the old
and the new bench a few minutes apart under the same load.

============  ==============  ==============  ===============  ===============
Run           Simulated (us)  Simulated (us)  Instructions     Instructions
              before          after           before (1e9)     after (1e9)
============  ==============  ==============  ===============  ===============
workload      111             111             9.07             7.99
ramps         29              29              2.33             2.03
stream        147             146             11.55            10.50
registers     41              41              1.35             0.85
settings      53              53              4.36             3.83
midrow        63              63              5.06             4.51
resets        108             96              8.43             6.85
sweep         91              69              6.74             4.60
handover      78              54              6.07             3.98
chatter       29              29              2.49             2.20
registers, 9  41              41              1.33             0.83
testmode      --              12              --               0.21
All           791             743             58.8             48.4
============  ==============  ==============  ===============  ===============

=====================================  ==========  ==========
Sign-off bench run                     Before      After
=====================================  ==========  ==========
``rtl_simulation_s``, 11 runs          35.7 s      28.0 s
``rtl_simulation_s``, with testmode    --          27.5 s
``row_cycles_m4`` / ``row_cycles_m1``  4,800 /     4,800 /
                                       1,344       1,344
=====================================  ==========  ==========

The first sign-off run of the session, with the old bench and a lighter
load, gave 39.1 s, and the last runs of the new bench gave 31.6 s (11 runs)
and 32.4 s (12 runs) while other jobs loaded the machine. The partition's
bench, the same runs seen through ``u_part0`` to ``u_part3``, gave 30.8 s. The bench also runs in the simulator, where the twelve
runs pass in 34 s on four threads. There the kit's SRAM model prints every
access, since its ``VERBOSE`` parameter defaults to 1 and the bench may not
override a parameter of the design.

Survivors
---------

The third round ran ``signoff run signoff/cadc_top.toml --only mutants -j 4``
and the same for ``cadc_part`` with the ``testmode`` run in the bench lists
of both design files and a ``scan_clk`` period of 40 ns in the top's.

=======================  =====================  ======================  =============
Figure                   First run (2a5f858)    Second run (a601d02)    Third run
=======================  =====================  ======================  =============
Bench runs               9                      11                      12
Top mutants, all         26 of 30 or better     29 of 30                30 of 30
Top mutants, control     --                     17 of 20                19 of 20
Top survivors            7                      4                       1 (102)
Partition, all           --                     30 of 30                30 of 30
Partition, control       --                     19 of 20                19 of 20
Partition survivors      5                      1                       1 (101)
Branch coverage, top     --                     97.8%                   99.6%
Row cycles, M = 4 / 1    4,800 / 1,344          4,800 / 1,344           4,800 / 1,344
=======================  =====================  ======================  =============

Three of the five survivors of the second run now fail a run, and each new
check was seen to fail on the fault it is meant for.

- Top 10, the test-mode reset bypass of the buffer domain held released. The
  new ``testmode`` run holds ``test_mode`` at 1 and ``scan_en`` at 0, clocks
  the block from ``scan_clk`` with the PLL off and resets it from ``rst_n``.
  From the all-ones start of the mutant runs the row buffer and the
  formatter then never reset, and ``st_valid`` stays high
  (``BENCH FAIL idle core in test mode drives ... st_valid 1``). The run also
  checks every register on the scan clock with the reference clock still,
  block resets across accesses, ``st_clk`` following ``scan_clk``, and that
  the PLL never locks once its reference runs. With the scan clock's mux
  tied to the reference clock it fails at its first access
  (``BENCH FAIL no reg_ack 1 for access to 00``). It covers the four
  test-mode branches of the reset muxes that no run reached before.
- Top 93, the pending flag not set when a lock loss drops a transfer under
  way. The bench now knows when the core is surely held (SOFT_RST set, the
  PLL off, or within nine reference periods of a lock loss) and requires
  ``SET_BUSY`` = 1 while a settings write waits for it. That includes a
  write performed up to one reference cycle before a lock loss, whose
  transfer cannot have reached the core. ``sweep`` reads ``STATUS`` right
  behind each write of its lock-loss points, and the mutant fails there
  (``BENCH FAIL SET_BUSY is 0 while a settings write waits for the core to
  leave reset``).
- Top 95, the core's black level loaded in every cycle of a transfer. The
  new black level then reaches a row that starts while the set is still
  crossing the synchronizer. ``settings`` starts its first row on a
  reference edge and performs a BLACK write two reference periods before the
  next row starts, so its transfer starts two ph0 cycles ahead of that row,
  which must take the previous set. Every row now allows only sets written a
  reference period and nine cycles before its cycle 0. The mutant fails
  there (``BENCH FAIL stream row 2 does not match converted row 1``).

``handover`` keeps its full row for the first soft reset. The second now
writes M = 2 inside the reset, after M = 1 before it. On the RTL from before
a601d02 it fails on its ramps
(``BENCH FAIL row 13 runs 1 ramps of each kind, which no recent settings set
asks for``), as the old run failed on its stream.

Two survivors are left.

- Top 102, the partition's ``rd_data`` loading without a read. This is
  equivalent at every port of the top in every mode. ``rd_data`` reaches
  only the SRAM write data, through the row buffer's retiming register, and
  the row buffer writes only at the read latency, when the word is the one
  read. At the partition's own pins ``rd_data`` then changes while the port
  is idle, which the interface specification does not forbid, and no run at
  the top's ports can see it.
- Partition 101, the partition's test-mode reset bypass inverted. It is not
  equivalent at the partition's pins: in test mode the partition is held in
  reset while ``rst_n`` is high and answers no read. No run at the top can
  reach that, because no row runs in test mode (interface specification,
  section Test mode). The register port holds every settings transfer while
  ``PLL_LOCK`` is 0, and test mode keeps the PLL off, so the core never gets
  its settings and never reads a partition.
  The scan shift simulation of the netlists (``make check-scan``) would
  fail on this fault, since every reset flop of the partition would be held
  in reset during shift.

The interface specification used to say only that the lock has no effect on
the resets in test mode, which read as if rows could run there. Its section
Test mode now states the outcome: no settings transfer starts and no row
runs, ``SET_BUSY`` stays 1 after a settings write, and line starts are
counted as if they waited for the settings. ``testmode`` checks this (see
Interface checks). Gate-level runs of the bench were not run here.

Interface checks
----------------

The interface specification now states the outcome wherever two requests
meet, and most of those outcomes are cycle rules. The bench checks them at
the ports, since it may not reach inside the design. A rule on an internal
signal is therefore checked through its first effect at the pins, with the
window the specification gives and not the single value that a probe of the
frozen RTL showed. The windows stand in the model package next to the
reference model, so each number is given once. The rules keep the numbers of
the list of gaps that the design review (section Interface specification
read alone) worked from, and the table states each one.

All new checks ride in the existing twelve runs. Most of them judge traffic
that the runs already make, and the new stimulus goes where a run waits
anyway, so the runs simulate about the same time as before.

==============  ============================================  ==================================  ============================================
Rule            Rule as checked                               Run and check                       A failure prints
==============  ============================================  ==================================  ============================================
1.12            A settings write reaches the holding          Every run with rows: the oldest     ``row N runs M ramps of each kind, which no
                register within 2 clk_ref cycles with the     set a row may use (``start_row``),  recent settings set asks for``, ``SET_BUSY
                transfer idle, else within 11, and            ``SET_BUSY`` in ``check_read``.     is 1 X clk_ref cycles after the settings
                ``SET_BUSY`` is 0 3 cycles after that         ``stream`` starts a row 2 clk_ref   write``, ``a line start request did not
                                                              cycles after ENABLE = 1,            start a row in time``
                                                              ``settings`` reads STATUS behind
                                                              its write
2.13            The ph0 domain of the core leaves reset on    ``sweep``, soft reset points 0 and  ``a row started with no line start request``
                the 2nd or 3rd ph0 edge after SOFT_RST = 0:   1 (``soft_reset_line``)             (too early), ``LINE_DROPS read 0, expected 1
                a line start rising after the 2nd edge is                                         to 1`` (too late)
                ignored, one after the 4th waits for the
                settings
6.5             A STATUS read returns the lock as sampled 2   Every STATUS read, against the      ``STATUS read PLL_LOCK b, but the lock was b
                or 3 clk_ref edges before the access          bench's lock model                  2 to 3 clk_ref edges before the access``
                                                              (``check_read``). Reads on the 3rd
                                                              edge after a loss and a relock in
                                                              ``resets``, on the 1st in
                                                              ``midrow`` and ``sweep``
4.2             With an empty buffer and ready high,          Every row that ends with the        ``row N: st_valid rose X cycles after the
                ``st_valid`` rises 157 to 158 cycles after    buffer empty and ``st_ready``       row ended, expected 157 to 158``, ``row N:
                the row and the row takes 256 clk_buf cycles  always high                         last beat X clk_buf cycles after st_valid
                                                              (``check_stream_latency``)          rose, expected 256``
3.3             The claim comes 1 to 2 clk_buf cycles after   Every sent or dropped row           ``row N was sent although 8 slots were full
                the XFER cycle, and a slot frees between 3    (``slots_full``), the full buffer   at its claim``, ``stream row N does not
                cycles after the credit of its beat 246 and   in ``stream``                       match converted row M``
                6 cycles before its last beat
7.3             Two edges 6 cycles apart give two rows back   ``stream``, right after ENABLE = 1  ``a waiting line start did not start its row
                to back and no count                                                              right after the previous one``, ``LINE_DROPS
                                                                                                  read X, expected Y to Z``
7.4             With a request waiting, an edge 6 cycles      ``stream``, end of the two rows of  ``LINE_DROPS read X, expected Y to Z``, ``a
                before cycle 0 is dropped, one less than 5    the drop loop                       waiting line start did not start its row
                cycles before waits                                                               right after the previous one``
7.5             A pulse of a cycle or more counts once, a     ``stream``, drop loop (1 cycle +    ``LINE_DROPS read X, expected Y to Z``
                shorter one at most once                      0.2 ns, 0.4 ns, 1 cycle - 0.4 ns)
2.3             A request waiting at a core reset starts no   ``sweep``, soft reset point 0, and  ``a row started with no line start request``
                row                                           ``midrow``
2.5, 2.8, 2.10  Ramp, comparator and stream outputs are 0 in  Every core reset: SOFT_RST, PLL_EN  ``core reset left ramp_code ... st_data
                the time step in which the core reset         = 0, lock loss, block reset         ...``
                asserts                                       (``core_reset_event``)
2.12            PLL_EN = 0 resets the core when it is         ``registers``, a PLL_TRIM write     as 2.5, and ``ROWS_DONE 1, expected 0``
                performed, a trim change with PLL_EN = 1      and then PLL_EN = 0 in mid-row
                does nothing
2.9             ``st_clk`` stands still from PLL_EN = 0       Every ``st_clk`` edge,              ``st_clk toggled with the PLL disabled``,
                until PLL_EN = 1, is 0 in a block reset and   ``wait_relock``                     ``st_clk toggled with rst_n low``, ``st_clk
                keeps running through a lock loss                                                 made N edges while the lock was lost``
6.8             A block reset clears ``reg_ack`` and          Every block reset, with the sweeps  ``block reset left reg_ack b reg_rdata h``,
                ``reg_rdata`` at once, and ``reg_rdata``      across accesses in ``registers``,   ``reg_rdata changed from 0000 to h after a
                then reads 0 until the next read              ``sweep`` and ``testmode``          read``
1.10            After ``SET_BUSY`` reads 0, every later row   Every STATUS read of 0              as 1.12
                uses the registers as they stood then         (``busy_clear_set``)
1.11            A line start waiting for the resend after a   ``handover``, after the relock      ``row N runs M ramps of each kind, which no
                relock gets the resend's set, not a write     points                              recent settings set asks for``
                performed 5 clk_ref cycles after the relock
1.7             A waiting request is judged by ENABLE on its  ``workload``, the M = 1 rows        ``a waiting line start did not start its row
                take edge: back at 1 it starts, at 0 it is                                        right after the previous one``, ``a row
                discarded                                                                         started with no line start request``
7.7             A second edge before the settings arrive is   ``sweep`` soft reset point 1,       ``LINE_DROPS read 0, expected 1 to 1``,
                counted, a discarded request is not           ``workload``                        ``LINE_DROPS 1, expected 0 to 0``
8.2             After test mode under a block reset, every    ``testmode``, last part             ``PLL read 0009, expected 0008``, ``STATUS
                register reads its reset value and there is                                       shows lock while the PLL is unlocked``
                no lock
8.3             ``scan_en`` is 0 with ``test_mode`` 0, and    Every run, on the stimulus          ``scan_en is 1 with test_mode 0``,
                ``test_mode`` changes only in a block reset                                       ``test_mode changed with rst_n high``,
                of 2 clk_ref cycles or more                                                       ``rst_n rose less than 2 clk_ref cycles
                                                                                                  after test_mode changed``
1.6             A CTRL write with a new M and a BLACK write   ``settings``, its first two rows    ``row N was not converted with the new M
                with a row start between them: that row runs  (``check_row_set``)                 with the old black level (CTRL h, BLACK
                the new M with the old black level, the next                                      h)``, ``row N may take settings sets X to
                row both new values, each as the only set                                         Y, so it does not show ...``, ``stream row
                that the windows of 1.12 leave it                                                 N does not match converted row M``
8.5             In test mode ``rst_n`` changes only with no   Every run, on the stimulus. The     ``rst_n changed in test mode X ns after a
                ``scan_clk`` edge for half a scan period      ``testmode`` run changes ``rst_n``  scan_clk edge, with the scan clock
                before it, and the next edge comes 16 ns or   13 times with the scan clock        running``, ``scan_clk changed X ns after
                more after it                                 stopped                             rst_n in test mode, expected 16 ns or
                                                                                                  more``
Test mode       No settings transfer starts and no row runs:  ``testmode``, three line starts     ``SET_BUSY is 0 in test mode after a
                ``SET_BUSY`` is 0 after a block reset and 1   after a write of ENABLE = 1, every  settings write``, ``SET_BUSY is 1 in test
                after a settings write, the first line start  STATUS read in test mode            mode with no settings write since the
                waits and each later one is counted in        (``check_read``), the idle core     block reset``, ``LINE_DROPS read X,
                LINE_DROPS, ROWS_DONE and ROW_DROPS stay 0,   check on every scan clock edge      expected Y to Y``, ``idle core in test
                and the core outputs stay idle                                                    mode drives ...``
==============  ============================================  ==================================  ============================================

On the frozen RTL ``st_valid`` rose 157.00 cycles after the row ended. The
lock synchronizer takes a new lock on the very reference edge on which the
PLL model changes it, because the model changes it in that time step ahead
of the register, so a STATUS read on the 2nd edge after a loss already shows
it. The bench books such a change just before its edge. A PLL_EN = 0 write
stops the PLL just after its edge instead. Both fit the specification as
written. No check failed on the frozen RTL, and no window had to be widened.

Every new check was seen to fail once. We built a scratch copy of the bench
and of the RTL outside the repository, in which a plusarg turns on one
fault, and ran the run that should catch it.

==========================  ==================================================  ==================
Check                       Fault                                               Run
==========================  ==================================================  ==================
1.12 row bound              holding register due 1 clk_ref cycle after the      settings
                            write (wrong window)
1.12 SET_BUSY               ``SET_BUSY`` also high while ``ack_sync`` is high   settings
                            (RTL)
1.12 row after ENABLE = 1   ``set_req`` late by 8 cycles (RTL)                  stream
2.13 both sides             ph0 reset released on the 1st edge, and on the 4th  sweep
                            (RTL)
6.5                         two more lock synchronizer stages (RTL)             resets
4.2                         157.5 to 158 cycles, and 257 clk_buf cycles (wrong  workload
                            windows)
3.3 both sides              slot free 10,000 cycles late, and 10,000 early      stream
                            (wrong windows)
7.3                         0.3 ns between the two pulses                       stream
7.4 both sides              third edge 4 and 7 cycles ahead (wrong windows)     stream
7.5                         0.4 ns pulses booked as always counted              stream
2.3                         ``pending`` kept through the core reset (RTL)       sweep
2.5, 2.10                   sequencer outputs not cleared by the reset (RTL)    midrow
2.8                         ``st_valid`` not cleared by the reset (RTL)         midrow
2.9                         PLL left running after PLL_EN = 0 (RTL), 1,000      registers, resets
                            edges asked for in a lock loss
6.8                         ``reg_rdata`` not cleared by the reset (RTL)        registers
1.10                        a set that does not exist yet asked for             workload
1.11                        resend started 4 clk_ref cycles late (RTL)          handover
1.7                         row started with ENABLE = 0, and the request        workload
                            dropped while ENABLE is 0 (RTL)
7.7                         no count before the settings arrive (RTL)           sweep
8.2                         PLL_EN reset value 1 (RTL)                          testmode
8.3                         a 1 ns ``scan_en`` pulse, ``test_mode`` changed 1   workload, testmode
                            ns before ``rst_n`` fell, ``rst_n`` released 1
                            clk_ref cycle after the change
1.6                         the mixed row expected with the new black level     settings
                            (wrong expectation), and the formatter taking the
                            black level that the holding register has at the
                            row's end (RTL)
8.5 both sides              the scan clock left running as before, and          testmode
                            restarted 10 ns after the change
Test mode                   the register port's hold ignoring the lock while    testmode
                            ``test_mode`` is 1 (RTL)
==========================  ==================================================  ==================

Each fault failed its run with a line from the first table, for example
``BENCH FAIL STATUS read PLL_LOCK 1, but the lock was 0 2 to 3 clk_ref
edges before the access`` for the late lock and ``BENCH FAIL LINE_DROPS read
176, expected 177 to 177`` for an edge 4 cycles ahead of cycle 0 that the
bench took as dropped. With no fault on, the scratch copy passed every run.
The bench also passed every run with three more seeds each, from random
register values (``+verilator+rand+reset+2``).

=====================================  ==========  ==========
Sign-off bench run                     Before      After
=====================================  ==========  ==========
``rtl_simulation_s``, 12 runs          31.0 s      30.7 s
Simulated time, all runs               744 us      749 us
Top mutants, all / control             30 of 30 /  30 of 30 /
                                       19 of 20    19 of 20
``row_cycles_m4`` / ``row_cycles_m1``  4,800 /     4,800 /
                                       1,344       1,344
=====================================  ==========  ==========

The run after the change had a load average of 9 on the machine, the run
before about 0, so the bench costs about what it did. The mutant check of
the top (``--only mutants -j 4``, 454 s) left only top 102, as before. The
twelve runs also pass in the simulator, in 27 s on four threads.

Rule 2.11 needed no new code. ``check_read`` bounds every ``ROWS_DONE``
read by the rows that the bench saw finish since the last core reset, so
``midrow`` judges the counter after its lock loss although it passes -1 to
``check_counters``.

The following rules stay unchecked.

- 1.8 in its same-cycle form. ``hold_enable`` is inside the design, and at
  the pins the edge on which it changes is known only to within the 2
  clk_ref cycles of rule 1.12, which ``stream`` checks.
- 2.13 for the partitions (4th ph0 edge) and the buffer domain (2nd
  clk_buf edge). Nothing at the ports depends on them, because the settings
  resend holds every row start far longer and the stream is idle after a
  reset.
- 2.5 in the group register. That no ``XFER`` of an aborted row arrives is
  seen only through ``ROWS_DONE``, which ``check_read`` and the counter
  checks after each reset judge.
- 3.3 on the exact claim edge. The edge on which a slot frees is known at
  the pins only to within the window above, so a claim in the same cycle as
  the free edge is not aimed at.
- 8.4, the settle time of ``scan_en``, which the specification leaves open.

Test mode and rule 1.6
----------------------

Three gaps were left after the interface checks. The bench's scan clock ran
freely, so ``testmode`` changed ``rst_n`` with it running, against rule 8.5.
The interface specification did not say that no row runs in test mode. Rule
1.6 had no directed case.

The scan clock now stops low after a falling edge when the bench asks, and
its first rising edge comes half a period after it is released. Every change
of ``rst_n`` in test mode goes through one task, which stops the clock,
waits half a period and then changes ``rst_n`` and releases the clock, so
the clock stands still for half a period on each side of the change. Half a
period is the longest a running clock stays at one level, which is why the
check takes no edge for that long before the change as the clock standing
still. The block resets across an access in ``testmode`` are now asked for 0
to 3 scan periods after ``reg_req`` rises and come at the next stop of the
clock, so they still land in each phase of the handshake, and the access
waits for the clock to run again. The bench's deadlines count scan clock
edges in test mode and so pause while it stands.

To find what test mode does with a settings write, we probed the frozen RTL
with a scratch copy of the bench that reads the register port and the
sequencer inside the design. After a write of ``CTRL`` = 0005 (``ENABLE`` =
1, M = 4) the register port's pending flag is set and stays set, its
transfer request never rises, and the sequencer keeps asking for a set that
never comes. The first line start after the block reset becomes the waiting
request, the second and third raise the line drop counter to 1 and 2, and
the row counter stays at 0. The interface specification (section Test
mode) now states this, and ``testmode`` writes ``ENABLE`` = 1 where it wrote
0 and reads ``LINE_DROPS``, ``ROWS_DONE`` and ``STATUS`` after each of its
three line starts.

``settings`` now brings the core up with M = 2 and BLACK = 00FF, writes
``CTRL`` for M = 1, reads ``STATUS`` until ``SET_BUSY`` is 0 and only then
starts its first row. It writes BLACK = FF00 from that row's cycle 100 on.
The windows of rule 1.12 then leave the first row only the set with M = 1
and BLACK = 00FF, and the second row only the set with both new values,
because ``SET_BUSY`` reads 0 again long before it starts. The write two
reference periods before the second row and the random writes follow as
before.

Each new check was seen to fail once, on a scratch copy of the bench or the
RTL outside the repository (second table of Interface checks).

- The old free-running scan clock: ``BENCH FAIL rst_n changed in test mode
  6.7 ns after a scan_clk edge, with the scan clock running``.
- A scan clock that restarts 10 ns after the change: ``BENCH FAIL scan_clk
  changed 10.0 ns after rst_n in test mode, expected 16 ns or more``.
- A register port that lets the transfer through in test mode: ``BENCH FAIL
  SET_BUSY is 0 in test mode after a settings write``, then ``BENCH FAIL
  idle core in test mode drives ramp_code 0 cmp_az 11 cmp_en 1 st_valid 0``.
- A bench that does not book a BLACK write in test mode: ``BENCH FAIL
  SET_BUSY is 1 in test mode with no settings write since the block
  reset``.
- The new black level expected on the mixed row: ``BENCH FAIL row 0 may
  take settings sets 3 to 3, so it does not show the new M with the old
  black level``.
- A formatter that takes the black level of the holding register at the
  row's end: ``BENCH FAIL stream row 1 does not match converted row 0``,
  and at the end of the run ``BENCH FAIL row 0 was not converted with the
  new M with the old black level (CTRL 0001, BLACK 00ff)``.

With no fault on, the scratch copy passed ``testmode`` and ``settings``.
The new checks add little to the bench. A count of instructions
(``valgrind --tool=callgrind`` on the Verilator build) gives 3.96e9 for
``settings`` against 3.90e9 before and 0.28e9 for ``testmode`` against
0.25e9, about 0.2% of the whole bench. The sign-off figure moves with the
load on the machine by more than that.

=====================================  ===============  ===============
Figure                                 Before           After
=====================================  ===============  ===============
``rtl_simulation_s``, 12 runs          28.2 s (load     25.2 s (load
                                       1.2)             0.2), 27.0 and
                                                        29.9 s (load 2
                                                        to 4)
Simulated time, all runs               749 us           752 us
``settings`` / ``testmode`` (us)       53 / 15          53 / 18
Top mutants, all / control             30 of 30 /       30 of 30 /
                                       19 of 20         19 of 20
Partition mutants, all / control       30 of 30 /       30 of 30 /
                                       19 of 20         19 of 20
``row_cycles_m4`` / ``row_cycles_m1``  4,800 / 1,344    4,800 / 1,344
=====================================  ===============  ===============

The mutant checks (``--only mutants -j 4``, 425 s for the top and 158 s for
the partition) left the same two survivors, top 102 and partition 101. No
row runs in test mode, so partition 101 stays out of reach of any run at the
top. The twelve runs also pass in the simulator, in 32 s on four threads,
each compiled on its own. Gate-level runs of the bench were not run.
