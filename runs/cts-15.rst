cts-15: the clock buffers kept from repair
==========================================

The release run of 7a345e7 (signoff-3) rebuilt cts-14 to the picosecond,
but its global routes ended at -37.4 ps after repair, against -23.0 ps for
route-11 on cts-13's tree. The worst path there::

   Startpoint: u_datapath.u_copy.head[88]$_DFF_P_
   Endpoint: u_datapath.u_copy.row[1]$_SDFFE_PN0P_
   launch clock:  clkbuf_0_clk (BUFx12_ASAP7_75t_SL)  ...  400.94 ps
   capture clock: clkbuf_0_clk (BUFx12_ASAP7_75t_SL), clkbuf_1_0_0_clk,
                  clkbuf_2_0_0_clk, clkbuf_3_1_0_clk, clkbuf_4_2_0_clk
                  (all BUFx12_ASAP7_75t_SL)             ...  290.45 ps
   -37.35 slack (VIOLATED)

The tree builder places only ``BUFx12_ASAP7_75t_L``, and ``cts/tree.odb``
has nothing else. At the end of the tree stage seven tree buffers, from the
root down one branch to a leaf (``clkbuf_0_clk``, ``clkbuf_1_0_0_clk``,
``clkbuf_2_0_0_clk``, ``clkbuf_3_1_0_clk``, ``clkbuf_4_2_0_clk``,
``clkbuf_6_11_0_clk``, ``clkbuf_leaf_737_clk``) were SLVT: the first setup
repair's VT swap (1,502 cells swapped) takes the fan-in of its worst
endpoints, and that fan-in runs through the launching registers into the
tree. The registers below those buffers were clocked up to 34 ps earlier.
``make clock-report`` had read ``cts/tree.odb``, before the repair, so
cts-14's figures did not show it.

With the seven buffers set back to LVT on the release run's global
routes (a trial, not a flow step), placement parasitics at SS, ``flow/clock_report.tcl``:

============================  ===================  ===================
Group, SS (ps from the mean)  as routed            buffers back to LVT
============================  ===================  ===================
All gated registers           -57.9 to +57.3 (80   -35.7 to +52.8 (16
                              outside the window)  outside)
All ungated registers         -37.2 to +21.9       -21.1 to +17.4
Port registers, gated         -18.7 to +39.3       -23.1 to +34.9
Port registers, ungated       -37.2 to +13.3       -21.0 to +8.8
============================  ===================  ===================

On global-route parasitics the same trial gave -40.3 ps and TNS -9.68 ns
(as routed: -37.35 ps, -1.77 ns): the repair had used the faster branch as
skew for the paths launched below it, at the cost of the port window.

``flow/cts.tcl`` now marks every buffer that drives a clock net
``dont_touch`` after the tree is written and before any repair; the mark is
kept in the database for the later stages. ``flow/eco.tcl`` sets the same
mark for a database that lacks it. The clock gates are left out: a first
trial that marked them too stopped in the tree stage's ``repair_design``::

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin '_116093__copy_6/SE' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net net27796

The stage with the buffers kept (six threads, cores 8 to 13, beside the
release run's detailed route; place-12's database from that run;
1,732 s, 3.0 GB)::

   Clock buffers kept from repair: 1273
   [INFO RSZ-0051] Resized 1592 instances: 97 up, 0 up match, 0 down, 1495 VT
   Fast corner alone, after hold repair
   worst slack min 2.77
   Slow corner alone
   worst slack max -18.20
   tns max -724.14

The first repair swapped seven cells fewer, and no clock buffer is SLVT at
the end of the stage (one ``BUFx12f_ASAP7_75t_SL``, which repair put on the
``clk`` port net before the tree, drives every register alike).
``flow/clock_report.tcl`` on the stage's final database, placement
parasitics:

=========================  ====================  ====================
Port registers (ps)        cts-14 (as carried)   cts-15
=========================  ====================  ====================
SS                         -37.7 to +39.5        -23.2 to +35.0
TT                         -25.1 to +35.0        -16.9 to +32.4
FF                         -18.0 to +32.8        -14.7 to +31.4
All gated, SS              -57.9 to +56.7 (78    -35.9 to +52.2 (16
                           outside)              outside)
=========================  ====================  ====================

Setup at the end of the stage is -18.20 ps, TNS -0.72 ns (cts-14 as
carried: -17.74 ps, -0.26 ns); hold at FF alone +2.77 ps in both. The
largest clock slew at a register is 51.9 ps at SS and 35.0 ps at TT in
both. ``make clock-report`` now reads the stage's final database.
