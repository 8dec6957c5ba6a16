eco-1: ECO on route-5, stopped in its incremental global route
==============================================================

``make eco`` (eight threads, cores 7 to 14, scripts of cab9829) on
route-5's routed database. The stage extracts the routed database, repairs
setup, slew and hold on the extracted parasitics with both corners in one
session, legalizes only the new and resized cells, reroutes the nets that
changed, and extracts again.

On the extracted routed database, before any repair::

   Before the ECO
   worst slack max -471.32
   worst slack min -112.90
   tns max -475501.22
   Setup -471.3 ps, hold -112.9 ps, 1234 slew and 3 capacitance misses

The worst setup path runs from the fetch unit's ``slot_state_q[3]`` through
a chain of eight buffers to the fill register's enables, where an OR3 and
an OAI21 that route-4's legalization had moved into the cache channel take
208 and 317 ps. The worst ``cfg_clk`` path (register read data) misses by
47 ps.

Repair on those parasitics:

================================  ===========  ==========
Figure                            Before       After
================================  ===========  ==========
Setup WNS at SS (ps)              -471.3       -234.1
Setup endpoints failing           3,733        624
Hold WNS (ps)                     -112.9       +5.0
================================  ===========  ==========

Setup repair resized 3,588 cells and cloned 59, and reported
``makeBufferedNet failed`` (RSZ-0075) more than a thousand times, on the
near history's ``write_row`` registers and on placement buffers. Hold
repair inserted 2,357 buffers. Legalization of the new cells raised the
total wire estimate by 5%, and the repair touched 5,455 nets.

The incremental global route of those nets then ran for 95 minutes without
a line of output and was stopped, since its detailed route (about 45 GB)
could not have run beside the sign-off run of signoff-2. The figures above
are estimates before the reroute; no database of this ECO exists. The
sign-off run was therefore made on route-5 without an ECO (signoff-2).
With this many changes the ECO should reroute every signal net on its
guides instead of an incremental route, or be left to a database that
misses by far less.
