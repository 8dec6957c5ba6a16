cts-1: stock tree on the placed database
========================================

The first clock tree stage on the placed database of place-4 (RTL commit
b78d2e6), with one BUFx12 tree for ``clk``, the 18 macro clock pins taken
off the clock net before the tree and joined to its register leaves after
it. Three starts were needed before the tree stood.

The tree builder stopped on its dummy loads, which it could not find a
layout for with the slow and fast Liberty both loaded::

   [ERROR CTS-0118] No phyiscal master cell found for dummy cell CKINVDCx10_ASAP7_75t_L.

The tree is now built with ``-dont_use_dummy_load``. The second start
stopped in our own macro hook, because the walk down the tree followed only
buffers named ``clk*`` and missed the builder's ``delaybuf_*`` cells.

The third start built the tree. The builder puts the 396 clock gates on a
tree of their own ("for macros") and the 2,177 ungated flops on another,
and pads the branches with chains of delay buffers (84 in all). It
overshoots. Seventeen of them sit in front of the register clock gate
``u_cfg_gate.u_icg``::

   Clock clk
    500.85 source latency u_control.u_fetch.slot_state_q[1]$_SDFFE_PP0P_/CLK ^
   -240.02 target latency _123756_/CLK ^
   worst slack max -337.13
   worst slack min -691.79

At SS the ``clk`` registers arrive between 412 and 542 ps (mean about
470 ps), and the ``cfg_clk`` registers at 815 ps. The worst hold path runs
from ``scan_in[6]`` into a ``cfg_clk`` register, whose clock comes 700 ps
after the reference register of the port budget. The run was stopped before
repair.

Neither option of the tree builder helped. ``-balance_levels`` is obsolete
and changes nothing, ``-delay_buffer_derate 0`` is not applied by this
build's command, and ``-no_insertion_delay`` spread the ``clk`` registers
from 300 to 600 ps. The fix, in cts-2 and cts-4, is to shorten the delay
chains by script.

=====================  ===============
Figure (SS, FF hold)   cts-1, no repair
=====================  ===============
WNS setup (ps)         -337
TNS setup (ns)         -215
WNS hold (ps)          -692
clk latency (ps)       412 to 542
cfg_clk latency (ps)   815
=====================  ===============
