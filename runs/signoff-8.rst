signoff-8: the release run of 8bc05de, continued at 9e88b01
===========================================================

A clean clone of 8bc05de in its own build folder and ``make signoff
THREADS=8 CPUS=0-7 SIGNOFF_FLAGS=--record``. Synthesis 103 s, floorplan
14 s, scan 2 s, grid 36 s, placement 958 s, tree 1,316 s (-9.60 ps, TNS
-0.140 ns at SS, as in cts-20), routing stage 2,555 s at 4.3 GB (-29.44 ps,
TNS -1.82 ns, no slew pin on the 1.1 scale, as in route-22).

The detailed route stopped at once on DRT-0222: the output pins of
``clock_delay_314`` and ``clock_delay_264_second_third`` had no route
guide (L18). The clone was brought to 9e88b01 (``git pull``), whose change
is in the detailed-route step alone (clock delay buffers that drive
nothing are taken out before it routes; 24 in this database), and ``make``
went on from the detailed route. The routing stage's outputs were given
new dates by hand so that make did not run that unchanged stage again. The
run is therefore the release run of 9e88b01 from the detailed route on,
with every earlier stage from 8bc05de, which 9e88b01 does not change.

Detailed route: 6,075 s, 37.7 GB peak, 64,218 markers after the first
pass and none after the 13th; 1,267,198 um of wire.

ECO (swap step 1,044 s, 17.3 GB; apply 35 s): -79.98 ps at SS on the
extraction before it, 8 slew pins; after 2,599 threshold swaps -18.52 ps,
TNS -0.111 ns, and hold within ``clk`` -11.35 ps on 35 endpoints. Finish
222 s; the views were built at 9e88b01.

Sign-off then failed its ``grid`` check: 282 supply pins on no net, the
VDD and VSS pins of 141 second and third clock delay buffers (BUFx12) that
the useful-skew passes add. The passes mark those buffers dont_touch, and
``global_connect`` passes over marked instances, so the rules for VDD and
VSS never reached them (L20). The checks up to and including ``drc`` had
passed before it. The run's build folder, logs and sign-off report were
lost with the machine before the rest of its verdict was read, so this
record gives no figure for slack, electrical, clocks or ir from sign-off
itself; the figures above are the flow's own.

The views of this run were read before they were lost (the manifest names
9e88b01): the abstract of 285.12 x 190.08 um with 1,412 pins (1,410
signal, VDD and VSS on the M9 straps) and obstructions over M5 to M9, M1
to M4 open inside the keep-out from 104.048 to 124.048 um; 16 scan chains
of 1,102 (14) and 1,101 (2) flops, 17,630 in all; the mean clock arrival
at the registers from the pin 313.9 ps (``clk``) and 321.9 ps
(``cfg_clk``) at SS, 240.3 and 245.2 at TT, 198.2 and 200.9 at FF; a
netlist of 112,080 cell instances and 14 macros.

The fix, in the finish step (fc919b0): every supply pin that is on no
net after ``global_connect`` is joined to VDD or VSS by name, with the
instance's dont_touch mark lifted for the join and set again. signoff-9
is the release run of that commit.
