Broadcast fences and the top register tree
==========================================

Runs: ``make top-final`` in a second build folder on commit d45f6c8 with the
changes below, on 8 threads and later on 4 beside the release build of run 17, each
followed by ``make check-phase check-skew``, and the port budget table from
the flat run of the last trial with the clock branch (``make
build/cadc_top/handoff/ports.json`` and ``flow/scripts/port_budgets.py``).
The partition was not changed. Fourteen trials, none taken. The one fix that
stays is the divider search of trial 3, in commit 2c7ffc2, which leaves the
release layout unchanged.

Cause
-----

Two open items lead back to the top's ``clk_ph0`` and ``clk_buf`` registers.
The top overruns its share of the partition budget on ``rd_addr`` (-1.60 ns)
and ``rd_en`` (-0.71 ns) in release 1.2. The broadcast units' read address
registers stood 1.1 mm from partition 0's pins (placement pulled the units
of partitions 0 and 1 together at x = 1,750 um, towards the row buffer),
and on the buffer clock tree they came 2.2 ns after the partition's
registers::

   u_bcast0.rd_addr[3]$_DFF_PP0_/CLK    5.660 ns (clk_buf, ss)
   u_part0/rd_addr_q[3]$_DFF_P_/CLK     3.424 ns (clk_ph0, ss)
   rebuffer5309..5311, 1.1 mm to the pin  1.88 ns

Skew within ``clk_ph0`` is set at the top by the tree builder's tree for
the top's other ``clk_ph0`` registers, whose latest register
(``u_seq.line_drops_gray[14]``, 3.835 ns) comes 0.16 ns after the
partition's latest (a shadow register, 3.680 ns).

Trials
------

Each unit's ten registers went into an exclusive fence under its
partition's command pins (floorplan), and their ``clk_buf`` pins onto a
branch of their own from the buffer clock mux: a clkbuf_16 beside the mux,
one per side at the central gap, one between each pair of partitions, and a
clkbuf_4 per unit, joined to the mux once the tree is built so that the
tree builder does not balance it with the other registers.

============  ==================================================  ==========  ==========  ==========  ========
Trial         Change                                              Phase sum,  Skew, ss    Setup, ss   Routed
                                                                  ss (ns)     (ns)        (ns)
============  ==================================================  ==========  ==========  ==========  ========
Release 1.2   --                                                  0.343       1.767       +0.431      yes
1             Fences at the partition edge, branch 5 rows above   0.352       1.808       +0.40       yes
              the channel centre
2             Fences 14 rows below the partition, branch 12 rows  --          --          --          overflow
              below the centre
3             Rows 6 um clear of the SRAMs' pin edges             --          --          --          stopped
4             Divider search over 12 cells                        0.335       2.074       +0.77       yes
5             Retiming registers on the broadcast taps            0.337       2.121       --          yes
6             Retiming registers in the fences                    0.331       2.011       --          yes
7             One clkbuf_16 per fence, no tree below it; a root   --          --          --          CTS only
              at the centre of the other top registers
8             One clkbuf_16 per fence; other registers as in      0.334       2.125       +0.02       yes
              release 1.2
9             Top register tree by script, four children a node   0.331       3.094       -0.84       yes
10            Three children a node, clkbuf_16 tap                0.335       4.226       -2.09       yes
11            Halved by count to groups of 24                     0.331       1.650       +0.23       yes
12            Halved to groups of 24 within 150 um                0.359       4.846       -0.28       yes
13            Box halved at its middle four times, equal depth    0.332       2.988       -0.73       yes
14            Leaves of 24 within 150 um bins, halved by count    0.330       4.596       -0.44       yes
              at equal depth, tapped from the left root's wire
============  ==================================================  ==========  ==========  ==========  ========

Trial 1. The wires into each fence ran along the partition edge, beside
the last leg of the phase 0 trunk to partitions 0 to 2, and added 30 fF of
coupling to it (``clk_ph0_u_part2``: 0.088 to 0.120 pF in the SPEF, 0.042 pF
of it coupling to the fences' input nets). The fences moved 14 rows down.

Trial 2. Global routing ended with one overflow at SRAM 1's read data
edge (GRT-0116, 222% at 1,463 to 1,490 um, 345 to 373 um). Repair buffers
stood 2 um from the pin column, and a read data net of SRAM 0 that crossed
over SRAM 1 dropped to met3 in the same global cell as the pins' exits.
Release 1.2 has the same spot at 176%. Cutting the rows 6 um from both pin
edges of every SRAM (trial 3) moved the tightest spot to the inner gap of
the next pair (193%) with no overflow.

Trial 3. Placement repair had put four inverters between the divider
register and the buffer clock mux, and the clock stage stopped with no
divider found within the four cells that it searched. The search now goes
over up to twelve cells (commit 2c7ffc2).

Trials 4 to 8. With the fences and the branch, the top met its share on
every partition port (trial 8, flat run at ss in func mode):

==================  ===============  ===============
Port                Top (release     Top (trial 8)
                    1.2)
==================  ===============  ===============
``rd_addr[5:0]``    -1.60            +0.70
``rd_en``           -0.71            +1.59
``win_cmd[2:0]``    +1.93            +2.62
``rd_data[31:0]``   +2.95            +3.13
==================  ===============  ===============

But the tree builder's tree for the other top ``clk_ph0`` registers came
0.63 to 0.79 ns after the partitions in every one of these builds, against
0.37 ns in release 1.2, and the skew grew to 2.0 to 2.1 ns. The register
set and its spread were about the same (``u_seq`` over x = 657 to 2,074 um
and y = 44 to 680 um), and the tree had eight to ten levels, some of them
single buffers in a chain. Under a tap at a partition pin the tree
builder gave a fence of 35 registers eight levels, seven of them single
buffers, and 1.2 ns (trial 5), so trial 7 drove each fence from one
clkbuf_16 at its centre, which then matched its partition to within 0.06 ns.

Trials 9 to 12 built the other registers' tree by script. With four or
three children a node and the nodes in x order, the upper nets spanned up
to 1.5 mm and 0.39 to 0.77 pF, over the 0.5 ns slew limit, and the ECO
round strung chains of single clkbuf_16 onto them (up to six in a row),
which made the setup and skew figures above. Halving the registers along
the longer side of their box to groups of 24 (trial 11) matched the
partitions at the clock stage (-0.03 ns) and gave the lowest skew of any
build, 1.650 ns, but one group of 24 spread widely and its leaf drove
0.87 ns of slew into 23 clock pins, which the ECO round did not mend
(48 slew misses left). Adding a span limit of 150 um to the groups (trial
12) made the halving deep and uneven where registers are sparse: the
outlying line start synchronizer sat nine levels down and behind another
chain, at 6.79 ns. Halving the box at its middle instead, four times
everywhere (trial 13), kept every register equally deep but loaded the
leaves of the dense parts with up to 40 registers: 0.38 ns of clock pin
slew at ss and 0.25 ns at tt, against the 0.15 ns limit at tt, and the
tree came 0.5 ns after the partitions at the clock stage. Trial 14 kept
the leaves small and compact (18 leaves in 150 um bins, at most 24
registers each) and took phase 0 from the left root's wire, which passes
over the registers at 0.96 ns, with matched clkbuf_16 loads on the other
phases' wires. Its five levels of halving came 0.64 ns after the
partitions at the clock stage, and after routing a branch again carried a
chain from the ECO round (latest register 6.51 ns).

What was not done
-----------------

No trial was signed off, nor timed flat in every mode. The trials that
routed but were not taken were judged on the flow's final report and the
phase and skew checks alone.

The fences, the branch and the row clearance at the SRAM pin edges work as
intended, and the port budgets close with them. They are not taken alone,
because every trial that had them also rebuilt the top's register tree
from a new placement, and that tree came 0.26 to 0.42 ns later than in
release 1.2. A register tree that matches the partitions by construction
is still wanted: trial 11 shows that it brings the skew to about 1.65 ns
and keeps the phase sum at 0.331 ns. It needs leaf groups that are both
compact and alike in size, which neither halving gave, and branches whose
wires stay under about 1 mm so that the ECO round leaves them alone.
