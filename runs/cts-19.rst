cts-19: a larger hold margin on scan inputs behind critical registers
=====================================================================

The hold misses that stay after the ECO are scan inputs: a path from one
flop's output straight to the next flop's ``SI``, such as
``u_control.u_scan.s3_q[111]`` to ``u_control.u_fetch.tag_q[2549]/SI``
(-14.3 ps at FF in signoff-6). The ECO fixes hold by giving a cell of the
path its slower twin where setup leaves 25 ps, but such a path has no cell
besides its launching register, and that register launches near-critical
setup paths, which the ECO gives their faster twins instead.

The tree stage (``flow/cts.tcl``) now finds, after its second hold repair,
the scan inputs whose chain predecessor (through any buffers) has less than
75 ps of setup slack at SS at its output, and repairs hold on those alone
with a 25 ps margin; every other endpoint is false for that one repair.
Their setup has the whole cycle, so the delay cells cost no setup.

Trial on the placement of signoff-7's release run (``flow/cts.tcl`` of this
commit, seven threads on cores 8 to 14, 1,344 s, 3.0 GB), against that
run's own tree stage (cts-18's flow, reproduced to the picosecond):

========================================  =============  =================
Figure, end of the stage                  signoff-7      this flow
========================================  =============  =================
Setup at SS (placement parasitics)        -23.63 ps      -23.63 ps
TNS at SS                                 -0.181 ns      -0.194 ns
Hold at SS                                +15.17 ps      +15.17 ps
Scan inputs chosen                        none           741
Hold buffers of that repair               none           487
Design area                               29,903 um2     29,952 um2
========================================  =============  =================

Of the 645 scan inputs whose predecessor has less than 75 ps of setup
slack at the end of the release run's stage, 456 had less than 25 ps of
hold slack at FF in functional mode (3 below 5 ps); in this flow 6 do (2
between 10 and 15 ps, 4 between 20 and 25 ps), after the legalization and
the sessions that follow. Scan inputs in all with less than 30 ps at FF:
14,937 and 14,451. A margin of 25 ps on every scan input was tried first
and stopped: 14,334 of the 17,630 were below it.

Not yet routed: whether the margin covers what routing and the ECO take is
judged only by the next release run.
