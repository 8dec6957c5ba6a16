signoff-7: the release run of a33d019, stopped in its detailed route
====================================================================

A clean clone of 6041da1 in ``/var/cache/fhc-work/rel`` and ``make signoff
THREADS=8 CPUS=0-7 SIGNOFF_FLAGS=--record``, started at 14:55. Synthesis
89 s, floorplan 15 s, scan 2 s, grid 40 s, placement 1,043 s, tree 1,027 s
(cts-18's flow, again to the picosecond: -23.63 ps, TNS -0.181 ns).

Its routing stage stopped after 2,150 s. The second design repair hit
GRT-0183 (heap underflow in the router's 3D maze search, net24921), as in
route-19; the stage caught it as written, but the full route that follows
then aborted on an index out of range in the router's tree edges
(``grt::TreeEdge``, in ``mazeRouteMSMDOrder3D``), the router's state broken
by the first error. Until then: -61.73 ps after the first global route,
-30.81 ps and TNS -2.70 ns after legalization, on the 1.1 scale.

The clone was then brought to a33d019 (``git pull``), which adds two flow
changes, and ``make`` went on from the tree stage:

* the tree stage's larger hold margin on scan inputs behind critical
  registers (d9fd990, cts-19);
* the routing stage's second design repair reroutes without
  ``-resistance_aware``, and the stage goes on in a new session from
  ``repaired2.odb`` (a33d019).

The run is therefore the release run of a33d019 from the tree stage on,
with synthesis to placement from 6041da1, which a33d019 does not change.

Tree stage of a33d019: 1,391 s; 741 scan inputs took the 25 ps margin
(487 hold buffers); -23.63 ps, TNS -0.194 ns at SS at the end, as in cts-19.

Routing stage: 2,660 s, 4.3 GB. After the first global route -65.62 ps;
after legalization -29.11 ps, TNS -3.52 ns, 94 slew pins; the second design
repair ended (no GRT-0183; 117 buffers on 62 nets) and the second session
went on: -28.67 ps and 24 slew pins after its full route, and -34.21 ps,
TNS -2.62 ns and no slew pin at the end of the stage (1.1 scale). The worst
path there runs from ``u_copy.m_lit_amount[5]`` through 20 cells to
``u_near_hist.out_tdata[104]``, whose last buffer drives a 28 fF wire with
a 127 ps slew at the register.

Detailed route, from 17:34 on eight threads, 31 to 34 GB: 63,572 markers
after the first pass, 25 after the eleventh, 1 from the 30th pass on (50
and more passes at 20:08): one M3 metal spacing between net ``_028580_``
and a VSS shape at (110.51, 138.26) um. The passes after the 40th took
one to eight minutes each (signoff-6's whole detailed route: 6,469 s).

The marker sits where a core M5 strap pair (VSS at x 110.40 to 110.52 um,
VDD at 110.59 to 110.71 um, one pair every 5.4 um) drops to the M1 and M2
rails: the via stacks leave M3 landing pads of 0.09 um every 0.27 um under
each strap, 0.10 um apart between the two nets, and the cell under them
(``_110692_``, AND5x1, at 110.27, 138.24 um) and its neighbours need M3
through that gap. The pattern is the same under every core strap pair, so
the cause is local crowding there, not the grid as such. No fix for it
was written in this session.

The run was stopped at 20:27, in the 53rd pass, which had stood at 80% of
its workers for more than 20 minutes on the one tile that holds the
marker. With the passes up to the router's 64 still to go, then the ECO
(about 20 minutes), the final stage and views (about 15) and the sign-off
(about 47), it could not end inside the session. It gives no ECO, sign-off
or own-check figures: signoff-6 stays the last whole run. What it did show:
the routing stage of a33d019 runs through without GRT-0183 and ends with
no slew pin (L16), and the detailed route of this placement converges to
one marker by its 30th pass and then stalls on it.
