route-13: the routing stage of cts-15
=====================================

The global-route stage (``ROUTE_STEP=global``, ``flow/route.tcl`` of
72ee384) on cts-15's database, six threads on cores 8 to 13 beside the
release run's detailed route (2,591 s, 4.3 GB). Against the same stage in
the release run of signoff-3, whose tree had the seven SLVT buffers of
cts-15's record:

================================  ==================  ==================
Figure                            signoff-3's stage   route-13
================================  ==================  ==================
Setup after the first route       -40.93 ps           -44.01 ps
TNS after the first route         -4.11 ns            -5.63 ns
Largest legalization move         3.2 um              2.7 um
Setup after the stage (WNS)       -37.35 ps           -50.93 ps
TNS after the stage               -1.77 ns            -5.59 ns
Overflow                          0                   0
Wire length                       1,485,176 um        1,486,731 um
Pins over the slew limit          61                  146
================================  ==================  ==================

With the tree as built, the worst paths capture at registers that the tree
clocks early, from registers that it clocks late::

   u_datapath.u_copy.m_lit_amount[0] -> u_datapath.u_near_hist.out_tdata[93]
     launch 380.94 ps, capture 335.79 ps                    -50.93 slack
   u_control.u_fetch.commit_q[6] -> u_control.u_fetch.state_q[334]
     launch 381.41 ps, capture 314.83 ps                    -36.19 slack

The SLVT branch had acted as skew that the repair chose for the paths
launched below it; without it the routing stage leaves 13.6 ps more WNS
and 3.8 ns more TNS to the ECO. The tree's own spread between gated and
ungated registers (-35.9 to +52.2 ps at SS over all gated registers) is
what these paths meet. The change of cts-15 is kept, because the port
window is a limit and the skew that the repair made was not controlled;
the paths above are the next work on the tree.
