cts-17: a hold session in mode shift
====================================

In mode ``shift`` every input counts from clk's mean arrival, the
register block's ``s_axil_*`` inputs too, while the flow's mode counts
those from ``cfg_clk``'s, which arrives later behind its gate. signoff-4
found -2.3 ps at TT in ``shift`` from ``s_axil_rready`` to
``u_regs.rvalid_q``, which no session of the flow had timed. The tree
stage of this commit (``flow/cts.tcl``) adds a session
(``CTS_STEP=shift``) between the fast-corner hold session and the slow
corner's check: mode ``shift`` at TT and FF (shift mode has one clock, so
no generated clock mixes the corners), hold repair at the stage's 5 ps
margin, legalization.

Run on the release run of 6464825's placement, three threads on cores 12
to 14, 1,707 s, 3.0 GB:

=========================================  ==========
Figure                                     cts-17
=========================================  ==========
Hold in ``shift``, TT and FF, before       +3.67 ps
Hold buffers of the session                3
Hold in ``shift``, TT and FF, after        +5.15 ps
Setup at SS alone, end of stage            -18.20 ps
Hold at SS alone, end of stage             +15.12 ps
=========================================  ==========

The other sessions gave cts-15's figures (4,463 and 75 hold buffers,
-18.20 ps). On placement parasitics the shift inputs passed before the
session; whether its 5 ps hold after routing at TT is reached is not yet
known.
