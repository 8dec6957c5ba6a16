# Kimono-FHC: far-history copy engine

`fhc` is the copy stage of one Zstandard decompression engine. It turns
decoded sequences and literals into the decompressed byte stream at 32 bytes a
cycle: literals are staged on chip, copies from up to 16 KiB back read an
on-chip near history, and older copies read the writer's DRAM history through
an 8 KiB, 4-way line cache filled over a 512-bit AXI4 read master. It is one
flat level on ASAP7 with 14 fakeram macros and a 1.067 GHz core clock. The
ports and registers are specified in [doc/interface.rst](doc/interface.rst),
the design in [doc/plan.rst](doc/plan.rst), the reviews of the plan and of
the routed design in [doc/design_review.rst](doc/design_review.rst), and
what the top level needs in [doc/integration.rst](doc/integration.rst).

![routed layout of signoff-11 (RTL of 5b5efc9, final database)](runs/img/route-signoff-11.png)

**Release 1.0 is commit fc919b0. The block is not signed off.** Its release
run, signoff-9, is `make signoff` on a clean clone of that commit
([runs/signoff-9.rst](runs/signoff-9.rst), about 5.0 hours on eight
threads). The machine's `signoff` command gives `SIGNOFF OPEN` for `fhc`:
26 checks pass and two stay open, `slack` (setup -18.5 ps at SS on 12
endpoints, hold -11.4 ps at FF on 35 endpoints in `func` and 71 in `shift`,
-5.2 ps at TT) and `electrical` (8 scan-enable pins of clock-gate copies at
up to 372 ps against the 320 ps slew limit). The project's own checks
(`check-scan`, `check-xprop`, `check-vt`, `check-floorplan-final`) pass on
its final database, and the hand-off package was built and read in that
run. Its RTL (frozen at 03d2f9e) passed its bench, coverage and mutant
checks (one control mutant survives), and the bench passed on its netlist
too. Every timing and power figure rests on the SRAMs' typical-only views
and is an estimate.

**Main has moved on from release 1.0, and its layout is not signed off.**
The RTL was changed after the freeze to mend four design faults, each with
a bench test that fails on the RTL of release 1.0 (a2118ef and f4ad81a):
a restart after a frame closed by an empty last sequence left every later
flush hanging; a restart to a lower position could read stale DRAM,
because an old-range `wr_commit_pos` passed for a new-range one; a
`CONTROL` write in the last cycle of a core reset acted after it; and a
long far copy could hold `m_axi_rready` low for tens of cycles. Two more
faults were mended at cbe794e and 5b5efc9, with a writer that moves
`wr_commit_pos` to `START_POS` only as it commits the new stream's first
beat: a second restart with no output beat since the first never ended,
and a new stream whose first sequence copies from before its start never
read its line. The `commit` run of the bench tests both, with an empty
frame between the restarts too and with random restarts, and fails on the
RTL before the mend. The shift
mode now times `scan_en`, and the static drop's supply points follow the
stated bump grid (`make supply-points`). On the RTL of main the bench
passes 15 of 15, coverage is 99.93% of lines and 99.68% of branches, and
the mutants are caught 30 of 30 and 19 of 20 in control (the survivor is
the one of release 1.0). CI passed on a clean clone of 2273942 with an
empty HOME in 800 s on five cores.

The layout of main's RTL is signoff-11
([runs/signoff-11.rst](runs/signoff-11.rst)): `make signoff` on a clean
clone of 5b5efc9, whose routing stage went on with the flow of 832e11d
after a GRT-0183 stop (L19) and whose sign-off ran with the configuration
of c42d602. Its detailed route ended with no marker. Run again on the same
build with every miss in `signoff/pending` (f861c47), the machine's
`signoff` command gives `SIGNOFF OPEN` for `fhc`: 25 checks pass, routing,
LVS, DRC, the grid and the static drop among them, and three stay open.

| Open check | signoff-11 |
|---|---|
| `slack` | setup -26.1 ps at SS in `func` on 38 endpoints (TNS -0.371 ns), from the input `wr_commit_pos[6]` through the restart's commit select to `u_fetch.commit_line_q[7]`; hold -7.4 ps at FF on 53 endpoints, -5.0 ps at TT (10), -0.4 ps at SS (1, from `scan_in[9]`) |
| `clocks` | one of 2,814 port registers, `u_copy.row_open`, 63.3 ps after the mean at SS and 51.0 ps at TT (limit 46.875 ps), behind three useful-skew delay buffers (L21) |
| `electrical` | 20, 13 and 23 pins over the 320 ps slew limit at SS, TT and FF, mostly scan-enable pins of clock-gate copies (worst 373.6 ps at FF) |

The own checks pass on its final database. A trial ECO with new cells on
its swap ECO's database (eco-7, [runs/eco-7.rst](runs/eco-7.rst)) moved
`row_open` one buffer up, gave the input path useful skew and a buffer,
added 907 hold buffers, and routed the whole block again with no marker.
On that route the sign-off's timing found every hold check met, but setup
-69.7 ps at SS and 90 slew pins at SS on nets that the ECO had not
touched. Threshold swaps on the new route then gave setup -15.3 ps at SS
on 27 endpoints, every hold check met and the port registers within
42.0 ps of their mean, but 69, 31 and 40 slew pins at SS, TT and FF (the
sign-off's `slack`, `clocks` and `electrical` checks alone; no whole
sign-off). It is not the layout of record, and `make signoff` does
not run it.

How closure got here: the routed design was first judged whole in
signoff-2 (setup -471 ps, hold -70 ps, port skew 104 ps against 46.9 ps,
1,213 slew pins, 3.60% static drop). Each cause found since then was
judged at the tree or on global routes before a detailed route; each is a
finding of the routed design's review, L1 to L21 in
[doc/design_review.rst](doc/design_review.rst), with the runs that show
it, and [runs/README.rst](runs/README.rst) tables every run.

| Release run | Commit | Setup at SS | Hold at FF | Slew pins (SS / TT / FF) | Open |
|---|---|---|---|---|---|
| signoff-2 | 638ed2d scripts, no ECO | -471 ps | -70 ps | 1,213 at SS | clocks, electrical, slack, routing, ir |
| signoff-4 | 7a345e7, ECO of ec01c8b | -32.2 ps, 92 endpoints | -7.4 ps | 259 / 59 / 93 | slack, electrical |
| signoff-5 | 6464825, ECO of ea18311 | -42.6 ps, 282 endpoints | -12.4 ps | 153 / 94 / 98 | slack, electrical |
| signoff-6 | 45b13ff | -42.4 ps, 177 endpoints | -14.3 ps | 0 / 0 / 6 | slack, electrical |
| signoff-7 | a33d019 | stopped in the detailed route | | | |
| signoff-8 | 8bc05de, continued at 9e88b01 | -18.5 ps (flow's figure) | -11.35 ps within `clk` (flow's figure) | 8 (flow's figure) | grid failed; the rest of the verdict was lost with the machine |
| **signoff-9 (release 1.0)** | **fc919b0** | **-18.5 ps, 12 endpoints** | **-11.4 ps** | **8 / 8 / 8** | **slack, electrical** |
| signoff-10 | f4ad81a (the four mends), finished at 491a800 | -33.2 ps, 38 endpoints | -14.7 ps | 9 / 9 / 28 | slack, electrical, routing and lvs (one M2 short, one M4 miss) |
| signoff-11 | 5b5efc9 (the restart mends), flow of 832e11d | -26.1 ps, 38 endpoints | -7.4 ps | 20 / 13 / 23 | slack, clocks (one port register at 63.3 ps), electrical |

## Targets and results

The layout figures come from signoff-11, the layout of main's RTL, and
the bench figures from the RTL of main,
unless the row names another run, each with its record in [runs/](runs/).
*place-10* is the placement of the frozen RTL on the committed floorplan,
and *far-spread-2* the bench's spread-latency test at each depth. Everything rests on the
SRAMs' typical-only Liberty views with a 10% derate, so every timing and
power figure is an estimate.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Near throughput, literal runs of 32 to 64 bytes each followed by a near match of 32 to 128 bytes, `ROB_DEPTH` 64 | at least 32 B/cycle | 32.00 on the RTL of main; 32.00 on the released netlist of 1.0 | `test=workload`; signoff-9 (gatesim) | met |
| Near throughput, near matches of 32 to 128 bytes with no literals, `ROB_DEPTH` 64 and 128 | at least 32 B/cycle | 23.11 on the RTL | `test=near_only`, run by name | missed |
| Near throughput, literal-only sequences of 32 to 64 bytes, `ROB_DEPTH` 64 and 128 | at least 32 B/cycle | 19.48 on the RTL | `test=literal_only`, run by name | missed |
| Far throughput, 300-cycle reads, `ROB_DEPTH` 64 | at least 8 B/cycle | 9.15 on the RTL of main, 9.13 to 9.16 on the released netlist of 1.0 (four seeds); about 3.0 to 4.2 with reads due 200 to 400 cycles after their request (`test=far_spread`, streams of 1,200 and 2,500 matches, nine runs), about 2.2 to 2.8 at `ROB_DEPTH` 96 and 128 | `test=workload`; signoff-9; far-spread-2 and far-spread-3 | met at 300 cycles |
| `m_axi_rready` low with a response waiting | at most 4 cycles (interface) | at most 3 in every bench run, five seeds | `rready_limit` in every run | met in the bench |
| Near copy latency, offsets 1 to 16384 | at most 9 cycles | 9, first at offset 5 from row byte 0, on the RTL and on the released netlist | signoff-9, `test=workload` | met, no margin |
| Far-hit latency (worst, incl. two rows of one way) | at most 9 cycles | 9, on the RTL and on the released netlist | signoff-9, `test=workload` | met, no margin |
| Bench runs | all pass | 15 of 15 on the RTL of main; 24 of 24 on signoff-11's synthesized and final netlists (gatesim) | `signoff run --only design,bench,coverage,mutants` on main; signoff-11 | met |
| Coverage | 90% of lines and branches | 99.93% lines, 99.68% branches (not reached: `fhc_fetch.sv` 503, and 734, where both response slots wait for the line cache at once, which the one-cycle fill wait no longer lets happen in the bench) | the same run on main | met |
| Mutants | 26 of 30, and 14 of 20 in control | 30 of 30, 19 of 20 in control; mutant 97 (`fill_valid` without the done-queue limit, 96 in signoff-9) survives; a proof outside the repository showed it equivalent on release 1.0's line cache, and it was not run again on main's | the same run on main | met, one survivor |
| Setup at SS after placement (goal) | WNS at least -47 ps | -2.76 ps, TNS -0.006 ns | place-10 | met |
| Setup and hold in both modes, SS and FF, routed | no violation | setup -26.1 ps at SS in `func` on 38 endpoints (TNS -0.371 ns), met at TT (+85.6 ps) and FF (+147.9 ps) and in `shift` (+2.44 ns at SS, `scan_en` to the scan-enable pins); hold -7.4 ps at FF on 53 endpoints in both modes, -5.0 ps at TT (10), -0.4 ps at SS in `func` and -1.0 ps in `shift` (1, from `scan_in[9]`) | signoff-11 | open |
| Routing | no overflow, no open net | no marker after 14 passes of the detailed route, and the sign-off's routing check passes; 1,268,716 um of wire, 1,578,581 vias | signoff-11 | met |
| Cells | about 50,000 (ceiling 100,000) | 92,387 synthesized, 112,228 standard cells in the final database | signoff-11 | synthesized under the ceiling, placed over it |
| SLVT share | at most 35% | 8.2% of the standard cells | signoff-11, `make check-vt` | met |
| Utilization and outline | 52%, 3:2, fixed at RTL freeze | 285.12 x 190.08 um (54,196 um2), 52.0% before placement, 57.7% in the final database | signoff-11, `make check-floorplan-final` | met, frozen |
| Keep-out 20 um at 40%/60% | no cells, no routing below M5 | x and y 104.05 to 124.05 um, no instance and no shape on M1 to M4 or V1 to V4 inside it | signoff-11, `make check-floorplan-final` | met |
| Pin edges, macro orientation | as specified | all pass on the final database | signoff-11, `make check-floorplan-final` | met |
| Scan | 16 chains within one flop | 16 chains of 1,103 or 1,104 flops, all 17,661, shift simulated bit-exactly through every chain on the final database | signoff-11, `make check-scan` | met |
| Signal layers | M1 to M7 | routes on M2 to M7, none on M1, M8 or M9 | signoff-11 | met |
| Clock skew at port registers, clock slew | at most 46.875 ps, 60 ps | port registers within 63.3 ps (SS), 51.0 ps (TT) and 44.4 ps (FF) of the mean, one register over at SS and TT (`u_copy.row_open`, L21); clock slew 40.7 ps at TT | signoff-11 | open |
| Slew and capacitance | Liberty and 320 ps | 20 pins over at SS, 13 at TT and 23 at FF, in both modes, scan-enable pins of clock-gate copies and at SS 9 logic-cell inputs (worst `_146147__copy_27/SE`, 373.6 ps at FF); no capacitance miss | signoff-11 | open |
| Static IR drop | at most 3% per rail | VDD 2.12% (14.8 mV, at a clock delay buffer at (25.4, 146.6) um), VSS 1.97% (13.8 mV, at a clock buffer at (25.4, 131.8) um), on the 72 points a rail of the 50 um bump grid | signoff-11 | met |
| Power, typical corner, workload | (reported) | 117.4 mW, 89.3 mW of it in the SRAMs | signoff-11 | estimate |
| Control outputs known after reset | no X | pass | signoff-11's synthesized netlist, `make check-xprop` | met |
| Constraints (sdc, constrained, exceptions) | sign-off's checks | pass, 99,434 timed endpoints with `scan_en` timed in `shift` | signoff-11 | met |
| DRC, LVS | no class beyond a stock block's | both pass | signoff-11 | met |

## What is closed and what is open

Closed: the specification and the review tables, the Murphi models of the
line-state protocol and the scan pipeline (`make model`), the complete RTL
(frozen at 03d2f9e with the outline derived from it, and mended at
a2118ef, f4ad81a, cbe794e and 5b5efc9), the bench with its reference model
and directed tests for every review finding and for each of the six mends,
coverage and mutants above their bars, constraints for both modes, and the
flow through detailed routing, GDS and the hand-off package. The release
run of fc919b0 (signoff-9) passes 26 sign-off checks and every own check.
The layout of main's RTL (signoff-11) passes 25, among them routing, LVS,
DRC, the grid, the static drop on the bump-grid points and `slack`'s
shift-mode setup with `scan_en` timed, and every own check. Every flow
stage has a script and a make target, and the review of the routed design
([doc/design_review.rst](doc/design_review.rst), L1 to L21) follows each
of its findings to a run. CI (`bash .ci/run`) passed on a clean clone of
2273942 with an empty HOME in 800 s on five cores (`CPUS=10-14
THREADS=5`, beside two sign-off timing runs).

Open, in order of work. `slack` and `electrical` have each been missed by
more than three release runs with different fixes (signoff-4 to
signoff-11), and `clocks` came back in signoff-11, so all three stay in
`signoff/pending` with signoff-11's figures:

- Setup at SS: -26.1 ps on 38 endpoints in signoff-11 (best, signoff-9:
  -18.5 ps on 12), -125.5 ps on the flow's extraction before the swap ECO. The
  worst paths run from `wr_commit_pos` on the east edge across the die to
  the fetch unit's `commit_line_q`, clocked 37 ps before the port
  registers' mean, over a 163 um net with no buffer (L21). The swap ECO
  cannot add cells, and the trial ECO with new cells (eco-7) fixed this
  path but its full reroute moved the misses to other nets.
- Hold: -7.4 ps at FF on 53 endpoints in both modes, -5.0 ps at TT (10)
  and -0.4 ps at SS from `scan_in[9]`, the worst scan connections into
  `u_fetch.state_q`. eco-7's 907 hold buffers met every hold check on its
  route, where setup came to -15.3 ps after the swaps.
- Port register spread: `u_copy.row_open` at 63.3 ps from the mean at SS
  (L21). eco-7 moves it one delay buffer up, and on its route the
  sign-off's clocks check passes (42.0 ps at SS).
- Slew: 20, 13 and 23 pins at SS, TT and FF, up to 373.6 ps against
  320 ps (best, signoff-9: 8 pins, 372 ps). The design repair reads the
  scan-enable nets of clock-gate copies under the limit on its own
  estimate, before and after the route. eco-7's route had 69 at SS after
  its swaps, most of them on nets that it had not touched.
- Mutant 97 (`fill_valid` with the done-queue limit stuck open; 96 in
  signoff-9) survives
  the bench, and no test can catch it: a k-induction proof (SymbiYosys,
  depth 4, with BMC to 20) of release 1.0's `fhc_line_cache` with free
  `fill_valid`, `read` and fill data showed that the fetch unit's done
  queue never holds more than one entry, since the line cache takes the
  next fill only in the cycle of the last one's `fill_done`. The proof ran
  on a scratch copy of the line cache with added invariants and is not in
  the repository, and its negation (`done_count_q == 0`) fails at step 3.
  The line cache of main adds `fill_urgent`, which leaves `fill_ready` and
  `fill_done` rising in the same cycle as before, but the proof was not
  run again on it. The other three entries of the four-entry queue are
  never used.
- Hold delay cells on the R inputs. Each data input takes two HB4xp67 cells
  (cts-10), because its minimum delay counts from the early clock at the
  mean and its flops capture on the late clock; one cell is not reached.
- Placed cells exceed 100,000: signoff-11's final database holds 112,228
  standard cells with the tree, repair and hold cells; the synthesized
  count (92,387) is within it.
- The far throughput meets its goal with a fixed 300-cycle read latency
  (9.15 B/cycle at `ROB_DEPTH` 64), but falls to about 3.0 to 4.2 B/cycle
  with reads due 200 to 400 cycles after their request (bench test
  `far_spread` with its stream of 1,200 matches and lengthened to 2,500,
  nine seeds in all, `make bench-far-spread` for seed 1 of the shorter),
  and to about 2.2 to 2.8 B/cycle at `ROB_DEPTH` 96 and 128, where a deeper
  window pins more lines and more are dropped and read again
  ([runs/far-spread-2.rst](runs/far-spread-2.rst),
  [runs/far-spread-3.rst](runs/far-spread-3.rst);
  [doc/plan.rst](doc/plan.rst), "Line table and line states"). The test
  runs by name, outside the bench runs that the sign-off allows.
- At `ROB_DEPTH` 96 and 128, which are not built, seed 1 of the 2,500-match
  spread stream holds `m_axi_rready` low for more than 4 cycles with a
  response waiting (far-spread-3), on the RTL before and after the restart
  change alike. Whether it is the case that the interface allows (a head
  line in a set pinned full) was not checked.
- The near throughput of 32 B/cycle holds only while literal runs and near
  matches alternate. Near matches of 32 to 128 bytes with no literals give
  23.11 B/cycle, and literal-only sequences of 32 to 64 bytes 19.48 B/cycle,
  at `ROB_DEPTH` 64 and 128 (bench tests `near_only` and `literal_only`,
  run by name).
- The scan stops looking up with five line-table entries free, where the
  plan states three.
- The interface bounds `m_axi_rready` low with a response waiting at 4
  cycles, and every bench run is held to it (worst 3 cycles over all runs
  and five seeds at `ROB_DEPTH` 64). The bound rests on the line cache's
  one-cycle wait for each row and on these runs, not on a proof, and the
  interface names one case that can exceed it: a line that the reorder
  head needs and whose set is pinned full waits for the copy unit's far
  pieces, which `out_tready` can stretch. A scratch build at `ROB_DEPTH`
  128, which is not laid out, reached 5 cycles in the `scan_hazards` case
  with two sets pinned full behind a waiting head; whether that was such a
  wait was not traced.
- The top level cannot reach the thermal and process monitor inside the
  keep-out except over the block's own M5 to M7 signal layers, which have
  no reserved corridor ([doc/integration.rst](doc/integration.rst)).
- Flow weaknesses: the global-route parasitics read setup about 50 ps
  better than the extraction; the detailed route's markers under core
  strap pairs (L17) left one short in signoff-10 but none in signoff-11,
  and their cause is not fixed; the routing stage's incremental repair can
  stop on GRT-0183 (L19); the useful-skew passes leave idle and dont_touch
  delay buffers that later steps mend (L18, L20) and judge port registers
  on estimates (L21); and a cell added after the detailed route needs a
  whole route again, which moves setup and slew misses on untouched nets
  (eco-7).

## Hand-off package

`make views` writes the package into `build/fhc/views` from the final
database, and `make signoff` builds it on the way: the routed database and
GDS, the abstract LEF, Liberty models at SS, TT and FF, the netlist and
SPEF, the SDC of `func` and `shift` as the timer read them, the macro plan,
pin, strap, bump and keep-out tables, the clock arrivals, the scan chains
and a `MANIFEST.txt` with a line on each file, the commit and the
database. The models rest on the SRAMs' typical-only views and are
estimates. [doc/integration.rst](doc/integration.rst) tells the top level
how to place, power, clock, reset, test and time the block, with the
figures of signoff-11 and of the package that it built. signoff-11 passes
routing and LVS but is not signed off, and release 1.0's package
(signoff-9, [runs/signoff-9.rst](runs/signoff-9.rst), "Views read") is
the last released one. No view is committed: `make views` on a clean
clone of fc919b0 rebuilds the release's package in about five hours.

## Using the repository

Tools: the machine's `signoff` command (the project's sign-off), Yosys with
`read_slang`, OpenROAD, Verilator 5, Icarus Verilog 13, KLayout, and rumur
(Debian package, for `make model` only), with the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command of CI: `make ci` |
| `make ci` | `signoff run signoff/fhc.toml --only lock,design,bench,coverage,mutants`, the flow through global placement with its gate, the floorplan check and `signoff run --early` |
| `make synth floorplan scan pdn place cts route eco finish views` | The flow stages; databases in `build/fhc/STAGE/` |
| `make signoff` | Every stage to GDS and the hand-off package, `signoff run signoff/fhc.toml`, and the project's own checks |
| `signoff run signoff/fhc.toml -D build=build/NAME` | Sign-off of a database built with `BUILD=build/NAME` |
| `make model` | The Murphi models of the line-state protocol and the scan pipeline (outside CI) |
| `make check-scan check-xprop check-vt check-floorplan-final` | The project's own checks: scan shift through all chains, four-state reset simulation, Vt mix, floorplan targets on the final database |
| `make check-faults` | Each own check on a deliberately broken input, where it must fail |
| `make supply-points` | The static drop check's supply points from the grid database, in the form of the `[power]` sources of `signoff/fhc.toml` |
| `make bench-far-spread` | The bench's `far_spread` test (far stream with reads due 200 to 400 cycles after their request) on the bench that the sign-off builds |
| `make clock-report` | Clock arrival at the registers after the tree, at SS, TT and FF |
| `make signoff SIGNOFF_FLAGS=--record` | The same, renewing `runs/signoff.csv` from the run's figures |
| `make route ROUTE_MEMORY_GB=N` | The detailed route with its address space capped at N GB (46 by default) |
| `make route ROUTE_ITERATIONS=N` | The detailed route with at most N repair passes (40 by default; a marker left fails the sign-off's routing check) |
| `make reroute` | A trial outside `make signoff` and CI, kept for signoff-10's database, whose last markers and the nets of `flow/eco_reroute_nets.txt` it routes again on the swap ECO's database; it runs at 491a800 on that build (runs/signoff-10.rst), never ran to its end, and signoff-11's layout, with no marker, does not need it |
| `make eco-cells` | A trial outside `make signoff`: on the swap ECO's database, port registers moved up their delay chains, one useful-skew pass, long nets split, slew and hold repaired with new cells, then the whole block routed again (runs/eco-7.rst) |
| `make eco-final` | A trial outside `make signoff`: threshold swaps again on the route of `make eco-cells` (eco-7) |

`build/` is a scratch folder; every result is rebuilt by `make` from the
committed files.
