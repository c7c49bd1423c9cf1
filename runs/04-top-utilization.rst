Top utilization against 52%
===========================

Runs: ``make top-place`` in a clean checkout at commit d9c6697, once as
committed and twice with the strip heights of ``flow/cadc_top/settings.tcl``
changed by hand for the trial (the trials were not committed).

*Column ADC back end: plan* (section Top size) counts standard cells, SRAMs
and the PLL over the top's core less the partitions and the notch. The SRAMs and the PLL alone are
1,575,700 um2, and the top's own cells add only about 120,000 um2, because
synthesis gave 3,350 cells where the estimate was 20,000. The die width is
fixed by the columns, so only the heights of the strips can move.

=======================================  ===========  =========  ==========  ==========
Trial                                    Bottom (um)  Channel    Top strip   Placed
=======================================  ===========  =========  ==========  ==========
Plan (committed)                         280          80         30          46.9%
Channel and top strip cut                280          40         20          49.8%
Also the bottom strip cut                260          40         20          51.1%
=======================================  ===========  =========  ==========  ==========

Each trial placed with no negative slack. The first cut halves the channel
that carries the four H-trees, the broadcast and read-data registers and the
SRAM write buses. The second also cuts the bottom strip, and with it the
40 um band between the PLL keep-out and the SRAM row shrinks to 20 um. That
band is the one place of the top where global routing overflowed (see the
routing record), so we do not take it. None of the trials reaches 52% at
placement, and none adds logic or area to get there.

The top stays at the plan's strips, with 46.9% placed and 47.2% routed, and
the miss stands in ``signoff/pending`` as ``floorplan.cadc_top.utilization``.
