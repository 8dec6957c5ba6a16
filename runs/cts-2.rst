cts-2: the register clock gate's delay chain shortened
======================================================

Fourteen of the 17 delay buffers in front of ``u_cfg_gate.u_icg`` were
taken out, as many as the difference of the means over the chain's delay
per buffer. That moved the ``cfg_clk`` registers from 340 to 90 ps after
the ``clk`` registers, not to zero, since the shorter chain also drives
sharper edges. The run was stopped in setup repair, because the first
paths showed three other problems::

   worst slack max -233.74
   worst slack min -365.22

The worst setup path runs from the ``out_tready`` port through nine levels
of logic into the enable of a clock gate. The gate's clock comes from the
gate tree, about 190 ps before the registers' mean that the port budget
counts from, and the gate wants 89 ps of setup. That is a miss of the
RTL's structure against the tree, and repair can take only part of it.

The worst hold path, -373 ps at FF, again ends at a ``cfg_clk`` register.
With both corners in one session, the timer gives the generated clock the
slow corner's latency up to its gate even in the fast-corner check, so the
capture edge is about 190 ps late against a launch at fast-corner speed.
Sign-off times one corner at a time and does not see this. Hold repair now
leaves out the paths into ``cfg_clk`` registers, with a false path that is
set only around the repair.

The line-cache macros were hung on one leaf net, 50 um from two of them,
and their clock came 160 ps after the registers that feed them (hold
-181 ps at the macro data pins). Each macro clock pin now gets a buffer of
its own, a twin of the nearest leaf buffer on that buffer's input.
