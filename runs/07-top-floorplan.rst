Top floorplan at 52%, extraction and top slew
=============================================

Runs: ``make top-gds`` of the working tree that became commits cf0214e to
a26d432, on 8 threads, each against the same routed partition. The
project's phase and skew checks ran on each final layout, and
``signoff run signoff/cadc_top.toml --only
lock,design,rtl,equiv,macros,slack,clocks,electrical,structure`` on the
last two layouts.

The stacked floorplan of the first pass (280 um bottom strip, SRAM row,
80 um channel, partitions, 30 um strip) was sized for 255,000 um² of top
cells, and synthesis gave about 120,000. Trimming strips within that stack
reached 51.1% at best (run 04). The new floorplan moves the PLL into a
central gap of the SRAM row, its keep-out still reaching the bottom edge for
``VDDA`` and ``VSSA``, and keeps only a 100 um bottom strip for the
formatter, register port and row buffer control. The die height then comes
from the 52% formula of *Column ADC back end: plan* (section Top size),
1,150.56 um, and the channel takes
what is left (162 um).

==========================================  ==================  ==================
Figure                                      Before (06)         After
==========================================  ==================  ==================
Die (um)                                    4,608 x 1,245.76    4,608 x 1,150.56
Die area (um²), goal 5,310,000              5,740,462           5,301,780
Utilization, placed / routed                46.9% / 47.3%       52.8% / 53.4%
Phase trunk, PLL pin to partition pin (ss)  about 1.9 ns        1.70 ns
==========================================  ==================  ==================

Three faults were met on the way, in this order.

Slew faults that the flow did not see. Sign-off found 33 pins over the
0.5 ns limit at ss on the first-pass top, and the flow's ECO round found
none. Extracting sign-off's own exported DEF with the router and with
OpenROAD, both with the kit's max rules, gave the same total capacitance
(143.8 and 143.6 pF over the 3,975 nets above 5 fF), but net by net the
router's figure was 0.67 to 1.35 times OpenROAD's, and OpenROAD's matched
sign-off's SPEF exactly. The ECO round and the final views now extract with
OpenROAD from the stage's DEF, one corner per process. The first ECO round
on the new floorplan then saw 94 to 174 slew or load misses instead of 0.

Detours in the lanes beside the PLL. With 30 um lanes between the SRAMs and
the keep-out, the ECO round's rerouted nets went around through the inner
SRAM gaps and the channel, and left slews of 2.81 ns::

   load_slew9783/A    0.50    2.81   -2.31 (VIOLATED)
   load_slew9782/X    0.50    2.78   -2.28 (VIOLATED)

One of them, 93 um long as placed, was routed over about 1.5 mm. The lanes
carry the read data of the two SRAMs beside the PLL and all traffic between
the halves of the bottom strip. They are now 50 um, the end and outer gaps
gave up 10 um each, and no slew fault was left over 0.52 ns. That one
(0.52 ns) was a net from the central gap to an SRAM's write edge that
detours around the macro. The ECO repair now keeps 10% of the slew limit in
hand and runs up to three rounds, and it ends with no miss.

Clock slew. The buffer clock's upper levels drove long wires (0.57 ns at a
``clk_buf`` tree input), the scan clock port drove the test muxes over
300 um (0.54 ns), and the divider's clock pin on the phase 0 rising wire saw
162 ps at tt. The tree builder now places a buffer at least every 300 um,
the scan clock gets a buffer beside its port, and the divider one of its
own. The clock report lists the worst clock pin slew in every mode and
corner, 0.18 ns at ss and 0.12 ns at tt.

Phase matching moved with the trunk's wiring rule:

==============================================  =======================  ==========
Trunk nets (new floorplan)                      Worst sum at ss (ns)     Insertion
==============================================  =======================  ==========
No rule                                         0.418 (mismatch 0.084)   2.5 ns
Double width, triple spacing                    0.394 (mismatch 0.045)   2.7 ns
Triple spacing                                  0.386 (mismatch 0.044)   2.6 ns
==============================================  =======================  ==========

At ff the sum is 0.19 to 0.20 ns in all three. The spacing rule keeps each
phase's neighbours alike, and the double width cost 0.15 ns of insertion.

On the last layout (commit a26d432) the sign-off groups lock, design,
structure, equiv, rtl, macros, electrical and clocks pass, so the top's slew and
equivalence misses of run 06 are gone. Slack fails at one endpoint::

   setup/func/ss_100C_1v60: -0.11571 ns, u_seq.done_black[11]$_DFFE_PP0P_/Q
   to u_rowbuf.rd_retimed[3][30]$_DFF_P_/SCD

That scan link carries 3.2 ns of hold delay and its two ends are 0.74 ns
apart in clock arrival, because the top's own ``clk_ph0`` registers are
delayed towards the partitions' mean insertion, which the gated registers
set. The partition's new ``clk_ph0`` tree (run 08) lowers that mean, and
the top is rebuilt against it there.

DRC, LVS, IR and the rest of sign-off were not run here. They run in the
whole sign-off of the release build.
