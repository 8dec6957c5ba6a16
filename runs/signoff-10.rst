signoff-10: the layout run of the four mends (f4ad81a)
======================================================

A clean clone of f4ad81a in its own folder, with the specification's lock
beside it, and ``make finish views THREADS=8 CPUS=0-7``, started at 19:08,
nothing else on cores 0 to 7. The commit holds the RTL mends of a2118ef and
f4ad81a, the shift mode's timing of ``scan_en`` and the supply points of the
stated bump grid; the flow scripts are those of release 1.0. The sign-off
itself (``make signoff``) was to follow on the same build after a
fast-forward to the commit that records the run, which changes only the
bench and documents.

=======================  ==========  ========  ==============================================
Stage                    Time (s)    Peak      Result
=======================  ==========  ========  ==============================================
Synthesis                109         0.5 GB    92,475 cells (92,265 in signoff-9); ROB 9,754
Floorplan, scan, grid    60          0.9 GB
Placement                1,058       2.8 GB    -3.20 ps, TNS -0.009 ns (flow's constraints)
Tree                     1,487       3.0 GB    -11.91 ps, TNS -0.165 ns at SS
Routing stage            3,204       4.4 GB    -41.25 ps, TNS -4.13 ns (signoff-9: -29.44 ps,
                                               -1.82 ns)
Detailed route           12,491      38.3 GB   1 marker after the cap of 40 passes (64,131
                                               after the first); 16 idle clock delay buffers
                                               taken out
ECO (swap, apply)        889, 36     15.7 GB   -91.1 ps on the extraction, 28 slew pins;
                                               2,698 swaps: -49.1 ps, TNS -0.576 ns, hold
                                               within ``clk`` -14.7 ps (flow's figures)
Finish, GDS              250, 19     5.7 GB    in a later session, from the ECO's database
Views                    about 450   2.6 GB    seven sessions, one a corner or mode
Sign-off                 3,500                 SIGNOFF FAIL (routing, lvs); open: slack,
                                               electrical
Own checks               about 500             all pass
=======================  ==========  ========  ==============================================

The early sign-off on the global placement (``signoff run --early``) passed
its five checks: lock, placement (taps), exceptions, constrained and sdc,
with 94,220 timed endpoints and one exception.

The routing stage ends 11.8 ps worse than signoff-9's. Its worst path runs
from the near history's ``even_row_q[9]`` through the row compare of the
write-to-read forward (an XNOR and two AND5 gates) and a chain of five
placement buffers with fan-outs of 4 to 24 to ``u_copy.source_even[110]``.
The next worst (-29.7 ps) starts at the ``out_tready`` port, and a path
through the copy unit's plan stage (-28.6 ps) ends at ``row[1]``. Why the
mended RTL places these paths worse than release 1.0 was not traced.

The detailed route did not converge as signoff-9's did (0 markers after 14
passes, 6,674 s). Its markers fell to 118 after 15 passes and then to one
only at the 40th, in passes of up to ten minutes in which one region kept
one thread busy. The marker left is a short on M2 between ``_009122_`` and
``_011581_`` at (116.33, 157.75) um, just above the keep-out, and the
markers of passes 30 and 40 lie within a few microns of it, among them an
M4 short and an M3 spacing marker to the supply nets; its cause was not
traced. A marker left fails the sign-off's routing check.

The swap ECO on the extraction of the routed database took setup from
-91.1 ps to -49.1 ps (signoff-9: -80.0 to -18.5 ps) and left 28 slew pins
(signoff-9: 8), the worst the scan-enable pin of the clock-gate copy
``_146324__copy_17`` at 382.6 ps. The session stopped during the finish
stage.

Finish and sign-off
-------------------

The next session continued the same build folder from the ECO's database:
the clone was moved to 491a800, whose flow scripts for the ECO, finish and
views have the content of f4ad81a's (only the bench and documents
differ), the half-written final folder was taken away, and ``make signoff
SIGNOFF_FLAGS=--record THREADS=8 CPUS=0-7`` ran finish, GDS, views,
sign-off and the own checks (from 02:34).

``SIGNOFF FAIL fhc (not signed off): 24 passed; failed: routing, lvs; open:
slack, electrical`` (summary in ``signoff-10.txt``, the worst paths in
``signoff-10-paths.txt``). Every check that passed in signoff-9 passes
again except ``routing`` and ``lvs``: lock, size, structure, bench,
placement, design, equiv, coverage, crossings, grid, mutants, gatesim,
rtl, drc, parasitics, power, corners, ir, macros, exceptions, clocks,
constrained, sdc and goals.

==========================  ==================================================
Figure                      signoff-10
==========================  ==================================================
Setup, func, SS             -33.2 ps on 38 of 39,414 endpoints (TNS -0.418 ns),
                            from the copy unit's ``m_low_select[2]`` through a
                            BUFx2 on 24 loads (183 ps slew) to the near
                            history's ``out_tdata[81]``
Hold, func                  FF -14.7 ps (82 endpoints), TT -6.0 ps (17), SS
                            -5.8 ps (1, from the input ``scan_in[11]``)
Hold, shift                 FF -14.7 ps (82), TT -6.0 ps (17), SS -6.1 ps (1)
Slew                        9 pins over 320 ps at SS and TT, 28 at FF, in both
                            modes; worst ``_146324__copy_17/SE`` 382.6 ps at FF
Routing, LVS                the detailed route's M2 short between ``_009122_``
                            and ``_011581_`` at (116.35, 157.76) um; an M4
                            end-of-line keep-out and spacing miss between VDD
                            and ``net21599`` at (132.30, 121.76) um, which the
                            router's own check did not report
Static drop                 VDD 2.37% (16.6 mV), VSS 1.83% (12.8 mV), on the 72
                            points of each rail derived from the 50 um bump
                            grid
==========================  ==================================================

The worst hold paths are scan connections with no cell between two
registers of the reorder buffer behind different clock-gate copies (54 ps
apart at FF). The own checks pass on the final database: ``check-scan``
(16 chains of 1,102 or 1,103 flops, 17,634 flops, shifted bit-exactly),
``check-xprop``, ``check-vt`` (SLVT 9.9%) and ``check-floorplan-final``.


Sign-off with every miss listed
-------------------------------

``signoff/pending`` then listed ``routing`` and ``lvs`` beside ``slack``
and ``electrical``, each with signoff-10's figure, and ``signoff run
signoff/fhc.toml --record`` ran again on the same final database and
views in the clean clone at 3c84138 (from 05:02, 4,067 s, beside CI on
other cores): ``SIGNOFF OPEN fhc (not signed off): 24 passed; open:
routing, lvs, slack, electrical``. Every figure and every failing item is
the one of the first verdict, and ``runs/signoff.csv`` came out unchanged
(summary appended to ``signoff-10.txt``).

Reroute of the marker nets
--------------------------

``flow/reroute.tcl`` (``make reroute``) reads the swap ECO's database, which
no extraction has touched, takes the wires off the nets of the detailed
route's last markers and of ``flow/eco_reroute_nets.txt``, clears the
guides of every other net, and runs the detailed router on eight threads.
Each try spent about 6 minutes in pin access and held about 34 GB in the
first pass.

===========  =====  =================================================  ==================================
Commit       Nets   First pass                                         End
===========  =====  =================================================  ==================================
4cfc3b3      3      no marker at 10%                                   DRT-1231 before 20%:
                                                                       ``held_match_q[96]/SE``
3c84138      4      22 markers at 30%, 61 at 60 and 70%                DRT-1231 after 70%:
                                                                       ``buffer_data[221]/SE``
(retry)      5      25 at 30%, 66 at 60 and 70%, 119 at 80 and 90%     DRT-1231 after 80%:
                                                                       ``third[113]/D``
===========  =====  =================================================  ==================================

DRT-1231 is a pin without an access point, here on nets that had kept
their wires. The stage then adds the pin's net to the rerouted nets and
starts again (at most five tries), and each such net is now listed in
``flow/eco_reroute_nets.txt``. The third try was stopped at its start to
leave the memory to the sign-off below, so the reroute has not run to its
end, and the markers that its first passes report were not seen repaired.
The stage stays outside ``make signoff`` until it does.
