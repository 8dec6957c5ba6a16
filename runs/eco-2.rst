eco-2: the ECO on the release run's routed database, out of memory
==================================================================

The ECO stage of the release run (signoff-3; ``flow/eco.tcl`` of 602038e,
eight threads, address space capped at 46 GB) on its detailed route, which
had ended with no router marker in 9,037 s at 37.8 GB.

On the extracted routed database, before any repair::

   Before the ECO
   worst slack max -85.21
   worst slack min -110.85
   tns max -26036.78
   Setup -85.2 ps, hold -110.8 ps, 293 slew and 0 capacitance misses
   Clock buffers kept from repair: 1273

The global routes of the same database had given -37.35 ps and TNS
-1.77 ns after the routing stage's repair, and 61 slew pins. The worst
extracted path runs from ``u_datapath.u_copy.m_low_select[3]`` to the near
history's ``out_tdata[109]``; two BUFx2 on it drive 36.4 and 13.6 fF with
179 and 71 ps of slew, and the capturing register is clocked 35 ps before
the launching one. On a sample of 2,994 signal nets the extracted wire
capacitance is 10% above the global-route estimate for nets above 1 fF
(median ratio 1.02 from 1 to 3 fF, 1.12 from 3 to 10 fF, 1.11 above 10 fF)
and below it for the shortest nets.

The repair (both corners loaded, as the stage does)::

   [INFO RSZ-0051] Resized 984 instances: 315 up, 0 up match, 0 down, 669 VT
   [INFO RSZ-0043] Swapped pins on 113 instances.
   [INFO RSZ-0049] Cloned 1 instances.
   [INFO RSZ-0046] Found 315 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 314 hold buffers.
   Repair touched 1305 nets
   [INFO GRT-0009] rerouting 929 nets.
   [INFO GRT-0018] Total wirelength: 15504 um

The incremental global route took seconds. The detailed route that
followed then assigned tracks to every net of the block, as the full route
does (592,756 vertical and 452,828 horizontal wires, against 592,289 and
452,764 in the route stage), and its first pass worked over the whole die
at the full route's pace (10% in 2 min 32 s, 20% in 6 min 43 s), on top of
the 8.9 GB that the session already held for the timer and the
parasitics::

       Completing 20% with 0 violations.
       elapsed time = 00:06:43, memory = 41769.04 (MB).
   Command terminated by signal 6
   1456.03 s elapsed, 47474208 kB peak

So the detailed router of this OpenROAD routes the whole block again after
an ECO, however few nets changed: an ECO that inserts cells costs a full
detailed route (about 2.5 hours on eight threads), and it cannot run in the
session that holds the timer. The release run went on without the ECO's
repair (``ECO_REPAIR=off``, signoff-3).
