cts-20: a third leaf delay buffer for useful skew
=================================================

After the tree of the release run of 6041da1 (cts-18's flow) the worst
setup paths ran from ``rst_n`` (budget 470 ps from the mean arrival)
through the reset's six buffer levels to the fetch unit's ``state_q`` bits:
-23.63 ps on ``state_q[54]``. That register already hung behind a second
leaf delay buffer (``clock_delay_254_second``), moved there by the useful
skew step, and still came at 343.7 ps against a mean of 396.6 ps, since its
branch (``clkbuf_1_1_0_clk`` down to ``clkbuf_leaf_503_clk``) is early.
Its outputs had 100.9 ps of setup slack. The useful-skew step could not
move it later, because a second delay buffer was its last level.

The step (``flow/cts.tcl``) now has a third level: a register behind a
second delay buffer whose data input fails while its outputs have room
moves to a third buffer, a copy placed among the registers that it takes,
and one behind a third moves back to the second when its outputs fail.

Trial on the placement of signoff-7's release run, with ``flow/cts.tcl`` of
this commit (seven threads on cores 8 to 14, 1,407 s, 3.0 GB), against the
tree stage of that run (a33d019, cts-19's flow):

==========================================  ============  ============
Figure, end of the stage                    a33d019       this flow
==========================================  ============  ============
Setup at SS (placement parasitics)          -23.63 ps     -9.60 ps
TNS at SS                                   -0.194 ns     -0.140 ns
Hold at SS                                  +15.17 ps     +15.87 ps
Useful skew, pass 1: earlier, later         65, 325       65, 402
Delay buffers added by the step             95            119
Scan inputs of the hold margin (cts-19)     741           694
Their hold buffers                          487           429
First hold repair, buffers                  1,427         1,432
Design area                                 29,952 um2    29,953 um2
==========================================  ============  ============

The worst paths still end at ``state_q`` bits from ``rst_n`` (-9.60 ps on
``state_q[78]``, at 355.4 ps), now ones that the step left where they were.
Not yet routed.
