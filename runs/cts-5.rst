cts-5: clock tree on the place-5 database
=========================================

The clock tree stage of cts-4, with a hold margin of 5 ps and a wider reach
for legalization, on the placed database of place-5 (RTL 0083182, setup
-7.6 ps with ideal clocks, 102,311 cells). The tree builder's chains were
shortened as in cts-4::

   Delay chain at delaybuf_43_clk: 18 buffers, registers 343.2 ps late, 14 taken out
   Delay chain at delaybuf_43_clk: 4 buffers, registers 96.5 ps late, 4 taken out
   Delay chain at delaybuf_70_clk: 1 buffers, registers 37.8 ps late, 1 taken out
   Delay chain at delaybuf_76_clk: 1 buffers, registers 32.8 ps late, 1 taken out

Setup repair took the tree's -214 ps to -143 ps, mostly by threshold swaps
(3,851 cells resized). Every remaining setup miss over 100 ps ends at the
enable of a clock gate, whose clock comes from the gate tree, about 200 ps
before the registers. Hold repair then inserted 22,040 buffers, nearly all
on scan paths between branches of the tree::

   [INFO RSZ-0094] Found 3145 endpoints with setup violations.
       final | ... | -143.159 |   -11888.6 |   -35176.0 |   1697 | _157811_/ENA
   [INFO RSZ-0046] Found 9625 endpoints with hold violations.
       final |      82 |   22040 |            0 |    +5.6% | -50.292 | -7646.573 | ...g_half[0].u_macro.g_256x128.u_macro/wd_in[18]

Legalization placed every cell this time, but moved some up to 95 um and
raised the wire length by 18%. With that, and with eight hold buffers in
series on the line cache's write data (the same gates carry the short and
the long path), setup fell back::

   worst slack max -344.44
   worst slack min -241.81
   tns max -119380.50
   Design area 30639 um^2 59% utilization.

The worst path runs from ``u_line_cache.pending_low`` through a BUFx2 with
24 loads (300 ps slew) and eight hold buffers into a line-cache macro's
write data. The -242 ps of hold is the fast-corner check of paths into
``cfg_clk`` registers, which the flow leaves to sign-off (see cts-2).
Routing went on from here, since a complete first pass came first.

======================  ==========  ==============  ============
Figure (SS, FF hold)    After tree  After repair    After legal.
======================  ==========  ==============  ============
WNS setup (ps)          -214        -143            -344
TNS setup (ns)          -102        -35             -119
WNS hold (ps)           -263        -50 (repaired)  -242
Cells                   about 105k  127,199         127,199
Area (um2)                                          30,639
======================  ==========  ==============  ============
