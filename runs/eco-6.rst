eco-6: repair with new cells on signoff-10's route, and a detailed route of the changed nets only
==============================================================================================

A trial of ``flow/eco_cells.tcl`` of 58f0909 (``make eco-cells``, eight
threads on cores 0 to 7) on the routed database of signoff-10, whose
detailed route had ended at its cap with one M2 short. The question: can
the repair with new cells of eco-5 be kept without routing the whole block
again, by taking the wires off only the nets that it changes and letting
the detailed router route those in a session of its own?

Repair (1,776 s, 4.9 GB; the same figures in both attempts)
------------------------------------------------------------

=====================================  ========  ==========  ==========
Step                                   WNS (ps)  TNS (ns)    Slew pins
=====================================  ========  ==========  ==========
Extraction of signoff-10's route       -91.08    -6.864      28
After the design repair (8 buffers)    -91.08    -6.859      28
After the setup repair                 -9.98     -0.162      28
After the slew split (2 nets)          -9.98     -0.162      0
After the hold repair (497 buffers)    -9.98     -0.162      0
=====================================  ========  ==========  ==========

The setup repair found 851 failing endpoints, inserted 12 buffers, resized
679 cells (145 up, 534 to another threshold), swapped pins on 64 and cloned
two. The hold repair within ``clk`` inserted 497 buffers. With every other
cell locked, legalization placed 521 new cells and moved or resized 826;
510 cells changed only their threshold and kept their wires. The wires
came off 2,811 nets: every net on a pin of a new or changed cell, and the
two nets of the route's last marker.

Global routes of the unwired nets
---------------------------------

The global router counted the detailed wires of the other nets as
blockages (its M2 resources fell from 1,426,513 to 812,569 tracks) and
routed 3,332 nets. It ended with an overflow of 3 on M4 after 100 extra
iterations (19 min 46 s); the first attempt stopped there on GRT-0116, so
the second allows the overflow and leaves it to the detailed router.

Detailed route
--------------

Attempt 1, the database as the repair wrote it: every net still held the
guides of the routing stage. The router assigned tracks to every net
(608,651 vertical wires, as in a whole route) and reported 2,352,603
markers at 30% of its first pass, at 43.9 GB against the cap of 46 GB. It
was stopped there: the kept wires and the new routes of the same nets
overlap.

Attempt 2 (a scratch script, whose clearing the reroute step now makes):
the guides were cleared on the 111,603 nets that kept their wires, so that
only the 3,353 unwired nets had guides. Track assignment then took 9 s, and the first pass stood
at 0 markers at 10% after 2 min 15 s, but at 18.1 GB; the run was capped
at 24 GB beside the sign-off of signoff-10 and stopped out of memory
before 20%.

Attempt 3 (the reroute step of ``flow/eco_cells.tcl`` of ec997d1, run by hand
with the guides cleared and a 44 GB cap) went the same
way as attempt 1: no marker at 20% of the first pass (36.9 GB), then
2,353,172 markers at 30% (43.6 GB), and it was stopped. The likely cause
is the repair session itself: it extracts the routed database, which drops
the router's patches from the database in memory (the reason why the swap
ECO applies its swaps in a session of its own), and it then writes the
database that the router reads. The reroute stage on signoff-10's swap ECO
database, which no extraction has touched, stood at 22 markers at 30% of
its first pass (signoff-10.rst). This was not checked further.

So the trial gives no routed figure. What it shows: on signoff-10's
extraction, repair with new cells reaches -9.98 ps with no slew pin,
where the swap ECO ends at -49.1 ps with 28; a detailed route of the
changed nets alone needs the other nets' guides cleared, and then its
memory still grows over the whole die as a whole route's does. The next
step is attempt 2 with the whole memory cap in a session of its own.
