Runs
====

One line per run that reached a stage worth recording. Figures are at
ss_100C_1v60 with 5% derate, from the flow's own reports unless the record
says otherwise. Before the clock tree, clocks are ideal and hold is not
repaired, so the hold column is given only from the clock tree on.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
   * - `First synthesis <01-first-synthesis.rst>`_
     - f6cfceb
     - cadc_part
     - synthesis
     - --
     - --
     - --
     - --
     - --
     - 18,272 cells, 196,587 um2
   * - `First synthesis <01-first-synthesis.rst>`_
     - f6cfceb
     - cadc_top
     - synthesis
     - --
     - --
     - --
     - --
     - --
     - 3,350 cells with 13 macros
   * - `First placement <02-first-placement.rst>`_
     - f6cfceb
     - cadc_part
     - placement
     - +0.225
     - 0
     - not yet
     - --
     - --
     - 24,434 cells, 58.4%
   * - `First placement <02-first-placement.rst>`_
     - f6cfceb
     - cadc_top
     - placement
     - +0.196
     - 0
     - not yet
     - --
     - --
     - 34,005 cells, 46.9%
   * - `Bench and mutants <03-bench-mutants.rst>`_
     - a601d02
     - both
     - bench, coverage, mutants
     - --
     - --
     - --
     - --
     - --
     - 4 top and 1 partition survivors
   * - `Top utilization <04-top-utilization.rst>`_
     - d9c6697
     - cadc_top
     - placement (3 floorplans)
     - +0.196 / +0.150 / --
     - 0
     - --
     - --
     - --
     - 46.9%, 49.8%, 51.1%
   * - `Clock trees and routing <05-clock-trees-routing.rst>`_
     - 2f2e7d8
     - both
     - GDS
     - +0.45 / +0.45
     - 0
     - +0.06 / +0.12
     - 0
     - 0
     - 63% part, 47.2% top
   * - `Clock trees and routing <05-clock-trees-routing.rst>`_
     - efdb58d
     - both
     - GDS, sign-off
     - +0.24 / +0.74
     - 0
     - +0.08 / +0.09
     - 0
     - 0
     - 63.8% part, 47.3% top
   * - `Whole sign-off <06-signoff.rst>`_
     - efdb58d
     - both
     - sign-off
     - +0.261 / +0.735
     - 0
     - +0.064 / +0.089
     - 0
     - 0
     - part PASS, top FAIL
   * - `Top floorplan at 52% <07-top-floorplan.rst>`_
     - a26d432
     - cadc_top
     - GDS, sign-off groups
     - -0.116
     - -0.116
     - +0.13
     - 0
     - 0
     - 52.8% placed, 53.4% routed
   * - `Partition phase 0 logic tree <08-partition-phase0-tree.rst>`_
     - 1229545
     - cadc_part
     - GDS, sign-off groups
     - +0.257
     - 0
     - +0.122
     - 0
     - 0
     - clk_ph0 skew 1.20 ns
   * - `Phase matching and skew <09-phase-and-skew.rst>`_
     - 68a02d9
     - both
     - checks
     - --
     - --
     - --
     - 0
     - 0
     - phase 0.386 to 0.431 ns, skew 1.697 ns
   * - `Top closure <10-top-closure.rst>`_
     - c3d2955
     - cadc_top
     - GDS, sign-off groups
     - +0.76
     - 0
     - +0.12
     - 0
     - 0
     - clocks, electrical pass
   * - `Release 1.0 <11-release.rst>`_
     - 3fd7cfa
     - both
     - sign-off, release
     - +0.256 / +0.761
     - 0
     - +0.117 / +0.117
     - 0
     - 0
     - PASS both levels; phase, skew open
   * - `Phase trim after routing <12-phase-trim.rst>`_
     - 49b487d
     - cadc_top
     - GDS, checks
     - +0.77
     - 0
     - +0.12
     - 0
     - 0
     - phase 0.358 / 0.360 ns (two builds), skew 1.954 ns
   * - `Release 1.1 <13-release-1-1.rst>`_
     - 5d9f775
     - both
     - sign-off, release
     - +0.256 / +0.781
     - 0
     - +0.117 / +0.124
     - 0
     - 0
     - PASS both levels; phase met, skew open
   * - `Inverting phase muxes <14-inverting-phase-mux.rst>`_
     - 8f3c850 + change
     - cadc_top
     - GDS, checks, sign-off
     - +0.43
     - 0
     - +0.12
     - 0
     - 0
     - phase 0.343 ns, skew 1.767 ns
   * - `Release 1.2 <15-release-1-2.rst>`_
     - d3dc025
     - both
     - sign-off, release
     - +0.256 / +0.431
     - 0
     - +0.117 / +0.116
     - 0
     - 0
     - PASS both levels; phase met with 57 ps, skew open
   * - `Broadcast fences and the top register tree <16-broadcast-fences.rst>`_
     - d45f6c8 + change
     - cadc_top
     - GDS, checks (14 trials)
     - +0.23 (trial 11)
     - 0
     - +0.10
     - 0
     - --
     - not taken; skew 1.650 ns with 48 clock slew misses (trial 11), 2.0 to 2.1 ns with the tree builder's register tree
   * - `Release 1.3 <17-release-1-3.rst>`_
     - 2c7ffc2
     - both
     - sign-off, release
     - +0.256 / +0.431
     - 0
     - +0.117 / +0.116
     - 0
     - 0
     - PASS both levels; layout of release 1.2; skew open
   * - `Top register tree by script <18-top-register-tree.rst>`_
     - f5661d9, d89b2ab, e62166c
     - cadc_top
     - GDS, checks, sign-off (4 trials)
     - +0.77
     - 0
     - +0.09
     - 0
     - 1 (npc.2), mended
     - skew 1.620 ns, phase 0.334 ns (trial 17); clock checks fail in trial 15
   * - `Release 1.4 <19-release-1-4.rst>`_
     - e62166c
     - both
     - sign-off, release
     - +0.256 / +0.766
     - 0
     - +0.117 / +0.087
     - 0
     - 0
     - PASS both levels; phase met with 66 ps; skew open at 1.619 ns
   * - `Sampler entry and logic roots at the pin <20-sampler-entry.rst>`_
     - d9e3989
     - both
     - clock stage (4 trials), GDS, checks, sign-off (3 top trials)
     - +0.263 / +1.146
     - 0
     - +0.092 / +0.136
     - 0
     - 0
     - skew 0.699 ns, phase 0.373 ns (trial g); record moved
   * - `Release 1.5 <21-release-1-5.rst>`_
     - d9e3989
     - both
     - sign-off, release
     - +0.263 / +1.146
     - 0
     - +0.092 / +0.136
     - 0
     - 0
     - PASS both levels and every check; skew 0.699 ns; phase met with 27 ps
   * - `Broadcast registers on buffers of their own <22-broadcast-clock-buffers.rst>`_
     - 0516b06
     - cadc_top
     - clock stage (2 trials), GDS, checks, sign-off
     - +1.156
     - 0
     - +0.136
     - 0
     - 0
     - top share on rd_addr and rd_en +0.26 and +0.31 ns
   * - `Release 1.6 <23-release-1-6.rst>`_
     - 0516b06
     - both
     - sign-off, release
     - +0.263 / +1.156
     - 0
     - +0.092 / +0.136
     - 0
     - 0
     - PASS both levels and every check; every port share met
   * - `Inverting roots and nodes in the phase trunks <24-inverting-trunk-nodes.rst>`_
     - ff8f7e5
     - cadc_top
     - clock stage (5 trials), GDS, checks, sign-off
     - +1.151
     - 0
     - +0.134
     - 0
     - 0
     - phase sum 0.334 ns, 66 ps of margin; skew 0.682 ns; rd_addr share +0.01 ns
   * - `Release 1.7 <25-release-1-7.rst>`_
     - ff8f7e5
     - both
     - sign-off, release
     - +0.263 / +1.151
     - 0
     - +0.092 / +0.134
     - 0
     - 0
     - PASS both levels and every check; phase met with 66 ps; skew 0.682 ns
   * - `Scan enable window <26-scan-enable-window.rst>`_
     - ff8f7e5
     - both, flat
     - flat timing check in shift and capture
     - --
     - --
     - --
     - --
     - --
     - scan_en window 0 to 10 ns after the falling scan_clk edge: setup +2.524 ns (ss), hold +0.635 ns (ff)
   * - `Buffer clock depth and the phase 0 pin's antenna margin <27-buffer-clock-depth-and-ph0-pin-antenna.rst>`_
     - ff8f7e5
     - cadc_top (d5: both)
     - clock tree (d1, d2, d5: GDS and checks)
     - --
     - --
     - --
     - 0
     - --
     - six trials, none adopted: clk_buf tree 6 to 9 levels moves the rd_addr share from +0.7 to -0.6 ns; ph0 pin met3 antenna ratio 331 of 400 lets the router move the trunk off its layers (phase 0.362 ns in d1)
   * - `Buffer clock tree by script <28-buffer-clock-tree-by-script.rst>`_
     - 0d7d28d
     - cadc_top (integrated: both)
     - GDS, port budgets (trials 1 to 8 at the clock stage or final views)
     - +0.26 / +1.13
     - 0
     - +0.11 / +0.10
     - 0
     - 0
     - clk_buf tree of 6 levels and a leaf, broadcast branch; rd_addr share +1.51 ns (+1.21 ns with the divider cells of release 1.7), rd_en +1.79 ns; 700 hold cells against 833
   * - `Spare cells and phase pin diodes <29-spare-cells-and-phase-pin-diodes.rst>`_
     - 0d7d28d
     - both
     - GDS, layout checks, partial sign-off
     - +0.26 / +1.13
     - 0
     - +0.11 / +0.10
     - 0
     - 0
     - 81 and 98 spares (0.33% and 0.34% of cells); every abstract input pin at 29% of an antenna limit at most; no trunk wire off its layers; phase 0.376 ns at the route stage, 0.337 ns final
   * - `Release 1.8 <30-release-1-8.rst>`_
     - 9825722
     - both
     - sign-off, release
     - +0.261 / +1.128
     - 0
     - +0.106 / +0.098
     - 0
     - 0
     - PASS both levels and every check; phase 0.337 ns (63 ps margin), 0.376 ns at the route stage; skew 0.742 ns; every port share at least +0.74 ns; power 137.5 mW
   * - `SET_BUSY ECO on release 1.8's top <31-set-busy-eco.rst>`_
     - c7380e2
     - cadc_top_eco
     - ECO route, final views, GDS, partial sign-off
     - +1.13
     - 0
     - +0.10
     - 0
     - 0
     - 2 spares and a tie pin, 8 nets rerouted on met1 to met3, no cell added or moved; first trial missed the slew limit by 8 ps at ss
   * - `Release 1.9 <32-release-1-9.rst>`_
     - 3bad3f2
     - cadc_part, cadc_top, cadc_top_eco
     - sign-off, release
     - +0.261 / +1.128 / +1.128
     - 0
     - +0.106 / +0.098 / +0.098
     - 0
     - 0
     - PASS for all three and every check on both tops; release 1.8 rebuilt checksum for checksum; ECO: 0 cells changed, 8 nets rerouted, via3 to met5 held
   * - `Release 1.9 with each SRAM at 3 mW <33-sram-power-3mw.rst>`_
     - e5d7304
     - cadc_part, cadc_top, cadc_top_eco
     - sign-off, release
     - +0.261 / +1.128 / +1.128
     - 0
     - +0.106 / +0.098 / +0.098
     - 0
     - 0
     - PASS for all three and every check on both tops with the top's limits counting each SRAM at 3 mW; power 143.0 mW (137.5 before), VDD drop 0.320% (0.317% before), VDDA 0.36% unchanged
