signoff-2: whole sign-off of the first routed database
======================================================

The first sign-off run on a detail-routed database: route-5 (the frozen
RTL 03d2f9e on the floorplan of 44d93df) with no ECO, since eco-1 was
stopped in its reroute. ``finish.tcl`` and ``stream.py`` built the final
database, netlist, SPEF and GDS from route-5's database in a folder of its
own, and the whole sign-off ran on it in both modes at every corner::

   signoff run signoff/fhc.toml -D build=build/fhc-n --record --out build/signoff-2 -j 7

The scripts were those of 638ed2d. The run took 75 minutes, most of it in
the routing check, and ended::

   SIGNOFF FAIL fhc (not signed off): 14 passed; failed: gatesim, rtl, power, lvs,
   corners, parasitics, sdc, constrained, exceptions, record; open: routing, ir,
   slack, clocks, electrical

``runs/signoff-2.txt`` has the check lines, ``runs/signoff-2-paths.txt``
the worst setup and hold paths, and ``runs/signoff.csv`` the run's figures
(power 116.4 mW, 1,365,140 um of wire).

Passed: lock, size, design, structure, bench, coverage, placement, equiv,
grid, crossings, macros, drc (on 116 of the die's 580 windows, with
83,669 markers in the 18 rules that stock blocks break too, which it does
not judge), mutants, and in substance also
rtl, lvs, gatesim, power, parasitics, corners, sdc, constrained and
exceptions, which fail only on their pending rows, now removed, as is
record's. Routing found no open net, no short and no wire outside the die;
its only markers are the router's two M4 spacing markers of route-5. The
project's own checks on the final database: the scan shift simulation
passes (16 chains of 1,101 or 1,102 flops, all 17,630, with 2,086 clock
gates), SLVT is 5.6% of 111,063 cells, and no control output is unknown
after reset.

Open:

========================  =============================================  ===============================================
Check                     Figure                                         Cause
========================  =============================================  ===============================================
setup, func               -471 ps SS, -241 ps TT, -182 ps FF;            fill-register enables through an OR3 and an
                          5,199 endpoints at SS                          OAI21 that route-4's legalization moved into
                                                                         the cache channel (208 and 317 ps)
hold, both modes          -59 ps SS, -66 ps TT, -70 ps FF;               a clock leaf buffer 135 ps late at FF behind a
                          756 endpoints at FF in func                    54.7 fF net, at the fetch unit's slot registers
clock port skew           104 ps at SS (at most 46.9) on 383 of 2,784    the same late leaves: slot registers clocked at
                          port registers                                 452 ps against a mean of 348 ps
clock slew                110.8 ps at TT (at most 60) on 11 ROB pins
slew, capacitance         1,213 pins over 320 ps at SS (worst 0.96 ns);  no ECO
                          3 hold delay cells over 23.0 fF
static drop               VDD 3.60% at the tag macro ``u_tags_high``;    for VDD, the top 30 um of the block has no
                          VSS 3.55% at the literal macro ``g_ring[1]``   bump row (last at 157.8 um); VSS not traced
routing                   two M4 spacing markers                         abutted cache macros (route-5)
========================  =============================================  ===============================================

In the whole run VSS drop was not judged: six source points of the
configuration (the third point of each top VSS bump, at 188.2 um) lay
beyond the M9 straps, which end at 187.93 um. With them at 187.8 um, a
second run of the drop check alone (``--only ir --out build/signoff-2-ir``)
read 3.55% on VSS.

The worst hold path shows where the late clock comes from: the nets from
``clkbuf_6_62_0_clk`` and ``clkbuf_6_63_0_clk`` to their leaf buffers carry
52.5 and 54.7 fF, and the capturing register's leaf arrives 135 ps after
its parent at FF, against 59 ps for the launching one. The port-skew
registers are probably behind the same leaves; that was not traced. In
the final database ``clkbuf_6_63_0_clk`` stands at (195.1, 183.1) um, in
the band of rows above the cache, and drives leaf buffers from x 233 to
278 um along that band and into the cache channel (the late leaf at
(245.2, 168.8)), so the tree's branch runs about 85 um east along the
north edge.

The tree stage already leaves these registers late. On cts-8's database,
at SS with placement parasitics, the mean arrival that the port budgets
count from is 345.6 ps, and the slot registers behind ``clkbuf_leaf_577``,
``_578`` and ``_583`` are clocked at 415 to 431 ps: 72 to 86 ps through the
leaf buffer and its net, and 39 to 41 ps through the clock-gate copy. The
tree is built with ``-no_insertion_delay``, so it does not allow for the
gate's delay, and every port register behind a gate starts about 40 ps
late. Routing added about 20 ps more. On cts-9's database the same
registers are at 442 to 460 ps against a mean of 340.6 ps.

Hanging the gate copies higher in the tree does not help by itself. A
probe on cts-9's database moved the clock input of each of the 81 gate
copies that clock slot registers from its leaf net to the input net of
its leaf buffer, and the registers came out 85 to 100 ps later still
(seven of them at 521 to 566 ps), since the parent nets then carried all
those gates over their long wires. The tree has to be built with the
gates' delay in view, and the tree stage should report the port
registers' spread, which it does not yet do.
