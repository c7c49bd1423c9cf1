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
  reach that, because no row starts in test mode. The register port holds
  every settings transfer while ``PLL_LOCK`` is 0, and test mode keeps the
  PLL off, so the core never gets its settings and never reads a partition.
  The scan shift simulation of the netlists (``make check-scan``) would
  fail on this fault, since every reset flop of the partition would be held
  in reset during shift.

The second point is open. The interface specification says that in test
mode the lock has no effect, and that no transfer starts only while SOFT_RST
or a lock loss holds the core in reset. In test mode neither holds it, yet
``SET_BUSY`` stays 1 after a settings write and no line start starts a row.
``testmode`` judges neither, so that the run stands whichever way the
specification and the register port are brought together. Gate-level runs
of the bench were not run here.
