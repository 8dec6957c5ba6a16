route-14: the routing stage of cts-15 on scaled layer parasitics
================================================================

The global-route stage of route-13 (same database, cts-15; six threads on
cores 8 to 13, 2,552 s, 4.3 GB) with one change in a scratch copy of
``flow/settings.tcl``: the resistance and capacitance of M2 to M7 from
``setRC.tcl`` scaled by 1.1, which calib-1 found to bring the global-route
estimate of signoff-3's routed database to within 5.3 ns of its
extraction's TNS. ``flow/route.tcl`` now applies the
same scale in the routing stage; with it, the stage on cts-15's database
reads -55.27 ps on the scaled figures, as here.

Both routing stages read on both scales (``estimate_parasitics
-global_routing`` on each stage's final database, slow corner alone):

==========================  =====================  =====================
Figure                      route-13 (repair on    route-14 (repair on
                            the nominal scale)     the 1.1 scale)
==========================  =====================  =====================
After the first route, 1.1  not measured           -66.92 ps, -30.82 ns
End, nominal scale          -50.93 ps, -5.59 ns    -41.16 ps, -5.50 ns
End, 1.1 scale              -80.61 ps, -31.39 ns   -55.27 ps, -14.49 ns
Largest legalization move   2.7 um                 7.9 um
Slew pins after the stage   146                    205
==========================  =====================  =====================

Repairing on the scaled figures leaves the database 25 ps and 17 ns better
on the scale that stands nearer the extraction, and 10 ps better on the
nominal one, at the cost of more cells moved and more slew pins on the
scaled estimate. Whether the extraction of its detailed route follows has
not been measured: that needs a detailed route (2.5 hours) of its own.
