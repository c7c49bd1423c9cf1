Top clock trees, last slew faults and port skew
===============================================

Runs: ``make all`` after each change, on 8 threads, with the top's
sign-off groups clocks, crossings, electrical and slack on the result, and
the whole sign-off of the top on the first of these layouts. The changes
were judged one at a time, and each line below names what a run showed.

Buffer clock slew. The buffer clock's tree reaches 1,057 registers over the
whole die from the divider beside the PLL. Its upper cells drove long wires
around the SRAMs (0.57 ns at a tree input at ss), and a clkbuf_4 that the
tree builder picked drove 588 um down an SRAM gap (0.51 ns).

======================================================  ==============================================
Trial                                                   Result
======================================================  ==============================================
A buffer at least every 300 um                          Trees of 13 and 15 levels, 4 ns of latency
Tree cells limited to 35% of their load limit           Latency back to 2.6 ns from the tap, two
                                                        tree inputs at 0.51 ns
Tree cells with loads over 250 um made clkbuf_16        One miss left, leaves 1.5 mm apart
Buffers after the tree on clock wires over 600 um       Slew clean, but the buffer clock spread over
                                                        1.49 ns, and port skew failed in func
A buffer at least every 800 um, with the two above      Slew clean, buffer clock spread 0.46 ns
======================================================  ==============================================

The ECO round now also makes the driver of any net that is still over the
slew limit a size 16 buffer, clock nets included, which repair leaves
alone. Rerouted nets in the 50 um lanes beside the PLL keep-out detoured by
half a millimetre (slews of 1.45 ns after three rounds), and the lanes are
now 70 um.

Port skew in test. In shift and capture every register runs on the scan
clock, and the port registers of all domains are judged together. The
buffer clock mux passes the scan clock around the divider, so the
``clk_buf`` registers came 1.9 ns before the ``clk_ph0`` registers, which
keep their delay towards the partitions::

   port_skew/shift/ss_100C_1v60/clk_scan: 1.2354 ns (at most 1.2),
   u_seq.ramp_code[8]$_DFF_PP0_/CLK at 5.174, mean 3.939

Delay cells on the mux's scan clock input alone, matched to the buffer
clock's functional latency, overshot (ramp DAC registers 1.30 ns before the
mean). Matched to the top's ``clk_ph0`` registers in shift, the delay
brings all port registers together in test and leaves functional timing as
it was.

Crossing. With the top's own scan segment after ``u_part3``, the scan
inputs reach ``u_part0``'s first scan flop directly, and sign-off listed
that link as a crossing without an entry. It carries data only in shift,
where the scan clock is the only clock, and it is now listed as such for
functional mode.
