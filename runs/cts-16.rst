cts-16: a 15 ps hold margin in the tree stage
=============================================

signoff-3 and signoff-4 missed hold at FF by 7.4 ps after routing, with the
tree stage's hold repair at a 5 ps margin (cts-15 ended at +2.8 ps). This
run is the tree stage of ``flow/cts.tcl`` with every hold repair at a
15 ps margin (and the mode-shift hold session of the next commit), on the
release run of 6464825's placement, which is cts-15's to the picosecond;
three threads on cores 12 to 14, 2,070 s, 3.0 GB. Not in the flow.

=====================================  ===============  ===============
Figure                                 cts-15 (5 ps)    cts-16 (15 ps)
=====================================  ===============  ===============
Endpoints under the margin, first      4,342            12,854
repair
Hold buffers, first repair             4,463            4,486 (stopped:
                                                        RSZ-0064)
Setup after the first round (ps)       -18.19           -86.44
Setup at SS alone, end of stage (ps)   -18.20           -86.86
TNS at SS alone, end of stage (ns)     -0.72            -26.98
Hold, fast corner alone, end (ps)      +2.8             +18.7
=====================================  ===============  ===============

With the larger margin the repair reached its limit after about as many
buffers and left the paths it had worked on without setup room: the second
setup repair recovered only to -86.4 ps. The margin stays at 5 ps; the ECO
slows cells of the hold paths that fail after routing instead (eco-4).

The mode-shift hold session (TT and FF, ``CTS_STEP=shift``) ran on this
database: 10 endpoints under the 15 ps margin before it, 10 hold buffers,
worst hold +11.0 to +15.0 ps in that mode.
