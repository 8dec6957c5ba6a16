route-16: a second design repair after the routing stage's full route
=====================================================================

The routing stage of 37f45e5 repairs on the first global routes, then
legalizes and routes every net again (route-11). On route-14's database
205 pins broke the slew limit after that route, on the 1.1 scale. In a
scratch run of the same stage (cts-15's database, with a second
``repair_design`` on placement parasitics after the setup repair), the
pins over the limit on the global routes were counted:

==========================================  ======
Point in the stage (1.1 scale)              Pins
==========================================  ======
After the first design repair               0 (74 nets repaired, 140 buffers)
After the setup repair                      29 (138 buffers removed)
Second design repair, placement parasitics  29 (nothing found)
After legalization and the full route       205 (35 nets)
==========================================  ======

So the full route gives some nets longer or higher-resistance routes than
the first one, and the setup repair takes out buffers that the design
repair had put in (its unbuffering move). A second design repair with the
global-route parasitics before legalization stopped on GRT-0183 (heap
underflow in the incremental maze route) in that scratch run.

Two trials on route-14's saved database (``route/global.odb``, after its
full route), a scratch script that loads it with the 1.1 scale, runs
``repair_design`` on the global routes, ``detailed_placement`` and a full
global route as the stage does, four threads on cores 8 to 11:

==========================  ===============  ===============  ===============
Figure (1.1 scale)          route-14         repair, no       repair, 10%
                                             margin           slew margin
==========================  ===============  ===============  ===============
Nets repaired (buffers)     n/a              35 (58)          78 (144)
Largest legalization move   7.9 um           7.6 um           23.5 um
Slew pins after the route   205              39               12
Setup (ps)                  -55.27           -54.75           -57.23
TNS (ns)                    -14.61           -14.27           -15.25
Time                        n/a              719 s            620 s
==========================  ===============  ===============  ===============

No GRT-0183 on the loaded routes. The 10% margin is taken into
``flow/route.tcl`` after the stage's full route, with a further
legalization and full route, since the extraction adds to the global
routes' capacitance (calib-1) and signoff-3 found 256 pins where its
global routes showed 61. Which cell moved 23.5 um was not read.
