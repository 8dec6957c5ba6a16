signoff-6: the release run of 45b13ff
=====================================

A clean clone of 45b13ff in ``/var/cache/fhc-work/rel`` and ``make signoff
THREADS=8 CPUS=0-7 SIGNOFF_FLAGS=--record``: the first whole run with the
tree stage of cts-17 and the routing stage of route-17 and route-18.
Summary in ``signoff-6.txt``; ``runs/signoff.csv`` holds its figures.

Stage times: placement 1,082 s, tree 1,414 s (cts-17 to the picosecond:
-18.20 ps), routing stage 3,355 s (route-18's figures, -51.42 ps), detailed
route 6,469 s at 37.8 GB, ECO 1,186 s at 17.2 GB, final 241 s.

The ECO read -79.8 ps and 8 slew pins on the extraction (signoff-5: -89.3 ps,
168 pins); its swaps reached -42.4 ps, TNS -2.10 ns; its hold passes took
the failing endpoints from 45 to 33.

SIGNOFF OPEN, 26 checks pass; open: slack and electrical.

* Setup at SS: -42.4 ps on 177 endpoints (signoff-5: -42.6 ps, 282), worst
  ``u_copy.m_copy_amount[1]`` to ``u_near_hist.out_tdata[252]``.
* Hold: -14.3 ps at FF (33 endpoints in func, 70 in shift), -6.5 ps at TT,
  worst the scan input ``u_scan.s3_q[111]`` to ``u_fetch.tag_q[2549]/SI``
  as in signoff-5; shift at SS -0.05 ps at ``s_axil_rready``.
* Slew: none over the limit at SS and TT (signoff-5: 153 and 94 pins); 6
  pins at FF, the scan-enable pins of two clock-gate copies (327.8 ps
  against 320 ps).
* The project's own checks passed: scan shift of 16 chains, no X after
  reset, SLVT 11.8%, floorplan check on the routed database.
