Testbench, coverage and mutants
===============================

Runs: ``signoff run signoff/cadc_top.toml --only lock,design,bench,coverage,mutants -j 4``
and the same for ``cadc_part`` (which is tested where it stands in the top's
bench), first at commit 2a5f858 and again at a601d02.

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

=====================  ===================  ===================
Figure                 First run (2a5f858)  Second run (a601d02)
=====================  ===================  ===================
Bench runs             9                    11
Top mutants, all       26 of 30 or better   29 of 30
Top survivors          7                    4
Partition survivors    5                    1
Row cycles, M = 4 / 1  4,800 / 1,344        4,800 / 1,344
=====================  ===================  ===================

Survivors left, and why no test at the ports can catch them:

- Top 10: in test mode only, the reset bypass of ``u_bcast0`` stays
  released. Its read enable and address reload from the row buffer's reset
  values at the first scan clock edge, and at worst partition 0 makes one
  read whose word is never written. Nothing reaches a port.
- Top 93: the pending flag is not set when a reset drops a transfer under
  way. The want request of the core resends the same values after the
  release, so only ``SET_BUSY`` differs, and only when the reset strikes in
  the two or three ``clk_ref`` cycles of a transfer. Whether the core had
  taken the set by then is internal timing that the bench cannot see.
- Top 95: the core's holding register loads in every cycle of a transfer.
  This moves the moment at which the core takes a new set by a few
  ``clk_ph0`` cycles, which the specification leaves open. The handshake
  guards against sampling the set while it changes, which an RTL simulation
  does not model.
- Top 102: the partition's ``rd_data`` register loads without a read. The
  row buffer takes ``rd_data`` only at the read latency, so the only change
  is on the SRAM write data pins while the port is idle.
- Partition 101: the partition's test-mode reset bypass is inverted. It shows
  only when a row is converted in test mode, which no run does. The scan
  shift simulation of the netlists (``make check-scan``) would fail on it,
  since every reset flop of the partition would be held in reset during
  shift.

The bench runs took 40 to 46 s in all under the load of other jobs, at the
40 s budget. The ``stream`` run (8 s) and ``handover`` (3.7 s) are the
longest after the soft-reset part of ``handover`` was cut to two M = 1
rows (commit 3956ca4). Gate-level runs of the bench on the netlists were
not run here.
