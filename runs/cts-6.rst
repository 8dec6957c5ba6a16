cts-6: gate copies at their registers, no delay chains, hold by corner
=======================================================================

cts-5 lost its placement slack to the clock tree: the tree builder balanced
the 400 synthesized clock gates as a tree of their own and chained 5 to 20
delay buffers ahead of some branches, flop arrivals spread from 452 to
608 ps at SS, gates' clocks ran about 200 ps ahead of their registers, and
hold repair in a two-corner session added 22,040 buffers. cts-6 is the
rewritten ``flow/cts.tcl`` on the placement of place-6 (RTL 473fb70), with
four threads.

* Each clock gate is copied so that one copy drives at most 16 registers
  within 30 um, and the copy is placed among them (ICGx3 for eight or fewer
  registers, else ICGx5). The 400 gates became 1,920; the ``cfg_clk`` gate,
  on which the clock is defined, stays single.
* ``clock_tree_synthesis -clk_nets {clk cfg_clk} -no_insertion_delay`` with
  BUFx12 and sink clustering builds one tree to the gates and the ungated
  registers, with no tree below a gate and no delay-buffer chain. Each leaf's
  ungated registers and macros get one BUFx12 of their own, which matches
  the gate delay beside them.
* The ``cfg_clk`` gate is moved two levels up the tree, since its registers
  arrived 94 ps late.
* Setup and hold are repaired with both corners loaded, leaving out hold
  into ``cfg_clk``, which that session overstates. A second session with
  the fast corner alone repairs those paths, and a third with the slow
  corner alone reports. Hold repair may use the HB delay cells.

From ``measure_SS.log`` in the stage's folder, with one corner loaded::

   SS flops clk     n 17470  min 324.2 p10 350.0 p50 361.6 p90 373.4 max 405.1
   SS flops cfg_clk n   151  min 377.6 p10 377.9 p50 387.0 p90 394.8 max 395.0
   SS macro pins    n    14  min 355.8 p10 360.7 p50 385.8 p90 401.3 max 401.6
   worst slack max -33.83
   tns max -749.45

=============================  ===========  ===========
Figure                         cts-5        cts-6
=============================  ===========  ===========
Flop arrivals at SS (ps)       452 to 608   324 to 405
Setup WNS at SS (ps)           -344         -33.8
Setup TNS at SS (ns)           -119         -0.75
Hold WNS at FF, alone (ps)     not run      +0.4
Hold buffers                   22,040       5,122
Standard cells                 127,199      110,183
Largest legalization move      95 um        68 um
=============================  ===========  ===========

What limits it: the skew tails come from the tree builder's last level,
where buffers with 20 or more loads drive long wires to some leaves, and
the ``cfg_clk`` move is as coarse as one tree level (about 35 ps). The worst
setup paths are gate enables fed from ``out_tready`` with its 420 ps budget,
whose gate clock comes about 80 ps before the late registers'. Hold repair
is driven mostly by input ports: 1,425 port endpoints needed 41 ns of hold
in total before repair, since every port register pays the derates on about
225 ps of latency. Ten gate enables miss the maximum slew by up to 3.7 ps.
The gate copies have not yet been through equivalence, the scan check or
sign-off. The run was not routed.
