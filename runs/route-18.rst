route-18: an incremental design repair at the end of the routing stage
======================================================================

route-17 ended its routing stage with 33 pins over the slew limit on the
1.1 scale, on nets that the second design repair had not seen failing:
the further full route gave them other layers. The worst is the 197 um
2-pin net from scan input port buffer ``input26668`` (BUFx4) to
``u_near_hist.slot_data[0][136]/SI``, 40 fF of wire and 396 ps at the
pin. A ``repair_design -slew_margin 10`` on route-17's saved database
found 36 nets and put a BUFx6f half-way on that one, so the repair can
mend them; only the next full route undoes it.

Trial on route-17's ``route/global.odb`` (a scratch script with the 1.1
scale, two threads on cores 8 and 9, 178 s, 3.2 GB):
``global_route -start_incremental``, ``repair_design -slew_margin 10``,
``detailed_placement``, ``global_route -end_incremental`` (no
``-resistance_aware``):

==============================  ============  ============
Figure (1.1 scale)              route-17      route-18
==============================  ============  ============
Nets repaired (buffers)         n/a           36 (53)
Largest legalization move       23.5 um       5.4 um
Slew pins                       33            0
Setup (ps)                      -51.42        -51.42
TNS (ns)                        -14.82        -14.78
==============================  ============  ============

The round is now the end of the routing stage in ``flow/route.tcl``.
