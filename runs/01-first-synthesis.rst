First synthesis and the column count
====================================

Run: ``make part-synth top-synth`` at commit f6cfceb, from a clean
checkout, slow library ss_100C_1v60, registers kept, 8 threads.

The partition came out at 18,272 cells (196,587 um2), 5,770 of them
registers and 136 clock gates, for ``COLS`` = 128. The statement of work
expects about 22,000 cells per partition and lets the column count go from
72 to 128. The largest count is the one nearest to 22,000, so ``COLS`` stays
at 128 and the die keeps its 4,608 um width. The shortfall is in the column
logic itself. A column needs 8 sampling and retiming registers, a 16-bit
accumulator with its flags, a 16-bit shadow and one adder, about 140 cells,
and the estimate carried more than that.

The top came out at 3,350 cells, with the four partitions, eight SRAMs and
the PLL as 13 macros, against an estimate of 20,000. Nothing was added to
reach the estimate. The consequence is the top's utilization, which falls
short of its 52% target (see the placement record).

================  ==========  =========  ===========  ===========
Level             Cells       Registers  Clock gates  Area (um2)
================  ==========  =========  ===========  ===========
cadc_part         18,272      5,770      136          196,587
cadc_top          3,350       1,530      0            (macros aside)
================  ==========  =========  ===========  ===========

Synthesis' own timing estimate before placement repair (``wns.rpt``) read
-1.51 ns at the partition and -2.17 ns at the top. Both vanished after
placement and repair, so no RTL change was needed for them.
