signoff-5: the release run of 6464825
=====================================

A clean clone of 6464825 in ``/var/cache/fhc-work/rel``, with the
specification's lock beside it, and ``make signoff THREADS=8 CPUS=0-7
SIGNOFF_FLAGS=--record``. The first whole run of the tree stage with the
clock buffers kept from repair (cts-15) and the routing stage that repairs
on layer figures scaled by 1.1 (route-14). Before its ECO began, the clone
was brought to ea18311, which changes only ``flow/eco.tcl`` (eco-4) and
run records, so the ECO is that of eco-4; the stages before it are those
of 6464825. Make was held for ten minutes between the tree stage and the
routing stage while a scratch run was read; nothing was rebuilt for it.
The sign-off summary is in ``signoff-5.txt``; ``runs/signoff.csv`` holds
its figures.

==========================  ===========  ==========  ======================
Stage                       Time (s)     Peak (GB)   Result
==========================  ===========  ==========  ======================
Synthesis to power grid     147          0.9         as before
Placement                   970          2.8         as before
Tree                        1,101        3.0         cts-15 to the picosecond
Routing stage (global)      2,698        4.3         route-14's figures
Detailed route              6,710        37.9        no marker after 9 passes
ECO (swaps, apply)          1,147, 41    18.7        3,606 swaps
Final database              314          4.5
Sign-off                    2,773                    SIGNOFF OPEN, 26 pass
==========================  ===========  ==========  ======================

The ECO read -89.3 ps (TNS -18.2 ns) and 168 slew pins on the extraction,
against -55.3 ps on the scaled global routes of the same placement
(route-14): the scaled figures still read the worst paths 34 ps too well.
Its setup passes reached -42.6 ps (3,251, 227, 46, 17, 16 and 10 cells),
two launching registers took SLVT (TNS -4.03 to -3.95 ns), and its hold
passes, within clk at FF on the flow's mode, slowed 37 cells and took the
failing endpoints from 45 to 19, the worst staying at -12.4 ps.

Sign-off::

   OPEN  electrical   7 of 13 items passed, 1109 s
   OPEN  slack        30 of 36 items passed, 1114 s
   PASS  clocks       13 of 13 items passed, 2256 s
   PASS  ir           2 of 2 items passed, 2336 s
   PASS  routing      5 of 5 items passed, 2773 s
   SIGNOFF OPEN fhc (not signed off): 26 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

===========================  ====================  ====================
Figure                       signoff-4             signoff-5
===========================  ====================  ====================
Setup at SS / TT / FF        -32.2 / +94.5 /       -42.6 / +92.9 /
(func, ps)                   +141.5                +146.6
Setup endpoints failing, SS  92 (TNS -0.93 ns)     282 (TNS -3.95 ns)
Hold at FF, func / shift     -7.4 / -7.4 ps (46,   -12.4 / -12.4 ps (19,
                             84 endpoints)         65 endpoints)
Hold at TT, func / shift     met / -2.3 ps         -5.0 / -5.3 ps
Hold at SS, shift            met                   -0.6 ps (1 endpoint)
Slew pins at SS / TT / FF    259 / 59 / 93         153 / 94 / 98
Port skew at SS              46.58 ps              31.94 ps
Clock slew                   42.3 ps               41.0 ps
Static drop, worst rail      2.37%                 2.35%
Power, leakage               116.8, 2.15 mW        116.8, 2.14 mW
SLVT share                   12.6%                 11.6%
Standard cells               111,241               111,352
===========================  ====================  ====================

The tree as built (cts-15) brings the port skew from 46.58 to 31.94 ps.
Setup is worse: the five worst paths in the report all start at
``u_fetch.commit_q[6]`` and end at the fetch unit's ``state_q``
registers. On the worst, the launching register is clocked at 366.7 ps
and the capturing one at 302.4 ps, so 64.3 ps of skew (11.3 ps of it
given back as reconvergence pessimism) stand against a path that misses
by 42.6 ps. Neither register is behind a clock gate: ``commit_q[6]``
hangs on leaf ``clkbuf_leaf_84_clk`` behind two leaf delay buffers
(``clock_delay_37`` and ``clock_delay_37_second``, 50.1 ps between them),
``state_q[198]`` on ``clkbuf_leaf_498_clk`` behind one
(``clock_delay_249``, 24.1 ps). The two clock paths part at the root
buffer, so the 5% derate of the late launch and the early capture acts
on nearly all of their 300 to 370 ps, and reconvergence gives back only
11.3 ps. With the derates divided out (launch 366.7/1.05, capture
302.4/0.95), about 31 ps of the 64.3 ps are nominal skew and 22 ps,
net of that credit, the derate.

A scratch session on this run's final database (SS alone, its SPEF, mode
``func``) read the late clock arrival at the 19,711 register clock pins
(mean 360.3 ps), grouped by what drives them:

=============================  =========  ========================
Leaf driver                    Registers  From the mean (ps)
=============================  =========  ========================
Clock gate                     15,349     -32.0 to +42.7, mean +5.2
Second leaf delay buffer       381        -12.5 to +11.1, mean +0.1
First leaf delay buffer        1,805      -26.3 to +14.0, mean -9.2
Other (leaf buffers, the       2,176      -111.7 to +0.2, mean -28.7
register block's tree)
=============================  =========  ========================

The second delay buffers of cts-14 centre their registers on the mean
after routing; the registers behind one delay buffer come early, and
``state_q[198]`` is among the earliest of them. The worst hold miss is a scan input
(``u_scan.s3_q[111]`` to ``u_fetch.tag_q[2549]/SI``, capture clock 46 ps
late) whose launching register has no setup room for the ECO's slower
twin; mode ``shift`` also misses at the register block's input
``s_axil_rready`` at SS and TT, which the tree stage's shift session of
d2865b8 now repairs before routing (cts-17). The slew pins are still
mostly the scan-enable pins of clock-gate copies and long nets that the
routing stage's final full route moved (L13); the routing stage of
77ed2cb ends with none on its global routes (route-18). The project's
own checks all passed::

   PASS: 16 chains of 1101 to 1102 flops shift bit-exactly and hold all 17630 flops
   PASS: no control output is X or Z after reset
   PASS: SLVT cells are 11.6% of the standard cells, at most 35%
   Floorplan check: all passed
