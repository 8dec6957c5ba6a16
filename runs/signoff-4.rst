signoff-4: the release run's routed database with the threshold-swap ECO
========================================================================

signoff-3's build folder, with ``flow/eco.tcl``, ``Makefile`` and
``signoff/pending`` of ec01c8b checked out over 602038e (the other flow
scripts are unchanged between the two for the stages up to the detailed
route, so the routed database is that of both), and ``make signoff
THREADS=8 CPUS=0-7 SIGNOFF_FLAGS=--record``. Make rebuilt the ECO, the
final database, the views, sign-off and the project's own checks; the
specification's lock stood beside the clone this time. The sign-off
summary is in ``signoff-4.txt``; ``runs/signoff.csv`` holds its figures.

The ECO (675 s and 12.8 GB for the swaps, 34 s to apply them) repeated
eco-3 to the picosecond: 5,322 cells to SLVT, -85.2 to -32.2 ps at SS.

Sign-off::

   PASS  lock         2 of 2 items passed, 0 s
   OPEN  electrical   7 of 13 items passed, 913 s
   OPEN  slack        32 of 36 items passed, 916 s
   PASS  clocks       13 of 13 items passed, 2165 s
   PASS  ir           2 of 2 items passed, 2141 s
   PASS  routing      5 of 5 items passed, 2579 s
   SIGNOFF OPEN fhc (not signed off): 26 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

===========================  ====================  ====================
Figure                       signoff-3             signoff-4
===========================  ====================  ====================
Setup at SS / TT / FF        -85.2 / +88.7 /       -32.2 / +94.5 /
(func, ps)                   +135.5                +141.5
Setup endpoints failing, SS  1,257 (TNS -26.0 ns)  92 (TNS -0.93 ns)
Hold at FF, func / shift     -7.4 / -7.4 ps        -7.4 / -7.4 ps
Hold at TT, shift            -2.3 ps               -2.3 ps
Slew pins at SS / TT / FF    256 / 59 / 93         259 / 59 / 93
Port skew at SS              46.58 ps              46.58 ps
Static drop, worst rail      2.37%                 2.37%
Power                        116.6 mW              116.8 mW
Leakage                      2.08 mW               2.15 mW
===========================  ====================  ====================

The worst setup path is now in the fetch unit (``found`` to
``found_freed``), whose cells are already SLVT. The project's own checks all
passed::

   PASS: 16 chains of 1101 to 1102 flops shift bit-exactly and hold all 17630 flops
   PASS: no control output is X or Z after reset
   PASS: SLVT cells are 12.6% of the standard cells, at most 35%
   Floorplan check: all passed

So the routed design of the current flow misses its targets on setup at
SS by 32.2 ps on 92 endpoints, on hold by 7.4 ps, and on slew at 259
pins; every other class of the sign-off passes.
