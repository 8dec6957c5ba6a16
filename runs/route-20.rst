route-20: the routing stage on the tree of cts-20
=================================================

The routing stage of d9b954b (that of a33d019: the second design repair
without ``-resistance_aware``, then a new session from ``repaired2.odb``)
on the tree database of cts-20, seven threads on cores 8 to 14, beside the
detailed route of signoff-7; 2,605 s, 4.3 GB. Figures at SS on the layer
figures scaled by 1.1, against signoff-7's own routing stage (a33d019, the
tree of cts-19, eight threads, 2,660 s):

===================================  ==============  ==============
Point in the stage                   signoff-7       route-20
===================================  ==============  ==============
After the first global route         -65.62 ps       -71.67 ps
After legalization                   -29.11, -3.52   -31.34, -2.52
Slew pins after that full route      94              140
After the second design repair       -28.67, -2.57   -32.42, -1.83
Slew pins after it                   24              59
End of the stage                     -34.21, -2.62   -32.42, -1.85
Slew pins at the end                 0               0
Design area                          30,042 um2      30,039 um2
===================================  ==============  ==============

(WNS in ps, TNS in ns.) Neither session hit GRT-0183; in the trial from
the first attempt's ``repaired.odb`` the ``global2`` session ran alone to
its end as well (800 s).

The stage ends 1.8 ps and 0.77 ns better with the third delay buffer. The
worst path of route-20 is no longer a reset path: ``u_copy.head[84]`` to
``u_copy.row[5]``, 33 cells, launched at 424.8 ps and captured at 346.8 ps,
so 78 ps of clock skew stand against it (less 12.9 ps of reconvergence).
The worst of signoff-7's stage, ``u_copy.m_lit_amount[5]`` to
``u_near_hist.out_tdata[104]`` (-34.21 ps), ends in a 28 fF wire with a
127 ps slew at the register. Skew moves on the global routes, where these
arrivals are known, are the next step; not yet written.
