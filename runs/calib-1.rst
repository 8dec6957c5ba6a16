calib-1: global-route parasitics against the extraction
=======================================================

A measurement on signoff-3's routed database (its global-route guides
are kept in the database), the slow corner alone, mode ``flow``, four
threads on cores 8 to 11. It asks why the routing stage's repair saw
-37.4 ps where the extraction gives -85.2 ps (eco-2).

Wire capacitance of every 37th signal net, ``report_net`` on the
global-route estimate and on the extraction (2,994 nets):

==================  =====  ===========================  ====================
Estimate (fF)       Nets   Median ratio extracted/est.  Ratio of the sums
==================  =====  ===========================  ====================
below 1             2,014  0.63
1 to 3              459    1.02
3 to 10             375    1.12
10 and above        146    1.11                         1.102
1 and above         980                                 1.095
==================  =====  ===========================  ====================

The worst extracted path (``m_low_select[3]`` to ``out_tdata[109]``) on
both parasitics:

=================================  ==============  ==============
Figure                             Global routes   Extraction
=================================  ==============  ==============
Slack                              -8.44 ps        -85.21 ps
Data path, launch clock to D       885.3 ps        952.2 ps
Launch / capture clock             359.1 / 329.6   348.4 / 313.3
Wire capacitance, ``net28475``     19.2 fF         24.8 fF
Wire capacitance, ``net23851``     6.4 fF          8.0 fF
Wire capacitance, ``net15593``     21.2 fF         25.3 fF
=================================  ==============  ==============

The whole database on the global routes with the layer resistance and
capacitance of ``setRC.tcl`` on M2 to M7 scaled:

==================  ===========  ===========
R, C scale          WNS (ps)     TNS (ns)
==================  ===========  ===========
1.0, 1.0            -37.09       -1.69
1.0, 1.1            -51.09       -15.82
1.1, 1.1            -53.26       -20.75
1.0, 1.2            -84.04       -61.44
1.2, 1.2            -90.41       -86.50
Extraction          -85.21       -26.04
==================  ===========  ===========

Wire capacitance explains most of the gap: the global-route estimate is
about 10% low on nets above 1 fF, and 20 to 30% low on the long nets of
the worst path, which run through the densest region. A uniform scale
does not reproduce both figures; 1.1 on both reaches the extraction's TNS
within 5.3 ns and its WNS within 32 ps. Not yet used in the flow: the
next step is to repair on global routes with the layer figures scaled
(and to check the tree's balance, since the clock nets use the same
layers), then compare against the extraction of that route.
