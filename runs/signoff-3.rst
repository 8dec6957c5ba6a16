signoff-3: the release run of 7a345e7, without the ECO's repair
===============================================================

``make signoff THREADS=8 CPUS=0-7`` on a clean clone of 7a345e7 in its own
build folder, started at the beginning of a session. Before its ECO stage
the clone was brought to 602038e, which changes only ``flow/eco.tcl``, so
the stages up to the detailed route are those of both commits. The ECO
stopped out of memory (eco-2); the run was then continued from the routed
database with ``ECO_REPAIR=off``, which extracts, reports and passes the
database on unchanged, through the final database, the views, sign-off and
the project's own checks. The sign-off summary is in ``signoff-3.txt``.

Stage times (eight threads):

============================  ==========  =======  ==================================
Stage                         Time        Peak     Result
============================  ==========  =======  ==================================
synth, floorplan, scan, pdn   3.5 min     0.9 GB
place                         23.0 min    2.8 GB   +1.18 ps (place-12 again)
cts                           21.8 min    3.0 GB   -17.74 ps, hold +2.77 ps at FF
route, global stage           36.0 min    4.3 GB   -37.35 ps, TNS -1.77 ns, no overflow
route, detailed               150.6 min   37.8 GB  0 markers
ECO                           24.3 min    47.5 GB  out of memory (eco-2)
ECO_REPAIR=off to the end     64 min               SIGNOFF FAIL, see below
============================  ==========  =======  ==================================

The detailed route's marker counts by pass were 64,777, 19,260, 18,590,
2,651, 755, 294, 166, 115, 71, 60, 24, 21, 12, 8, 8, 8 and 0 (17 passes).

Sign-off::

   SIGNOFF FAIL fhc (not signed off): 22 passed; failed: routing, ir, clocks, record; open: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``routing``, ``ir`` and ``clocks`` failed only on their pending rows,
since nothing under them failed any more ("remove the row"); the rows are
removed. ``record`` failed on the figures of signoff-2 in
``runs/signoff.csv``. ``lock`` was not compared: the clone had no
specification lock beside it. The items:

=============================  ==================  ==================  =========
Figure                         signoff-2           signoff-3           Limit
=============================  ==================  ==================  =========
Router markers, opens, shorts  2, 0, 0             0, 0, 0             0
Wire length                    1,365,140 um        1,268,374 um
Static drop VDD / VSS          3.60% / 3.55%       2.19% / 2.37%       3%
Port skew at SS (clk)          104 ps              46.58 ps            46.875 ps
Clock slew at TT               110.8 ps            42.3 ps             60 ps
Setup at SS (func)             -471 ps             -85.2 ps            0
Setup at TT / FF (func)        -241 / -182 ps      +88.7 / +135.5 ps   0
Hold at FF (func / shift)      -70 ps              -7.4 / -7.4 ps      0
Hold at TT (shift)                                 -2.3 ps             0
Slew pins at SS / TT / FF      1,213 / 490 / 400   256 / 59 / 93       0
Capacitance pins               3                   0                   0
Power                          116.4 mW            116.6 mW
=============================  ==================  ==================  =========

The port skew passes by 0.3 ps: its worst register is the near history's
``write_row[0][17]``, 46.6 ps before the mean at SS, below the tree branch
whose buffers the tree stage's repair had made SLVT (cts-15, L11). The
largest drop on VDD is at the tag macro ``u_tags_high`` (15.3 mV), on VSS at
the tree buffer ``clkbuf_6_6_0_clk`` (16.6 mV). The setup miss at SS has
1,257 failing endpoints (TNS -26.0 ns); the worst path runs from the copy
unit's ``m_low_select[3]`` to the near history's ``out_tdata[109]``
(eco-2). The hold misses are at scan inputs and at a literal macro's
``wdata_in[29]``. The slew misses are mostly the scan-enable pins of
clock-gate copies (435 ps at SS).

The project's own checks on the final database all passed::

   PASS: 16 chains of 1101 to 1102 flops shift bit-exactly and hold all 17630 flops
   PASS: no control output is X or Z after reset
   PASS: SLVT cells are 7.8% of the standard cells, at most 35%
   Floorplan check: all passed

The final database holds 111,241 placed cells at 57.3% utilization.
Every timing figure rests on the SRAMs' typical-only views and is an
estimate.
