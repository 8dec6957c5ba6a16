signoff-9: the release run of fc919b0 (release 1.0)
===================================================

A clean clone of fc919b0 in its own folder, with the specification's lock
beside it, and ``make signoff THREADS=8 CPUS=0-7 SIGNOFF_FLAGS=--record``,
from 01:28 to 06:27 (about 5.0 hours), nothing else on cores 0 to 7. The
commit differs from 9e88b01, whose run is signoff-8, only in the finish
step (supply pins of dont_touch instances joined, L20) and in records, so
every stage up to the ECO reproduced signoff-8 to the picosecond.

=======================  ==========  ========  ========================================
Stage                    Time (s)    Peak      Result
=======================  ==========  ========  ========================================
Synthesis                110         0.5 GB    92,265 cells
Floorplan, scan, grid    78          0.9 GB
Placement                1,196       2.8 GB
Tree                     1,486       3.0 GB    -9.60 ps, TNS -0.140 ns at SS
Routing stage            2,552       4.3 GB    -29.44 ps, TNS -1.82 ns, no slew pin
                                               (1.1 scale)
Detailed route           6,674       38.0 GB   0 markers after 14 passes (64,218 after
                                               the first); 1,267,198 um, 1,590,866 vias;
                                               24 idle clock delay buffers taken out
ECO (swap, apply)        1,077, 37   17.3 GB   -79.98 ps on the extraction, 8 slew pins;
                                               2,599 swaps: -18.52 ps, TNS -0.111 ns,
                                               hold within ``clk`` -11.35 ps
Finish, GDS              258         5.7 GB    282 supply pins joined past dont_touch
Views                    about 500   2.6 GB    five sessions, one a corner or mode
Sign-off                 3,409                 SIGNOFF OPEN
Own checks               about 480             all pass
=======================  ==========  ========  ========================================

Sign-off
--------

``SIGNOFF OPEN fhc (not signed off): 26 passed; open: slack, electrical``
(summary in ``signoff-9.txt``, the worst paths in ``signoff-9-paths.txt``).
The grid check, which failed signoff-8, passes (7 of 7). Every other check
that passed in signoff-6 passes again: lock, size, design, structure,
bench, crossings, equiv, coverage, grid, placement, mutants, gatesim, rtl,
lvs, drc, parasitics, corners, macros, power, exceptions, constrained,
clocks, sdc, ir, routing and goals.

==========================  ==================================================
Figure                      signoff-9
==========================  ==================================================
Setup, func, SS             -18.5 ps on 12 of 39,375 endpoints (TNS -0.068 ns)
Setup, TT and FF            +104.7 ps, +158.6 ps
Hold, func                  FF -11.4 ps (35 endpoints), TT -5.2 ps (3), SS +2.7 ps
Hold, shift                 FF -11.4 ps (71 endpoints), TT -5.2 ps (5), SS +1.0 ps
Slew                        8 pins over 320 ps at every corner and mode, worst
                            372 ps at FF; no capacitance miss
Port register spread        SS 42.9, TT 32.4, FF 26.6 ps (limit 46.875)
Clock slew at registers     42.5 ps at TT (limit 60)
Mean clock arrival          SS 337.4, TT 254.5, FF 207.7 ps (``clk``)
Static drop                 VDD 2.20% (15.4 mV) at ``u_tags_high``; VSS 2.37%
                            (16.6 mV) at ``clkbuf_6_6_0_clk``
Power, workload, TT         117.6 mW, 89.3 mW of it in the macros
Cells, utilization          112,080 standard cells; 57.6%; SLVT 10.0%
==========================  ==================================================

The worst setup path runs from ``u_fetch.slot_state_q[1]`` through 34
cells, all SLVT, to ``u_fetch.choose_line_q[3]``; both registers are
clocked within 1 ps of each other, so the path is logic and wire:
``_109881_`` (NAND2x1) drives 12.6 fF with a 151 ps slew, a cell that a
threshold swap cannot make stronger. The worst hold path is a scan
connection with no cell between the registers: ``u_scan.s3_q[111]``,
clocked at 185.0 ps at FF behind the leaf delay buffer
``clock_delay_182``, feeds ``u_fetch.tag_q[2549]/SI``, clocked at 236.3 ps
behind a clock gate. The eight slew pins are the scan-enable inputs of
eight of the clock-gate copies ``_145966__copy_11`` to ``_19``, at the far
end of one BUFx24 net that
spans about 80 um; the routing stage's design repair reads them under
the limit on its own estimate of that net.

The project's own checks on the final database passed: ``check-scan`` (16
chains of 1,101 to 1,102 flops shift bit-exactly, 17,630 flops, 372 s of
simulation), ``check-xprop`` (no control output X or Z after reset, on the
synthesized netlist), ``check-vt`` (SLVT 10.0% of 112,080 cells) and
``check-floorplan-final`` (all pass).

The bench on the final netlist (the sign-off's ``gatesim`` runs of
``test=workload``, four seeds): 32.00 B/cycle near, 9.13 to 9.16 B/cycle
far, near copy latency 9 cycles, far-hit latency 9 cycles, as on the RTL.

Views read
----------

The package that ``make views`` wrote in this run was read file by file:
``MANIFEST.txt`` names fc919b0 and the final database and states that the
models are estimates; the LEF has SIZE 285.12 by 190.08, 1,412 pins (1,410
signal pins and VDD and VSS on the 39 M9 straps of each net), obstructions
over M5 to M9 everywhere and over M1 to M4 outside the keep-out from
104.048 to 124.048 um; ``pins.txt`` gives the same spans by edge as
signoff-4; ``straps.txt`` M8 and M9 straps of 2.0 um every 7.2 um, 26 and
39 a net; ``keepout.txt`` no shape on M1 to M4 or V1 to V4 inside it;
``scan_chains.txt`` 14 chains of 1,102 and 2 inverting chains of 1,101,
17,630 flops, 2,081 clock gates in no chain; ``clocks_*.txt`` the mean
arrival from an ideal edge at the pin, 313.9 ps (``clk``) and 321.9 ps
(``cfg_clk``) at SS, 240.3 and 245.2 at TT, 198.2 and 200.9 at FF; the
Liberty models have area 54,195.61, nominal voltage 0.63 V at SS, and
clock-tree paths of ``clk`` rising from 255.4 to 363.6 ps at SS, 197.3
to 283.5 ps at TT and 163.6 to 238.4 ps at FF; ``macros.txt`` the 14
macros with master, corner and orientation (the tags in the north-west,
the line-cache ways at x 185.6 um). The netlist's module header, the SPEF
header (IEEE 1481-1999, OpenROAD) and the head of ``fhc_func.sdc``
(``create_clock`` of 937.5 ps, ``cfg_clk`` generated with edges 1 2 5,
2,818 port delays) were read; the netlist, SPEF, GDS and database were
otherwise opened only by the sign-off's and the views' own sessions.

Whether this closes the release: the package is complete and matches the
run, and the block is not signed off, since slack and electrical stay
open (``signoff/pending``).
