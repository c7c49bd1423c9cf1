Phase matching and skew over both levels
=========================================

Runs: ``make top-gds`` in the main build and in a second build folder for
trials, each followed by ``make check-phase check-skew`` (flat timing of
both final netlists with their extracted parasitics), between commits
a26d432 and the release. The trunk breakdown comes from a flat session that
reports the clock arrival at each trunk cell.

Where the phase insertion goes, at ss on the build with the new partition
tree and its clkbuf_8 branch (PLL pin to sampler, phase 1, partition 2,
column 0):

=============================================  ==========
Segment                                        ns
=============================================  ==========
PLL pin to the test mux output                 0.40
Rising buffer and the wire to the roots        0.38
Root (clkbuf_16, 1,152 um to the node)         0.51
Node (clkbuf_16, 576 um to the partition pin)  0.47
Partition pin, half spine and sampler leaf     0.87
Total                                          2.63
=============================================  ==========

The four phases are built alike, but each trunk stage adds up to 0.03 ns
of difference between phases at one partition, from placement legalization
and from the neighbours of each routed net. Added over three top stages
and the partition, the mismatch at a column reached 0.04 to 0.09 ns:

=========================================================  ===============  ==============
Build                                                      Worst sum, ss    Worst mismatch
=========================================================  ===============  ==============
a26d432, first-pass partition tree, spacing rule on trunk  0.386            0.044
New partition tree (clkbuf_16 branch), trial build         0.423            0.076
Mux driving the rising wire itself (mux2_8), trial build   0.49 (note)      0.15
New partition tree (clkbuf_8 branch)                       0.431            0.090
=========================================================  ===============  ==============

The mux trial's sum is computed from the trunk report at partition 2
(phase 0 at 2.67 ns, phase 3 at 2.51 ns), and the check itself was not run
on that build. At ff every checked build passes with 0.19 to 0.22 ns. Three attempts at the top
aimed at the mismatch or the insertion, each from its cause:

- A wiring rule on the trunk nets. Double width and triple spacing cut the
  worst mismatch from 0.084 to 0.045 ns but added 0.15 ns of insertion
  (0.394 ns). Triple spacing alone gave 0.386 ns (run 07).
- Removing the rising buffer, so that the test mux (mux2_8) drives the
  rising wire. It saved 0.13 ns of insertion, but the divider and register
  taps on the phase 0 wire then slowed phase 0 by 0.05 to 0.08 ns against
  the others, and the sum got worse. Not taken.
- Matching the phase 0 partition pin load. The partition's phase 0 branch
  loads its pin more than the other phases load theirs, and the top's node
  buffer sees that load. A clkbuf_16 branch left phase 0 up to 76 ps late
  at the top and a clkbuf_8 branch up to 90 ps early at another partition,
  so the branch size moves the sum without removing the spread.

The 50 ps margin that closure aimed for is not reached, and at ss the sum
moves between 0.386 and 0.431 ns from build to build against 0.4 ns. What
would remove the spread is a trunk placed and routed as one bundle by
script (pre-routed wires or a post-route trim of each node), which these
runs did not build. The miss stands in ``signoff/pending`` with the figure
of the release build.

Skew within ``clk_ph0`` over both levels fell from 2.225 ns (run 06) to
1.697 ns at ss with derate. The partition's own spread is 1.20 to 1.31 ns
(run 08), and the top's registers and broadcast units are now balanced to
the partitions' mean insertion instead of the old gated-register mean. Its
misses are the partition's, and they stay in ``signoff/pending`` too.
