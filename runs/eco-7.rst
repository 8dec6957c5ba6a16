eco-7: the ECO with new cells on signoff-11's swap ECO, routed whole again
===========================================================================

``make eco-cells`` in the build folder of signoff-11, after its swap ECO,
on cores 7 to 14 (eight threads) for the repair and cores 0 to 13
(fourteen threads) for the detailed route, nothing else running beside the
route. The question: can the misses that the swap ECO leaves
(setup -26.1 ps at SS, hold -7.4 ps at FF, 20 to 23 slew pins, and one
port register 63.3 ps from the mean) be repaired with new cells, and the
block then be routed again in one run that fits in memory?

The stage now starts from the swap ECO's database (eco-6 started from the
route), and its detailed route no longer keeps the wires of the unchanged
nets. Every signal wire comes off, and the router routes the whole block
along the guides, the routing stage's for the unchanged nets and new ones
for the changed nets. eco-6 showed that a route of the changed nets alone
over the kept wires still ran its first pass over the whole die.

Repair on the extraction
------------------------

Each try below is one run of the repair step (about 12 minutes to the
legalization). The flow's figures at SS, on the extraction of the swap
ECO's database and placement estimates for the changed nets.

======================================  ========  ========  ==============================
Try (commit)                            WNS (ps)  TNS (ns)  Result
======================================  ========  ========  ==============================
Extraction, before any change           -44.53    -0.859    32 slew pins
17738ba, port window 30 ps, ICGs in     stopped             EST-0104 in the first design
the mean                                                    repair, after 25 port moves
11ba924, flops of every port path,      -43.80    -1.062    904 hold buffers; the setup
40 ps window, moves before the                              repair lost TNS
estimates
6c3e13f, one useful-skew pass           -20.82    -0.458    setup repair after the pass
                                                            again lost TNS
16bd9f6, long-net split, second setup   -19.88    -0.440    the split gave -12.99 ps, the
repair                                                      repair took 6.9 ps of it back
fa4d396, no setup repair                -14.88    -0.204    row_open, two buffers up, now
                                                            misses on its input path
c02f4d8, 45 ps port window              -13.35    -0.189    routed below
======================================  ========  ========  ==============================

The findings behind each change:

* The port registers of the sign-off's clocks check are the flops on the
  paths to and from every port but the clock and the scan ports, the
  resets included (2,814 in signoff-11; the stage counts 2,793). The first
  try took the routing stage's set, which leaves the resets out and so
  missed ``u_copy.row_open``, counted the clock-gate copies in the mean,
  and moved 25 fetch-unit registers that the sign-off had not flagged.
  ``row_open`` is clocked through three delay buffers that the useful-skew
  steps added, 65.6 ps after the mean on the flow's figures (63.3 ps in the
  sign-off). One buffer up it lies 42.9 ps after the mean.
* The setup repair on this database does more harm than good. Each net
  that it touches trades its extraction for a placement estimate, and the
  total went from -0.329 to -0.458 ns for 0.4 ps of worst slack.
* The worst path runs from ``wr_commit_pos[6]`` on the east edge to the
  fetch unit on the west. Its register ``commit_line_q[7]`` was clocked
  37 ps before the port registers' mean, which the routing stage's skew
  window (30 ps from the mean of every register) had not allowed to move.
  One skew pass with the port registers' own mean moved 30 registers
  later and 2 earlier: -44.5 to -21.2 ps.
* On that path one 163 um net (``net2649``) had no buffer and took about
  110 ps. A buffer halfway took the path from -21.2 to -13.4 ps.

The hold repair within ``clk`` inserted 907 buffers to a 10 ps margin at
FF, where the flow's hold figure on signoff-11's extraction (-7.43 ps)
equals the sign-off's. Legalization placed 3,086 new cells with every
other cell locked (at most 19 um of displacement). The wires came off
10,630 nets, which then took global routes over the other nets' wires.

Detailed route
--------------

The global routes of the 13,716 unwired nets took 2 min 45 s and left no
overflow. The reroute step then took the wires off all 104,471 signal nets
and routed the block along the guides: 62,414 markers after the first
pass, 16,192 after the second, 15,124 after the third, and none after the
last, in 4,427 s at a peak of 40.3 GB (signoff-11's route: 61,986 after the
first pass, none after 14, 5,392 s on ten threads).

=====================================  ========  =========  ==========
Database (flow's figures, SS and FF)   WNS (ps)  TNS (ns)   Slew pins
=====================================  ========  =========  ==========
signoff-11 after the swap ECO          -44.5     -0.859     32
Repair, before the reroute             -13.35    -0.189     0
After the reroute                      -69.7     -3.203     100
Swaps again on the new route           -18.2     -0.265     79
=====================================  ========  =========  ==========

The route of the same guides is not the route that the repair saw. The
worst path after it runs from ``u_near_hist.send_row[6]`` through a chain
of LVT buffers (``place21212`` to ``fanout27432``, up to 194 ps a stage)
to ``out_tdata[90]``, on nets that the ECO did not touch, and 9 of the 13
nets with the worst slew kept their pins from signoff-11 (for example
``net21212``, ``net29708``, ``net3280``). Only ``net35817`` of them is new,
a net that the design repair had rebuffered on placement estimates
(474.7 ps at ``_138446_/B``). The swap ECO, run again on the new route
(``flow/eco.tcl`` with the new route as its source, 551 swaps to SLVT,
no hold endpoint left within ``clk``), took setup back to -18.2 ps, but 79
slew pins remain, against 32 on signoff-11's swap ECO.

Sign-off timing of the route
----------------------------

``signoff run signoff/fhc.toml --only slack,clocks,electrical`` with its own
output folder, on the finished database of the route before the second
swaps (the repair's route as ``make finish`` wrote it; summary lines in
``eco-7.txt``):

=========================  ==============================================
Check                      eco-7 route (signoff-11 for comparison)
=========================  ==============================================
Setup, ``func``, SS        -69.7 ps on 171 endpoints, TNS -3.111 ns
                           (-26.1 ps on 38), worst ``send_row[6]`` to
                           ``out_tdata[90]``
Setup, TT, FF, ``shift``   met
Hold, every corner, mode   met, +5.8 ps at FF in ``func`` (-7.4 ps)
Slew pins, SS / TT / FF    90 / 33 / 41 (20 / 13 / 23), worst
                           ``_138446_/B`` 474.7 ps at SS
Clocks                     every item met (signoff-11: one port register
                           over)
=========================  ==============================================

The database of the second swap ECO was finished in a scratch folder and
judged the same way, with the clocks check too:

=========================  ==============================================
Check                      eco-7 route after the second swaps
=========================  ==============================================
Setup, ``func``, SS        -15.3 ps on 27 endpoints, TNS -0.174 ns, worst
                           ``u_copy.head[86]`` to ``u_copy.row[8]``
Hold, every corner, mode   met, worst +0.1 ps (SS, ``shift``), +0.5 ps at
                           FF in ``func``
Slew pins, SS / TT / FF    69 / 31 / 40, worst ``_138446_/B`` 474.7 ps
Port register spread       42.0 ps at SS, 34.9 ps at TT, 31.2 ps at FF
                           (limit 46.875 ps), ``row_open`` still the
                           outermost; clock slew 41.6 ps
=========================  ==============================================

So the chain of the swap ECO, the ECO with new cells, a whole reroute and
the swaps again passes the clocks check, meets hold and comes closer on
setup than signoff-11 (-15.3 against -26.1 ps), but leaves three times as
many slew pins. That run's verdict, ``SIGNOFF FAIL`` with clocks failed,
comes only from the clocks row of ``signoff/pending``, which names
nothing that fails on this database. Neither database had a whole
sign-off, and signoff-11 stays the layout of
record. The next step is a slew repair that needs no reroute of untouched
nets (the worst are rebuffered or long nets of the copy unit and the near
history), and then a whole sign-off of the chain (``make eco-final`` and
``make finish`` with the finish stage reading its database).
