First placement of both levels
==============================

Run: ``make part-place top-place`` at commit f6cfceb from a clean checkout,
8 threads, 25 s for both levels including synthesis, 0.43 GB at most. A
rerun gave the same DEF byte for byte.

Both levels place at 120 MHz with no negative slack at ss_100C_1v60 with
scan flops, 5% derate and ideal clocks. The quarter-period crossing, every
path from a ``clk_ph1``, ``clk_ph2`` or ``clk_ph3`` sampler to its
``clk_ph0`` retiming register, has its report in the place stage
(``place_crossing_clk_ph*.rpt``).

==================================  ================  ======================
Figure                              cadc_part         cadc_top
==================================  ================  ======================
Worst setup slack (ns)              +0.225            +0.196
TNS (ns)                            0                 0
clk_ph0 / clk_buf / clk_ref (ns)    +0.22 / --        +0.24 / +2.90 / +14.49
Crossing ph3 to ph0 (ns)            +0.57 to +0.70    --
Crossing ph2 to ph0 (ns)            +2.61 to +2.78    --
Crossing ph1 to ph0 (ns)            +4.49 to +4.86    --
Placed cells (taps included)        24,434            34,005
Utilization                         58.4%             46.9%
Die (um)                            1,132 x 375.36    4,608 x 1,245.76
Scan chains                         4 x 1,442         4 x 383
==================================  ================  ======================

The worst phase-3 path is 0.70 ns clock to output, 0.52 ns scan-flop setup
and 0.33 ns of uncertainty in 2.083 ns. The clock tree will take the derate
and the mismatch of two trees from the remaining 0.57 ns, which the
budget in *Column ADC back end: plan* (section Quarter-period crossing) puts
at about 0.3 ns.

What the pictures and reports showed, and what changed before this run:

- Samplers sat on average 28 um and at worst 66 um from their retiming
  registers. Each pair is now kept together in global placement, which gives
  about 5 um (15 um at worst).
- Fencing each 16-column group pushed buffers and registers that were not in
  the group up to 370 um away during legalization. Only the sampler bands are
  fenced now, and the worst move is about 30 um.
- The ``rd_data`` registers sat 170 um from their pins and broke the slew
  limit at the top. The partition's outputs now get port buffers. Its inputs
  get none, so each comparator input reaches its samplers directly.
- The first scan orders made quarter-period scan links in functional timing
  (-1.59 ns between partitions at the top) and ended a chain on a sampler,
  the first stage of a synchronizer. Chains now run through phases 3, 2, 1
  and 0, each phase-3 and phase-0 sampler directly ahead of its own retiming
  register, and each chain starts on the inverted scan clock.
- The top missed by 0.11 ns on the sequencer's ``ROWS_DONE`` counter with
  design repair alone. A setup repair pass after design repair cleared it.

The top's utilization, counted as in *Column ADC back end: plan*, section Top
size (standard cells, SRAMs and PLL over the core less the partitions and the
notch), is 46.9% against 52%. The top has 3,350 cells where 20,000 were expected, and the
strips that set the height (280 um for the PLL, 480 um of SRAMs, the 80 um
channel and the partitions) leave about 80 um too much. This stays open in
``signoff/pending``.

This run did not check hold (ideal clocks), routing or the partition's
timing views, which come from the placed partition without a clock tree.

.. image:: images/cadc_part_place.png
.. image:: images/cadc_top_place.png
