route-17: the routing stage with a second design repair
=======================================================

The routing stage of ``flow/route.tcl`` in this commit (route-16's second
design repair with a 10% slew margin after the full route, then
legalization and a further full route) on cts-17's database, four threads
on cores 8 to 11 beside the release run's detailed route, 3,402 s, 4.3 GB.
Figures on the 1.1 scale:

==========================================  ============  ============
Point in the stage                          route-14      route-17
==========================================  ============  ============
After the first global route                -66.92 ps     -77.76 ps
After repair, legalization, full route      -55.27 ps     -49.53 ps
TNS there                                   -14.61 ns     -15.13 ns
Slew pins there                             205           105
After the second repair and full route      n/a           -51.42 ps
TNS there                                   n/a           -14.82 ns
Slew pins there                             n/a           33
Largest legalization move                   7.9 um        5.9 um, then
                                                          23.5 um
==========================================  ============  ============

cts-17 differs from cts-15 by three hold buffers, and its first global
route came out 10.8 ps worse; the stage ends 3.9 ps better than route-14
with 33 slew pins instead of 205. The worst slew pin, 396 ps at
``u_near_hist.slot_data[0][136]/SI``, and the enable pins of the copies of
clock gate ``_122227_`` (351 ps) were left by both design repairs.
