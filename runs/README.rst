Runs
====

Every run of the flow on the real RTL that decided something, failed ones
too. Slack is setup at SS with the flow's constraints (``MODE`` flow: scan
flops, clock gates, 5% OCV, 10% on the macros, 28 ps uncertainty), ideal
clocks and placement parasitics. Hold, overflow and DRC are not reached
before the clock tree and routing.

========  =======================  ==============================  ========  =========  =======  ========  =====  ===========  ==========
Run       Commit of the RTL        Stage reached                   WNS (ps)  TNS (ns)   Hold     Overflow  DRC    Cells        Area (um2)
========  =======================  ==============================  ========  =========  =======  ========  =====  ===========  ==========
place-1   272bec2 (ROB_DEPTH 96)   placement, repair stopped       -1626     -4102      not run  not run   n/a    91,656       25,632
place-2   d6a11cc (ROB_DEPTH 64)   detailed placement              -374      -949       not run  not run   n/a    101,182      28,492
place-3   d6a11cc (ROB_DEPTH 64)   detailed placement              -115      -205       not run  not run   n/a    106,258      28,492
place-4   b78d2e6 (ROB_DEPTH 64)   detailed placement, SLVT swap   -52.8     -3.6       not run  not run   n/a    106,508      28,732
place-5   0083182 (ROB_DEPTH 64)   detailed placement              -7.6      -0.008     not run  not run   n/a    102,311      28,354
place-6   473fb70 (ROB_DEPTH 64)   detailed placement              -0.09     -0.0001    not run  not run   n/a    102,125      28,348
========  =======================  ==============================  ========  =========  =======  ========  =====  ===========  ==========

Cells are those of the synthesized netlist for place-1 and of the placed
database (with port buffers and repair buffers) for the others. Area is the
synthesized cell and macro area for place-1 and the placed design area for
the others.

The records:

* ``place-1.rst``: the first full-size placement, 1.6 ns short.
* ``place-3.rst``: synthesis and placement changes that took it to -115 ps.
* ``place-4.rst``: SLVT swap on failing paths, -52.8 ps.
* ``place-5.rst``: logic depth removed in the RTL, -7.6 ps.
* ``place-6.rst``: counters with registered carries, -0.09 ps.
