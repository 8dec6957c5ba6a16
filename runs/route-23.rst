route-23: select copies in the copy unit, placement to global routes
=====================================================================

A trial of an RTL change after the freeze, on branch ``select-copies``
(commit 5531211): the M-stage rotate amounts and window selects of the copy
unit (19 bits) held in eight copies, copy g driving byte lanes 4g to 4g+3,
each copy its own instance so that synthesis keeps it. The reason is the
routing stage's worst path of route-22 and signoff-7: from
``u_copy.m_lit_amount[1]`` six buffer levels (about 280 ps) fan the select
out to the rotator before any logic. ``make check-select-equiv`` (yosys,
``equiv_simple -seq 2`` and ``equiv_induct``) proves the changed unit
equivalent to that of 03d2f9e, 6,201 paired signals, and fails on a
rotator without its one-byte stage (512 signals unproven). ``signoff run
--only lock,design,bench,coverage,mutants`` passed with the same bench
figures (32.00 and 9.15 B/cycle, latencies 9 and 9).

A worktree of that commit with an empty build folder, ``make
build/fhc/route/global.odb THREADS=7 CPUS=0-6``, beside signoff-8's
detailed route:

==========================================  ===================  ====================
Step                                        route-23             signoff-8 (03d2f9e)
==========================================  ===================  ====================
Synthesized cells                           91,538 (152 copies)  92,279
Placement, setup at SS                      +1.48 ps             +1.18 ps
Tree stage end                              -3.53 ps, -0.010 ns  -9.60 ps, -0.140 ns
First global route (1.1 scale)              -64.80 ps            -71.67 ps
After legalization and full route           -36.71 ps, -7.91 ns  -31.34 ps, -2.52 ns
After the second design repair              -38.33 ps, -4.26 ns  -28.68 ps, -1.60 ns
Same database, placement estimates          -3.14 ps, -0.011 ns  -16.33 ps, -0.219 ns
==========================================  ===================  ====================

On placement estimates the copies remove the copy unit's paths from the
worst list (the worst are rst_n into ``u_fetch.candidate_line_q`` and
clock-gate enables), but on the global routes the database reads worse
than signoff-8's at the same step. The global-route paths were not
reported before the stage stopped, so the cause of that difference is not
known. The stage stopped in its second session: GRT-0183 (heap underflow
in the router's 3D maze search, net ``u_copy.previous[120]``) during the
incremental design repair, a step that L16's catch does not cover.

The change is not on main. It is judged neither better nor worse on
routed timing until a routing stage completes on it.
