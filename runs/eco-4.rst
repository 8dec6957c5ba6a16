eco-4: launching registers and hold swaps in the ECO
====================================================

The ECO of eco-3 swaps only for setup. Hold misses at FF after routing
(signoff-3 and signoff-4: -7.4 ps, 46 endpoints in mode ``func``) come
from paths that need a few picoseconds more: a register through an
inverter and a buffer into a literal macro's ``wdata_in``, and scan
inputs of the fetch unit's ``tag_q`` registers whose capturing clock
arrives up to 46 ps after the launching one. In the LEF views the RVT
cells, too, differ from their LVT twins only in the threshold layers
(``SDFHx1``, ``HB1xp67`` to ``HB4xp67``, ``BUFx2``, ``INVx1``,
``NAND2x1`` compared with those lines left out), so a slower twin is a
metal-free hold fix.

After the setup passes, the launching register of each endpoint that
still fails takes its SLVT twin where hold at its outputs keeps 10 ps
(``SDFHx1`` from LVT to SLVT saves 13 to 14 ps of clock to output at SS
and costs 5 ps at FF; its clock pin grows by 0.014 fF, 3%); one whose
hold then fails is taken back. Up to six hold passes follow, with the paths that
start or end at ``cfg_clk`` left out (with two corners loaded its latency
mixes them, cts-2). On the worst path of each failing hold endpoint, the
cell whose outputs keep the most setup slack, and at least 25 ps, takes
its slower twin (SLVT to LVT, LVT to RVT); the launching register counts,
the capturing register, macros and clock tree do not. The extraction is
read again after each pass, and a swap that leaves setup failing through
the cell is taken back. From the Liberty tables, ``SDFHx1`` from LVT to
RVT adds 6 to 7 ps of clock-to-output at FF and 18 to 22 ps at SS, hence
the margin.

Run on the copy of the release run's routed database that eco-3 used
(signoff-3's ``route/fhc.odb``), ``flow/eco.tcl`` of this commit, three
threads on cores 12 to 14 beside the release run of 6464825::

   Pass 6: 24 cells to SLVT
   worst slack max -32.20
   tns max -936.31
   Launching registers: 2 to SLVT, 0 taken back
   worst slack max -28.54
   tns max -908.29
   Hold within clk
   worst slack min -7.38
   Endpoints that fail hold: 46
   Hold pass 1: 18 cells to a slower twin, 0 taken back, 27 endpoints fail hold
   worst slack max -28.54
   worst slack min -6.65
   Hold pass 2: 10 cells to a slower twin, 0 taken back, 19 endpoints fail hold
   worst slack max -28.54
   worst slack min -6.65
   Cells swapped: 5352

1,241 s and 17.2 GB for the swap session. Two registers took SLVT
(``u_fetch.found`` and ``u_rob.head_valid_q``), and setup went from -32.2
to -28.5 ps, TNS from -0.94 to -0.91 ns; which startpoints the hold margin
kept out was not counted. The hold passes left setup unchanged, and 28
cells were slowed (15 INVx1, 7 BUFx2, two
BUFx3, two AO22x1, one AND2x2, one INVx4, all to RVT). The 19 endpoints
that still fail, the worst at -6.65 ps, are scan inputs launched by
registers whose functional outputs have less than 25 ps of setup slack,
so no cell on their paths may be slowed; they need hold margin or skew
from the tree stage. The hold figures are those of the flow's constraints
(scan enable free) in a session with SS and FF; the sign-off check runs
each mode and corner alone. Paths of ``cfg_clk`` and the TT corner are
not seen here (signoff-4: -2.3 ps at TT in mode ``shift`` on
``s_axil_rready``).
