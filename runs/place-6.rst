place-6: register counters and the corrupt-offset path
=======================================================

The RTL of place-5 plus two changes in control. The register file's 32-bit
event counters now add in four 8-bit parts with registered carries, and each
event is registered before it is counted, so no carry runs through more than
eight bits; a clear or reset sets one flag instead of reaching about 180
flops. An offset above the window now gives a zero match after one registered
compare, which removed the 32-bit replacement offset from the scan. The flow
was unchanged, with four threads.

The end of the placement log::

   worst slack max -0.09
   tns max -0.09
   Design area 28348 um^2 55% utilization.
   Cells L   95702 (93.7%)
   Cells R     401 (0.4%)
   Cells SL   6022 (5.9%)

=====================  =========  =========
Figure                 place-5    place-6
=====================  =========  =========
WNS (ps)               -7.6       -0.09
TNS (ns)               -0.008     -0.0001
Failing endpoints      2          1
Synthesized cells      90,678     90,338
Placed cells           102,311    102,125
SLVT share             6.4%       5.9%
=====================  =========  =========

The one endpoint left is ``u_near_hist.out_tdata[35]``, from the copy unit's
``m_copy_amount`` through the literal rotator and merge, 0.09 ps short. The
``rst_n`` paths of place-5 now pass. One buffer made by ``repair_design``
drives 25 loads against a fanout limit of 24. Placement is within the goal
of -47 ps with 47 ps to spare, before the clock tree.
