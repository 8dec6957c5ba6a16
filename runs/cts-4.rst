cts-4: delay chains shortened by script, repair, legalization failed
====================================================================

On the placed database of place-4 (RTL b78d2e6), the tree stage now gives
each macro clock pin a twin of the nearest leaf buffer, and shortens the
tree builder's delay chains by the registers' mean latencies. A first try
(cts-3) took the buffers out from the upstream end of a chain and stopped
with a corrupted Tcl variable (``can't read "inpnect"``) after the first
chain. They now go from the far end, so that no pin that moves to another
net belongs to a buffer that is removed later::

   Delay chain at delaybuf_34_clk: 17 buffers, registers 338.5 ps late, 14 taken out
   Delay chain at delaybuf_34_clk: 3 buffers, registers 89.4 ps late, 3 taken out
   Delay chain at delaybuf_0_cfg_clk: 2 buffers, registers 31.7 ps late, 1 taken out
   Delay chain at delaybuf_62_clk: 2 buffers, registers 26.7 ps late, 1 taken out

The ``cfg_clk`` registers then arrive between 486 and 517 ps at SS, within
the spread of the ``clk`` registers (412 to 542 ps). Repair then ran::

   [INFO RSZ-0094] Found 4376 endpoints with setup violations.
       final | ... |  -201.475 |   -27616.4 |  -111431.4 |   3442 | _167981_/ENA
   [INFO RSZ-0046] Found 12713 endpoints with hold violations.
       final |      21 |   17327 |            0 |    +4.3% | -73.068 | -16244.427 | u_regs.sequences_q[17]$_SDFF_PP0_/SI
   [ERROR DPL-0036] Detailed placement failed.

Most hold misses are scan paths from one flop's output to the next flop's
scan input, between branches of the tree that differ by up to 130 ps. The
17,327 hold buffers crowd the chains through the fetch unit's slot
registers, and legalization could not place 595 cells within its default
reach of 500 sites and 100 rows. The stage now writes the repaired
database before legalization and gives ``detailed_placement`` a reach of
1,500 sites and 300 rows, and the hold margin went from 10 to 5 ps.

The run was not repeated on this RTL, since commit 0083182 replaced it
(place-5); cts-5 runs on that placement.

=====================  ==========  ===========
Figure (SS, FF hold)   After tree  After repair
=====================  ==========  ===========
WNS setup (ps)         -234        -201
WNS hold (ps)          -292        -73
Hold buffers           0           17,327
=====================  ==========  ===========
