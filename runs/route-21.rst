route-21 and route-22: useful skew on the global routes
=======================================================

route-21: useful skew on the global routes, before the design repair
--------------------------------------------------------------------

A trial of the tree stage's useful-skew step (now ``flow/skew.tcl``, shared
with the tree stage) in the routing stage: one pass after the full route
that follows legalization, with a hold guard of 30 ps (the step and its
guard) on the side that each move brings closer, since hold is not
repaired again before the ECO. Tree database of cts-20, seven threads on
cores 8 to 14, beside the detailed route of signoff-7; 2,578 s, 4.3 GB.

The pass moved 23 registers one delay buffer earlier and 82 later, with 23
new second or third delay buffers. The design repair after it stopped at
once on EST-0104 (inconsistent parasitics state): the moves reconnect
clock pins in the database, behind the estimator's back. The stage caught
the error and went on in its second session, so these figures are without
the second design repair:

===================================  ==============  ==============
Point in the stage                   route-20        route-21
===================================  ==============  ==============
After legalization                   -31.34, -2.52   -31.34, -2.52
After the next full route            -32.42, -1.83   -33.08, -1.46
Slew pins after it                   59              180
End of the stage                     -32.42, -1.85   -46.57, -1.93
Slew pins at the end                 0               22
===================================  ==============  ==============

(WNS in ps, TNS in ns, SS on the 1.1 scale.) TNS after the full route fell
by 0.37 ns against route-20 although the slew repair did not run; the
incremental repair of the 180 slew pins then cost 13.5 ps of setup.

The step now follows the second design repair and runs only where that
repair ended; route-22 is that trial.

route-22: useful skew on the global routes, after the design repair
-------------------------------------------------------------------

The same step after the second design repair, and only where that repair
ended (it did), then ``repaired2.odb`` and the stage's second session. Same
tree database and cores; 2,582 s, 4.3 GB.

The pass moved 22 registers earlier and 82 later, with 23 new delay
buffers.

===================================  ==============  ==============
Point in the stage                   route-20        route-22
===================================  ==============  ==============
After legalization                   -31.34, -2.52   -31.34, -2.52
After the next full route            -32.42, -1.83   -28.68, -1.60
Slew pins after it                   59              51
End of the stage                     -32.42, -1.85   -29.44, -1.82
Slew pins at the end                 0               0
Design area                          30,039 um2      30,049 um2
===================================  ==============  ==============

The worst path is now ``u_copy.m_lit_amount[1]`` to
``u_near_hist.out_tdata[6]`` (-29.44 ps), of the same kind as signoff-7's
stage ended on. Its cells, read from route-22's database, run from x 71.5
um (the register's first buffer) west to 43.6 um, then east through 60.1,
123.2 and 206.1 um to the output register's last gates at 218.5 um, near
y 54 um all the way: the copy unit's literal amount crosses about 180 um
of the block to the near history's output mux. The step is in the flow from this commit; not yet
detail-routed. Hold on the moved registers is judged only after the
extraction, in the ECO and the sign-off.

The tree stage with the step moved into ``flow/skew.tcl`` and the helpers
``driver_of`` and ``pin_name`` into ``flow/ports.tcl`` reproduces cts-20's
end-of-stage endpoint report to the picosecond (-9.60 ps, TNS -0.140 ns;
same placement, seven threads, 1,251 s).

A release run of 8bc05de, a clean clone on eight threads (cores 7 to 14),
started at 20:28 at the end of the session: its tree stage (1,316 s) ended
at -9.60 ps, TNS -0.140 ns, and its routing stage at -29.44 ps, TNS -1.82
ns with no slew pin, the figures of cts-20 and route-22 on seven threads
to the picosecond. Its detailed route had only begun when the session
ended.
