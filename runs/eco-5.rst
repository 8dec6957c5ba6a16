eco-5: repair with new cells on the extraction, then a whole reroute
====================================================================

A trial on signoff-9's routed database (``build/fhc/route/fhc.odb`` of
the release run of fc919b0), with ``flow/eco_cells.tcl`` (``make
eco-cells``), seven threads on cores 8 to 14 for the repair and 14 threads
for the route, after the release run had ended. The question is whether
repair that adds and resizes cells on the extracted parasitics, where the
swap ECO can only change thresholds, survives the whole detailed route
that any such change costs (L12).

The repair step extracts the routed database, reads the extraction over
placement estimates (so that changed nets take estimates and every other
net keeps the extraction), and repairs. A first attempt with global-route
estimates stopped in the design repair on RSZ-0074 (``Failed to build tree
from global routes for pin 'load_slew2783/Y'``), since the routed database
holds partial guides. A second one, with the stage's usual setup repair,
reached +0.03 ps, but that repair took out 35 buffers and left 30 slew
pins, so the third keeps the buffers (``-skip_buffer_removal``) and works
to a 10 ps margin. The design repair judges slew on its own estimate of
each net and did not see the eight scan-enable pins that fail on the
extraction, so the step splits each net with such a pin: the loads
farther from the driver than the median go to a new BUFx12f at their
centre.

=====================================  ========  ==========  ======  ==========
Step (third attempt)                   WNS (ps)  TNS (ns)    Hold    Slew pins
=====================================  ========  ==========  ======  ==========
Extraction of signoff-9's route        -79.98    -8.780              8
After the design repair (10 buffers)   -79.98    -8.574              8
After the setup repair                 -8.67     -0.021              8
After the slew split (1 net)           -8.67     -0.021      -11.35  0
After the hold repair (283 buffers)    -8.67     -0.021      +5.0    0
=====================================  ========  ==========  ======  ==========

The setup repair inserted 36 buffers, resized 354 cells (153 up, 201 to
another threshold) and swapped pins on 46; hold is repaired within ``clk``
at FF with a 5 ps margin, as in the tree stage. Hold in the table is
within ``clk``. New and resized cells were legalized with every other cell
locked, the detailed routes were taken off every signal net (114,953),
and the whole block was routed globally with the routing stage's settings
(9 minutes). The repair step took 1,274 s at 6.0 GB.

The detailed route of that database started at 06:25 on 14 threads
(cores 1 to 14). Its first pass ended with 64,804 markers (signoff-9's
route: 64,218) but took 43 minutes, where signoff-9's first pass took 25
minutes on eight threads, so it was stopped in the second pass and
started again on eight threads (cores 0 to 7), where 80% of the first
pass took 28 minutes. Those runs could not end inside the session, and a route capped at one pass
(``ROUTE_ITERATIONS=1``), meant to give an extraction of the first pass's
wires, went on into a second pass, since the cap counts passes after the
first. It was stopped there at 08:36.

So this trial has no extracted figure after the reroute, and it decides
nothing yet. What it shows: on the extraction, repair with new cells
reaches -8.67 ps with no slew pin and +5 ps of hold within ``clk`` for
330 new and 354 resized cells, where the swap ECO ends at -18.5 ps with
eight slew pins and -11.4 ps of hold; and the rerouted block starts its
detailed route with as many markers as the release's route. The next step
is the whole reroute on eight threads (signoff-9's took 1.9 hours) and the swap ECO
on its extraction, to see how much of the repair survives the new wires.
