signoff-11: the release run of the restart mends (5b5efc9)
===========================================================

A clean clone of 5b5efc9 in its own folder, with the specification's lock
beside it, and ``make signoff THREADS=10 CPUS=0-9 SIGNOFF_FLAGS=--record``,
from 06:53, nothing else on cores 0 to 9. The commit holds the RTL mends of
cbe794e and 5b5efc9 (the restart wait and the stale commit position); the
flow scripts are those of signoff-10. Two stops on the way were mended in
the same build folder, each time after a fast-forward of the clone, and the
run went on from the stage that had stopped:

* The routing stage stopped on GRT-0183 in its first design repair
  (``net35372``). At 832e11d that repair reroutes without
  ``-resistance_aware`` and, should the error come again, goes on in a new
  session that routes every net again (L19). It came again on the same
  net, and the new session took over.
* The sign-off's ``structure`` check failed on ``wr_commit_pos[5]``, which
  the configuration still listed as unread. At c42d602 the list ends at bit
  4, and the sign-off ran again from the views (the manifest lists the
  configuration, so the hand-off step ran again too).

=======================  ==========  ========  ==============================================
Stage                    Time (s)    Peak      Result
=======================  ==========  ========  ==============================================
Synthesis                125         0.5 GB    92,401 cells (92,475 in signoff-10)
Floorplan, scan, grid    77          0.9 GB
Placement                1,169       2.8 GB    -0.44 ps (flow's constraints)
Tree                     1,419       3.1 GB    -29.07 ps, TNS -0.801 ns at SS (signoff-10:
                                               -11.91 ps)
Routing stage            3,348       4.5 GB    -73.16 ps, TNS -4.51 ns, no slew pin (1.1
                                               scale; signoff-10: -41.25 ps, -4.13 ns)
Detailed route           5,392       38.6 GB   0 markers after 14 passes (61,986 after
                                               the first); 20 idle clock delay buffers
                                               taken out
ECO (swap, apply)        751, 42     12.9 GB   -125.5 ps on the extraction, 42 slew pins;
                                               2,489 swaps: -44.5 ps, TNS -0.859 ns, hold
                                               within ``clk`` -7.43 ps (flow's figures)
Finish, GDS              239, 21     5.7 GB
Views                    about 490   2.6 GB    six sessions, one a corner or mode
Sign-off                 3,150                 SIGNOFF FAIL (routing, lvs, clocks); open:
                                               slack, electrical
Sign-off again           3,262                 SIGNOFF OPEN: slack, clocks, electrical
Own checks               about 600             all pass
=======================  ==========  ========  ==============================================

``SIGNOFF FAIL fhc (not signed off): 23 passed; failed: routing, lvs, clocks;
open: slack, electrical`` (summary in ``signoff-11.txt``). The run still
read signoff-10's ``signoff/pending``. Its routing and LVS rows named the
short of signoff-10, which this layout does not have, so both checks fail
only on the item ``nothing fails under the pending row: remove the row``;
every other item of both passes (the detailed route and the sign-off's
own routing check find no marker, and the traced GDS matches the netlist).
f861c47 takes those rows out and adds one for ``clocks``. The second
sign-off, ``signoff run signoff/fhc.toml --record`` on the same build with
that file (clone at e1250ae, cores 0 to 9, 3,262 s), gave ``SIGNOFF OPEN
fhc (not signed off): 25 passed; open: slack, clocks, electrical`` (summary
at the top of ``signoff-11.txt``). Every item that fails is the one that
the first verdict showed, with the same figure, and ``runs/signoff.csv``
holds its figures.

==========================  ==================================================
Figure                      signoff-11
==========================  ==================================================
Setup, func                 SS -26.1 ps on 38 of 39,451 endpoints (TNS
                            -0.371 ns), from the input ``wr_commit_pos[6]``
                            to ``u_fetch.commit_line_q[7]``; TT +85.6 ps,
                            FF +147.9 ps; shift +2.44 ns at SS
Hold                        FF -7.4 ps (53 endpoints), TT -5.0 ps (10), SS
                            -0.4 ps (1, from ``scan_in[9]``), in both modes
Slew                        20 pins over 320 ps at SS, 13 at TT, 23 at FF,
                            scan-enable pins of clock-gate copies, worst
                            ``_146147__copy_27/SE`` 373.6 ps at FF
Port register spread        63.3 ps at SS and 51.0 ps at TT (limit 46.875),
                            one register, ``u_copy.row_open``; met at FF
Clock slew at registers     40.7 ps
Static drop                 2.12% worst rail (14.8 mV), bump-grid points
Power, workload, TT         117.4 mW, 89.3 mW of it in the macros (estimate)
Cells                       92,387 synthesized, 112,228 placed, 17,661 flops,
                            SLVT 8.2%
Routing                     no marker, 1,268,716 um of wire, 1,578,581 vias
==========================  ==================================================

The worst setup path is new: the restart change compares ``wr_commit_pos``
with its registered copy and with ``START_POS`` and selects the line that
``commit_line_q`` takes, so the input's budget now carries a 27-bit
compare and a select. The port register spread miss and the hold paths
into ``u_fetch.state_q`` were not traced. The own checks pass on the
final database: ``check-scan`` (16 chains of 1,103 or 1,104 flops, all
17,661, shifted bit-exactly), ``check-xprop``, ``check-vt`` and
``check-floorplan-final``.
