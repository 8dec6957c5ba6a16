route-15: a slew margin for the routing stage's repair
======================================================

The routing stage of 37f45e5 (layer figures scaled by 1.1) on cts-15's
database, with one change in a scratch copy of ``flow/route.tcl``:
``repair_design -slew_margin 15``, since the extraction of signoff-3's
routed database found 256 slew pins where its global routes showed 61
(calib-1 gives the capacitance behind it). Eight threads on cores 0 to 7,
2,294 s, 4.3 GB. Not in the flow.

==========================  ====================  ====================
Figure (1.1 scale)          route-14              route-15
==========================  ====================  ====================
Slew misses found           not recorded          178 (326 buffers)
Largest legalization move   7.9 um                23.5 um
Setup after the stage       -55.27 ps             -58.67 ps
TNS after the stage         -14.49 ns             -14.56 ns
Slew pins after the stage   205                   98
==========================  ====================  ====================

The margin halves the slew pins on the scaled estimate for 3.4 ps of WNS,
but the added buffers lengthen the largest legalization move from 7.9 to
23.5 um, the kind of move that cost setup in route-7 (L4). Where the moved
cells went was not read in this session; the change waits for that.
