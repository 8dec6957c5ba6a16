signoff-1: whole sign-off on the unrouted database
==================================================

Since route-1 left no detailed routes, the stages after it were run on its
global routes: ``finish.tcl`` placed the filler and wrote the database and
netlist, ``stream.py`` the GDS and ``views.tcl`` the abstract. Extraction
needs routed wires, so there is no SPEF. The whole sign-off then ran on
that database (``signoff run signoff/fhc.toml --out build/signoff-full``,
both modes, every corner) in 21 minutes::

   SIGNOFF FAIL fhc (not signed off): 13 passed; failed: gatesim, rtl, structure,
   routing, power, ir, lvs, corners, parasitics, slack, clocks, electrical, sdc,
   constrained, exceptions, record

``runs/signoff-1.txt`` has the check lines. What they say:

* Every timing check, power and IR drop stop at extraction ("extraction
  found no routed net"), and routing and LVS find 130,072 of 130,092
  signal nets open. All of these wait for a routed database, and none of
  them says anything about the design yet.
* The layout that exists is clean where it was judged: placement (taps,
  legality, 59.1% utilization), macros, the supply grid and DRC (no marker
  beyond the 52,826 that stock blocks also have).
* gatesim and rtl fail because the checkout moved on: the netlist is of
  RTL 0083182, while the RTL and bench in the checkout are of 473fb70 and
  later. The two failing bench runs (``errors`` and ``window``) test the
  change of 473fb70 to far matches beyond the window.
* structure lists 23 constant outputs (the fixed AR fields and low address
  bits) and 10 unread inputs (the AXI4-Lite address bits below the word,
  low bits of ``wr_commit_pos``), which need ``[[allow]]`` entries with the
  specification's reasons.
* record has no row in ``runs/signoff.csv`` yet.

The bench, coverage, mutants (two of two items), equivalence of the final
netlist to the synthesized one, crossings, size and goals passed.
