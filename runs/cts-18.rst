cts-18: useful skew at the leaf delay buffers
=============================================

The tree stage of this commit (``flow/cts.tcl``) moves registers one leaf
delay buffer up or down their clock path after the first setup repair:
earlier where their outputs fail setup and their data input has room,
later where the data input fails and the outputs have room; port registers
only within 30 ps of the mean at SS. The port-register search moved from
``flow/clock_report.tcl`` into ``flow/ports.tcl``, which both read.

Trials on the placement of signoff-6's release run, seven threads on cores
8 to 14, figures of the stage's last session (SS alone, placement
parasitics):

==========================  ==========  =========  =======================
Trial                       Setup (ps)  TNS (ns)   Moves, pass 1 + pass 2
==========================  ==========  =========  =======================
cts-17 (no moves)           -18.20      -0.72      none
b1: port registers kept     -18.21      -0.67      53 earlier, 77 later
b2: port window 25 ps       -22.53      -0.29      59 earlier, 364 later
b3: port window 30 ps       -23.63      -0.18      66 earlier, 339 later
==========================  ==========  =========  =======================

b3 is the flow. Its worst paths at the tree run from ``rst_n`` (budget 470
ps, a reset buffer tree of about 340 ps) to the fetch unit's ``state_q``.
Port registers of b3 at SS: -28.9 to +34.6 ps from the mean (cts-15: -23.2
to +35.0); clock slew at most 51.9 ps at SS. The first hold repair put in
1,427 hold buffers (cts-17: 4,463), for the same area.

route-19, the routing stage on b3 (seven threads, 2,165 s to the error
below, then from ``repaired.odb``): after legalization -30.0 ps and TNS
-2.73 ns on the 1.1 scale (route-17: -49.5 ps, -15.1 ns); at the end of
the stage -29.7 ps, TNS -2.58 ns and no slew pin (route-18: -51.4 ps,
-14.8 ns). The first attempt stopped in the second design repair on
GRT-0183 (heap underflow in the router's 3D maze search on net24921); the
routing stage now catches that error and goes on with the full route that
follows. The rerun from ``repaired.odb`` did not meet it. Not yet
detail-routed.
