Runs
====

Every run of the flow on the real RTL that decided something, failed ones
too. Slack is setup at SS with the flow's constraints (``MODE`` flow: scan
flops, clock gates, 5% OCV, 10% on the macros, 28 ps uncertainty), ideal
clocks and placement parasitics. Hold, overflow and DRC are not reached
before the clock tree and routing.

==========  ======================  ===============================  ========  ========  =======  ========  ===  =======  ==========
Run         Commit of the RTL       Stage reached                    WNS (ps)  TNS (ns)  Hold     Overflow  DRC  Cells    Area (um2)
==========  ======================  ===============================  ========  ========  =======  ========  ===  =======  ==========
place-1     272bec2 (ROB_DEPTH 96)  placement, repair stopped        -1626     -4102     not run  not run   n/a  91,656   25,632
place-2     d6a11cc (ROB_DEPTH 64)  detailed placement               -374      -949      not run  not run   n/a  101,182  28,492
place-3     d6a11cc (ROB_DEPTH 64)  detailed placement               -115      -205      not run  not run   n/a  106,258  28,492
place-4     b78d2e6 (ROB_DEPTH 64)  detailed placement, SLVT swap    -52.8     -3.6      not run  not run   n/a  106,508  28,732
place-5     0083182 (ROB_DEPTH 64)  detailed placement               -7.6      -0.008    not run  not run   n/a  102,311  28,354
place-6     473fb70 (ROB_DEPTH 64)  detailed placement               -0.09     -0.0001   not run  not run   n/a  102,125  28,348
place-7     03d2f9e (ROB_DEPTH 64)  detailed placement               -7.47     -0.026    not run  not run   n/a  104,329  28,577
place-8     03d2f9e (ROB_DEPTH 64)  global route, cache columns R0   -7.94     -0.021    not run  33,004    n/a  104,374  28,547
cts-1       b78d2e6 (ROB_DEPTH 64)  clock tree, stopped              -337      -215      -692     not run   n/a  n/a      n/a
cts-2       b78d2e6 (ROB_DEPTH 64)  clock tree, stopped in repair    -234      -211      -365     not run   n/a  n/a      n/a
cts-3       b78d2e6 (ROB_DEPTH 64)  clock tree, script failed        n/a       n/a       n/a      not run   n/a  n/a      n/a
cts-4       b78d2e6 (ROB_DEPTH 64)  repair, legalization failed      -201      n/a       -73      not run   n/a  n/a      n/a
cts-5       0083182 (ROB_DEPTH 64)  clock tree and repair            -344      -119      -242     not run   n/a  127,199  30,639
route-1     0083182 (ROB_DEPTH 64)  global route, overflow           n/a       n/a       n/a      216,203   n/a  127,199  30,639
cts-6       473fb70 (ROB_DEPTH 64)  clock tree and repair            -33.8     -0.75     +0.4     not run   n/a  110,183  n/a
route-2     473fb70 (ROB_DEPTH 64)  short global route of cts-6      -171      -200      n/a      21,869    n/a  110,183  n/a
floor-1     03d2f9e (ROB_DEPTH 64)  eight floorplans, global route   n/a       n/a       not run  1,404     n/a  n/a      n/a
place-9     03d2f9e (ROB_DEPTH 64)  detailed placement               -3.94     -0.021    not run  2,621     n/a  102,994  28,478
cts-7       03d2f9e (ROB_DEPTH 64)  clock tree and repair            -13.9     -0.45     +2.9     not run   n/a  110,967  29,824
route-3     03d2f9e (ROB_DEPTH 64)  global route, repair, legalize   -392      -148      n/a      0         n/a  n/a      29,874
place-10    03d2f9e (ROB_DEPTH 64)  detailed placement, 19-row band  -2.76     -0.006    not run  not run   n/a  102,565  28,444
cts-8       03d2f9e (ROB_DEPTH 64)  clock tree and repair            -18.8     -0.12     +2.2     not run   n/a  110,837  29,829
route-4     03d2f9e (ROB_DEPTH 64)  global route, repair, legalize   -425      -482      n/a      0         n/a  n/a      n/a
route-5     03d2f9e (ROB_DEPTH 64)  detailed route of route-4        -471      -476      -112.9   0         2    n/a      29,878
eco-1       03d2f9e (ROB_DEPTH 64)  ECO, stopped in its reroute      -234      n/a       +5.0     n/a       n/a  n/a      n/a
place-11    03d2f9e (ROB_DEPTH 64)  detailed placement, R pins       +0.38     0.000     not run  not run   n/a  103,187  28,498
cts-9       03d2f9e (ROB_DEPTH 64)  clock tree and repair            -124.5    -1.02     +2.6     not run   n/a  111,319  29,860
route-6     03d2f9e (ROB_DEPTH 64)  global route, overflow           n/a       n/a       n/a      13        n/a  n/a      n/a
cts-10      03d2f9e (ROB_DEPTH 64)  clock tree and repair            -17.1     -0.40     +1.9     not run   n/a  110,766  29,804
route-7     03d2f9e (ROB_DEPTH 64)  global route, repair, legalize   -425      -27.0     -133.6   0         n/a  n/a      29,906
place-12    03d2f9e (ROB_DEPTH 64)  detailed placement, wider band   +1.18     0.000     not run  not run   n/a  103,256  28,519
cts-11      03d2f9e (ROB_DEPTH 64)  clock tree and repair            -35.7     -0.98     -8.4     not run   n/a  110,997  29,859
route-8     03d2f9e (ROB_DEPTH 64)  global route, repair, legalize   -55.7     -9.47     -131.1   0         n/a  n/a      n/a
route-9     03d2f9e (ROB_DEPTH 64)  detailed route of route-8        -140.2    -79.4     -124.0   0         0    n/a      n/a
place-13    03d2f9e (ROB_DEPTH 64)  placement, band reserve          -13.7     -0.28     not run  not run   n/a  n/a      28,532
cts-12      03d2f9e (ROB_DEPTH 64)  clock tree and repair            -62.5     -15.3     +2.4     not run   n/a  n/a      n/a
cts-13      03d2f9e (ROB_DEPTH 64)  clock tree and repair            -16.4     -0.44     +2.8     not run   n/a  n/a      29,862
route-10    03d2f9e (ROB_DEPTH 64)  global route, incremental route  -105.6    -36.5     -132.5   0         n/a  n/a      29,958
route-11    03d2f9e (ROB_DEPTH 64)  global route, full reroute       -23.0     -1.08     -127.6   0         n/a  n/a      n/a
cts-14      03d2f9e (ROB_DEPTH 64)  tree, second leaf delay buffers  -17.7     -0.26     +2.8     not run   n/a  n/a      n/a
cts-15      03d2f9e (ROB_DEPTH 64)  tree, clock buffers kept         -18.2     -0.72     +2.8     not run   n/a  n/a      n/a
route-13    03d2f9e (ROB_DEPTH 64)  global route of cts-15           -50.9     -5.59     -127.7   0         n/a  n/a      n/a
route-14    03d2f9e (ROB_DEPTH 64)  route-13, layer RC scaled 1.1    -41.2     -5.50     -131.2   0         n/a  n/a      n/a
route-15    03d2f9e (ROB_DEPTH 64)  slew margin, 1.1-scale figures   -58.7     -14.6     -131.0   0         n/a  n/a      n/a
eco-2       03d2f9e (ROB_DEPTH 64)  ECO, out of memory in its route  -85.2     -26.0     n/a      n/a       n/a  n/a      n/a
eco-3       03d2f9e (ROB_DEPTH 64)  ECO, threshold swaps only        -32.2     -0.94     n/a      n/a       n/a  n/a      n/a
signoff-3   03d2f9e (ROB_DEPTH 64)  sign-off, no ECO repair          -85.2     -26.0     -7.4     0         0    111,241  29,910
signoff-4   03d2f9e (ROB_DEPTH 64)  sign-off, threshold-swap ECO     -32.2     -0.93     -7.4     0         0    111,241  29,910
eco-4       03d2f9e (ROB_DEPTH 64)  ECO, registers and hold swaps    -28.5     -0.91     -6.65    n/a       n/a  n/a      n/a
cts-16      03d2f9e (ROB_DEPTH 64)  tree, 15 ps hold margin          -86.9     -27.0     +18.7    not run   n/a  n/a      n/a
route-16    03d2f9e (ROB_DEPTH 64)  second design repair, trial      -57.2     -15.3     -131.2   0         n/a  n/a      n/a
cts-17      03d2f9e (ROB_DEPTH 64)  tree, hold session in shift      -18.2     -0.72     +5.15    not run   n/a  n/a      n/a
route-17    03d2f9e (ROB_DEPTH 64)  routing stage, second repair     -51.4     -14.8     -131.5   0         n/a  n/a      n/a
route-18    03d2f9e (ROB_DEPTH 64)  incremental design repair        -51.4     -14.8     n/a      n/a       n/a  n/a      n/a
signoff-5   03d2f9e (ROB_DEPTH 64)  release run of 6464825           -42.6     -3.95     -12.4    0         0    111,352  29,941
signoff-6   03d2f9e (ROB_DEPTH 64)  release run of 45b13ff           -42.4     -2.10     -14.3    0         0    n/a      n/a
cts-18      03d2f9e (ROB_DEPTH 64)  tree, useful skew (b3)           -23.6     -0.18     +2.77    not run   n/a  n/a      n/a
route-19    03d2f9e (ROB_DEPTH 64)  routing stage on cts-18          -29.7     -2.58     n/a      0         n/a  n/a      n/a
signoff-7   03d2f9e (ROB_DEPTH 64)  release of a33d019, DR stopped   -34.2     -2.62     n/a      0         1    n/a      30,042
cts-19      03d2f9e (ROB_DEPTH 64)  tree, scan-input hold margin     -23.6     -0.19     +2.77    not run   n/a  n/a      29,952
cts-20      03d2f9e (ROB_DEPTH 64)  tree, third delay buffer         -9.6      -0.14     +2.77    not run   n/a  n/a      29,953
route-20    03d2f9e (ROB_DEPTH 64)  routing stage on cts-20          -32.4     -1.85     n/a      0         n/a  n/a      30,039
route-21    03d2f9e (ROB_DEPTH 64)  skew on routes, before repair    -46.6     -1.93     n/a      0         n/a  n/a      n/a
route-22    03d2f9e (ROB_DEPTH 64)  skew on routes, after repair     -29.4     -1.82     n/a      0         n/a  n/a      30,049
route-23    5531211 (copies)        select copies, stopped in GR     -38.3     -4.26     n/a      n/a       n/a  n/a      n/a
signoff-8   03d2f9e (ROB_DEPTH 64)  release of 9e88b01, grid fail    -18.5     -0.11     -11.35   0         0    n/a      n/a
signoff-9   03d2f9e (ROB_DEPTH 64)  release 1.0 (fc919b0)            -18.5     -0.07     -11.4    0         0    112,080  30,043
eco-5       03d2f9e (ROB_DEPTH 64)  ECO with cells, reroute stopped  -8.67     -0.021    +5.0     n/a       n/a  n/a      30,089
signoff-10  f4ad81a (ROB_DEPTH 64)  sign-off OPEN, one short         -33.2     -0.418    -14.7    0         3    111,541  30,023
eco-6       f4ad81a (ROB_DEPTH 64)  ECO with cells, reroute failed   -9.98     -0.162    n/a      3 (ECO)   n/a  n/a      30,078
signoff-11  5b5efc9 (ROB_DEPTH 64)  sign-off OPEN, no marker         -26.1     -0.371    -7.4     0         0    112,228  30,077
eco-7       5b5efc9 (ROB_DEPTH 64)  ECO with cells, whole reroute    -69.7     -3.111    met      0         0    n/a      30,393
==========  ======================  ===============================  ========  ========  =======  ========  ===  =======  ==========

Cells are those of the synthesized netlist for place-1 and of the placed
database (with port buffers and repair buffers) for the others. Area is the
synthesized cell and macro area for place-1 and the placed design area for
the others.

route-5's figures are those of its extraction at the start of eco-1, with
both corners in one session, and eco-1's are estimates after its repair,
before the reroute. From cts-1 on, slack is taken with propagated clocks after the tree, setup
at SS and hold at FF with both corners in one session. That session
overstates hold into ``cfg_clk`` registers (cts-2), so the hold figures of
cts-1, cts-2 and cts-5 are not sign-off figures. The route-1 figures are
those of its global route, since the detailed route was stopped.

The records:

* ``place-1.rst``: the first full-size placement, 1.6 ns short.
* ``place-3.rst``: synthesis and placement changes that took it to -115 ps.
* ``place-4.rst``: SLVT swap on failing paths, -52.8 ps.
* ``place-5.rst``: logic depth removed in the RTL, -7.6 ps.
* ``place-6.rst``: counters with registered carries, -0.09 ps.
* ``place-7.rst``: the frozen RTL with the short-offset replicator, -7.47 ps.
* ``place-8.rst``: line-cache columns facing apart, rejected after global
  route (overflow 33,004 against 18,027 for place-6).
* ``cts-6.rst``: clock gates copied to their registers, no delay chains, hold
  repaired by corner: -33.8 ps, 5,122 hold buffers.
* ``route-2.rst``: a short global route of cts-6, overflow 21,869.
* ``floor-1.rst``: eight macro arrangements compared at global route; the
  near history facing east and stepped, the literal column at the west edge
  (overflow 28,291 to 1,404).
* ``place-9.rst``: the frozen RTL on that floorplan, -3.94 ps.
* ``cts-7.rst``: the clock tree on place-9, -13.9 ps, 290 hold buffers.
* ``route-3.rst``: global route of cts-7 with no overflow; setup on the
  global routes -331 ps with the default layer assignment, -65 ps with
  resistance-aware assignment, -15.8 ps after repair, -392 ps after the
  legalization that follows it, which moved hold delay cells out of an
  overfull band of rows at the north edge.
* ``place-10.rst``: the band grown for a hold delay cell at each R pin,
  -2.76 ps.
* ``cts-8.rst``: the clock tree on place-10, -18.8 ps, 319 hold buffers.
* ``route-4.rst``: global route of cts-8 with no overflow, -32.9 ps after
  repair and -425 ps after the legalization that follows it, which again
  moved cells out of the north-east corner of the band.
* ``route-5.rst``: the first detailed route, of route-4 as it stood: two
  M4 spacing markers between abutted cache macros, 45 GB and two hours.
* ``eco-1.rst``: the ECO on route-5's extracted parasitics, -471 to
  -234 ps before its reroute, which was stopped after 95 minutes.
* ``place-11.rst``: the R control pins moved over the cache channel,
  +0.38 ps.
* ``cts-9.rst``: the clock tree on place-11, -124.5 ps from chains of hold
  delay cells on the R data inputs.
* ``route-6.rst``: global route of cts-9, 13 overflow after 100
  iterations, 12% more wire than route-4.
* ``cts-10.rst``: the tree's branch points legalized after the tree, not
  moved out of the cache macros by the builder: port registers within
  -38.7 and +35.9 ps of the mean after the tree (cts-9: +66.7 ps), -17.1 ps
  after repair.
* ``route-7.rst``: global route of cts-10 with 22% reserve, no overflow;
  -48 ps before repair, -425 ps after two rounds of repair and legalization
  that moved cells out of the overfull east end of the north band.
* ``ir-1.rst``: static drop with 2.0 um M8 and M9 straps every 7.2 um and
  denser straps over the tag and literal macros, on signoff-2's database
  with the grid built again: 1.91% VDD and 2.12% VSS (was 3.60% and 3.55%).
* ``cts-11.rst``: place-12 and cts-11 on the band sized for two flops and
  two delay cells a pin: +1.18 ps placed, -35.7 ps after the tree; the
  band filled to 81 to 93% again.
* ``route-8.rst``: global route of cts-11: legalization moves at most
  3.1 um, -55.7 ps after repair with 5 slew pins; and place-13 and cts-12,
  a reserve of soft-blockage stripes in the band, rejected at -62.5 ps.
* ``cts-13.rst``: registers late behind a leaf delay buffer moved onto the
  leaf; the ungated port registers' latest arrival falls from +34.0 to
  +9.3 ps at SS after the tree, and setup after the tree stage from -35.7
  to -16.4 ps.
* ``route-9.rst``: the detailed route of route-8: no marker, 39.4 GB peak,
  -140.2 ps extracted before any ECO, port registers within -46.1 and
  +18.9 ps at SS, 109.4 ps clock slew on one register.
* ``route-10.rst``: global route of cts-13 in a release run that was
  stopped in its detailed route: the incremental route after repair
  ignored resistance, -198.9 ps after the first legalization and -105.6
  ps at the end, against -22.5 ps with a full route of the same placement.
* ``route-11.rst``: the routing stage with a full route after each
  legalization: -23.0 ps, TNS -1.08 ns, 88 slew pins.
* ``cts-14.rst``: early registers behind a second leaf delay buffer; port
  registers within -23.1 and +34.9 ps at SS after the tree (cts-13: -29.6
  and +35.4), -17.7 ps after the first repair (cts-13: -15.9).
* ``cts-15.rst``: setup repair had turned seven tree buffers into SLVT
  (port registers -37.7..+39.5 ps at SS at the end of the stage); with the
  clock buffers kept from repair -23.2..+35.0 ps and -18.2 ps setup.
* ``route-13.rst``: the routing stage of cts-15: -50.9 ps, TNS -5.59 ns,
  146 slew pins, against -37.4 ps and -1.77 ns with the SLVT branch.
* ``eco-2.rst``: the release run's ECO: -85.2 ps extracted (-37.4 ps on
  its global routes); after a repair that touched 1,305 nets the detailed
  router routed the whole block again and ran out of memory.
* ``eco-3.rst``: the ECO as threshold swaps that keep every wire: -85.2 to
  -32.2 ps, TNS -26.0 to -0.94 ns, 5,322 cells, 12 minutes.
* ``signoff-3.rst``: the release run of 7a345e7 with ``ECO_REPAIR=off``
  after its ECO ran out of memory; routing, static drop and clocks pass;
  setup -85.2 ps at SS, hold -7.4 ps, 256 slew pins (summary in
  ``signoff-3.txt``).
* ``signoff-4.rst``: signoff-3's routed database with the threshold-swap
  ECO: SIGNOFF OPEN, 26 checks pass; setup -32.2 ps at SS on 92
  endpoints, hold -7.4 ps, 259 slew pins (summary in ``signoff-4.txt``).
* ``calib-1.rst``: global-route parasitics against the extraction of
  signoff-3's database: wire capacitance about 10% low above 1 fF, 20 to
  30% on the worst path's long nets.
* ``route-14.rst``: route-13 with the layer parasitics scaled by 1.1 for
  the repair: -41.2 ps, TNS -5.50 ns on the nominal scale (route-13:
  -50.9, -5.59) and -55.3 ps, -14.5 ns on the scaled one (route-13: -80.6,
  -31.4).
* ``route-15.rst``: route-14 with a 15% slew margin in the repair: 98 slew
  pins instead of 205 on the 1.1 scale, -58.7 ps, legalization moves up to
  23.5 um; not taken into the flow.
* ``eco-4.rst``: the ECO swaps launching registers to SLVT where hold
  leaves 10 ps (-32.2 to -28.5 ps), then one cell on each failing hold path
  to its slower twin where setup leaves 25 ps: 46 to 19 failing endpoints
  at FF, -7.38 to -6.65 ps; the rest are scan inputs.
* ``cts-16.rst``: the tree stage with a 15 ps hold margin: as many hold
  buffers as at 5 ps, but setup -86.9 ps at the end (cts-15: -18.2); not
  taken.
* ``route-16.rst``: the full route after the routing stage's repair breaks
  the slew limit on 205 pins; a second design repair with a 10% margin,
  legalization and another full route leave 12, for 2.5 ps.
* ``cts-17.rst``: the tree stage with a hold session in mode ``shift`` at
  TT and FF: 3 hold buffers, +3.67 to +5.15 ps in that mode.
* ``route-17.rst``: the routing stage with the second design repair on
  cts-17: -51.4 ps and 33 slew pins on the 1.1 scale (route-14: -55.3 ps,
  205 pins).
* ``route-18.rst``: an incremental design repair after route-17's last
  full route: 33 slew pins to none, setup unchanged, 3 minutes.
* ``signoff-5.rst``: the release run of 6464825 (ECO of ea18311):
  SIGNOFF OPEN, 26 checks pass; setup -42.6 ps at SS on 282 endpoints,
  hold -12.4 ps at FF, 153 slew pins at SS, port skew 31.9 ps (summary in
  ``signoff-5.txt``).
* ``signoff-6.rst``: the release run of 45b13ff: SIGNOFF OPEN, 26 pass;
  setup -42.4 ps on 177 endpoints, hold -14.3 ps, slew only 6 pins at FF.
* ``cts-18.rst``: useful skew at the leaf delay buffers; with route-19 on
  global routes -29.7 ps, TNS -2.58 ns (route-18: -51.4, -14.8).
* ``signoff-7.rst``: the release run of a33d019 (6041da1 to the
  placement): the first start aborted in its routing stage on the
  router's state after GRT-0183; the second ended that stage at -34.2 ps
  on global routes, and its detailed route held one M3 spacing marker from
  the 30th pass on; stopped in the 53rd pass, without ECO or sign-off.
* ``cts-19.rst``: a 25 ps hold margin on the 741 scan inputs behind
  registers with under 75 ps of setup slack: 487 buffers, setup unchanged.
* ``cts-20.rst``: useful skew with a third leaf delay buffer: -23.6 to
  -9.6 ps after the tree (rst_n to the early state_q bits).
* ``route-20.rst``: the routing stage on cts-20: -32.4 ps, TNS -1.85 ns
  on global routes (signoff-7's stage: -34.2, -2.62); no GRT-0183.
* ``route-21.rst``: useful skew on the global routes: before the design
  repair it stopped that repair on EST-0104 (route-21, -46.6 ps); after it
  (route-22) -29.4 ps, TNS -1.82 ns (route-20: -32.4, -1.85).
* ``route-23.rst``: eight copies of the copy unit's M-stage selects
  (branch ``select-copies``, proven equivalent): -3.53 ps after the tree
  (cts-20: -9.60), but -38.3 ps, TNS -4.26 ns after the routing stage's
  second repair (route-22: -28.7, -1.60), and GRT-0183 in its incremental
  repair (L19). Not merged.
* ``signoff-8.rst``: the release run of 8bc05de, continued at 9e88b01
  after DRT-0222 (L18): no router marker after 13 passes, -18.5 ps and
  hold -11.35 ps within ``clk`` after the swap ECO (the flow's figures);
  sign-off failed its grid check on 282 supply pins of dont_touch clock
  delay buffers (L20), and the rest of its verdict was lost with the
  machine.
* ``signoff-9.rst``: the release run of fc919b0, release 1.0: SIGNOFF
  OPEN, 26 pass, grid fixed (L20); setup -18.5 ps on 12 endpoints, hold
  -11.4 ps at FF, 8 slew pins; own checks pass (summary in
  ``signoff-9.txt``, worst paths in ``signoff-9-paths.txt``).
* ``eco-5.rst``: repair with new cells on signoff-9's extraction: -8.67
  ps, no slew pin, hold +5 ps within ``clk`` on mixed parasitics; the
  whole reroute that it needs was stopped unfinished.
* ``signoff-10.rst``: the layout run of the four mends (f4ad81a): placement
  -3.20 ps, tree -11.91 ps, routing stage -41.25 ps (TNS -4.13 ns); the
  detailed route ended at its cap of 40 passes with one M2 short left,
  after 12,491 s; the swap ECO -91.1 to -49.1 ps with 28 slew pins;
  finished at 491a800: SIGNOFF FAIL (routing and lvs on the short and an
  M4 miss to VDD), open slack (-33.2 ps, hold -14.7 ps) and electrical (28
  pins), and SIGNOFF OPEN with the same figures once ``signoff/pending``
  listed routing and lvs too; static drop 2.37% and 1.83% on the bump-grid
  points; own checks pass; the reroute of the marker nets stopped three
  times on DRT-1231 (summary in ``signoff-10.txt``, worst paths in
  ``signoff-10-paths.txt``).
* ``eco-6.rst``: repair with new cells on signoff-10's extraction: -9.98
  ps, no slew pin; wires off the 2,811 changed nets alone; the detailed
  route of those nets routed every net again over the kept wires while
  their guides stayed (2.35 million markers), and with the guides cleared
  it ran out of a 24 GB cap.
* ``eco-7.rst``: the ECO with new cells on signoff-11's swap ECO, whole
  block routed again along the guides with no marker; the sign-off's
  timing of that route: every hold check met, setup -69.7 ps at SS and 90
  slew pins at SS on nets that it had not touched; swaps again on the new
  route: -18.2 ps on the flow's extraction, 79 slew pins.
* ``signoff-11.rst``: the release run of 5b5efc9 (the restart mends):
  SIGNOFF FAIL (routing and lvs only on signoff-10's stale pending rows,
  clocks on one port register at 63.3 ps); open slack (-26.1 ps at SS, hold
  -7.4 ps at FF) and electrical (23 slew pins at FF); no routing marker;
  run again with the new pending rows: SIGNOFF OPEN (slack, clocks,
  electrical), figures in ``signoff.csv``.
* ``far-spread-3.rst``: the spread-latency stream lengthened to 2,500
  matches, five seeds: 3.00 to 3.73 B/cycle at ``ROB_DEPTH`` 64, 2.19 to
  2.82 at 96 and 128, where seed 1 holds ``m_axi_rready`` low for more than
  4 cycles (as before the restart change).
* ``far-spread-2.rst``: far throughput with spread read latencies at
  ``ROB_DEPTH`` 64, 96 and 128: 2.95 to 4.16 B/cycle at 64, 2.62 to 2.74 at
  96 and 128.
* ``route-12.rst``: the detailed route of route-11 on twelve threads,
  unfinished when recorded: 64,485 markers after the first pass (51 min),
  18,852 after the second (52 min), 38.5 GB peak.
* ``far-spread-1.rst``: the bench's far stream with reads due 200 to 400
  cycles after their request, 3.50 B/cycle (9.15 at 300 cycles).
* ``signoff-2.rst``: the whole sign-off run on route-5 without an ECO:
  routing without opens, -471 ps setup, -70 ps hold, 104 ps port skew,
  3.60% drop.
* ``signoff-1.rst``: the whole sign-off run on an unrouted database of an
  older RTL.
* ``cts-1.rst``: the stock tree, 340 ps of delay buffers ahead of the
  register clock gate.
* ``cts-2.rst``: that chain shortened; the fast-corner hold of ``cfg_clk``
  overstated in one session, and the macros' clock.
* ``cts-4.rst``: delay chains shortened by script, 17,327 hold buffers,
  legalization failed.
* ``cts-5.rst``: the tree on place-5, -344 ps after legalization.
* ``route-1.rst``: global route overflow in the line-cache block, detailed
  route stopped.
