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

![routed layout of the release run of 6464825 (signoff-5)](runs/img/route.png)

**Status: not signed off.** The last whole run is signoff-6, the release
run of a clean clone of 45b13ff ([runs/signoff-6.rst](runs/signoff-6.rst)):
the machine's `signoff` command gives `SIGNOFF OPEN` for `fhc`, with 26
checks passing and two open, `slack` (setup -42.4 ps at SS on 177
endpoints, hold -14.3 ps at FF) and `electrical` (6 slew pins at FF). The
project's own checks passed on its final database. The RTL is frozen at
03d2f9e and passes its bench, coverage and mutant checks. The release run
of a33d019 (signoff-7, [runs/signoff-7.rst](runs/signoff-7.rst)) was
stopped in its detailed route, which held one M3 spacing marker from its
30th pass on and stalled on it in the 53rd; it has no ECO or sign-off
figures. Its routing stage ended at -34.2 ps on global routes with no slew
pin. The flow has changed since a33d019 (cts-20, route-22, the 40-pass
cap of the detailed route) and has not had a whole run. No release is
named yet. Every timing and power figure rests on the SRAMs' typical-only
views and is an estimate.

How closure got here: the routed design was first judged whole in
signoff-2 (setup -471 ps, hold -70 ps, port skew 104 ps against 46.9 ps,
1,213 slew pins, 3.60% static drop). Each cause found since then was
judged at the tree or on global routes before a detailed route; each is a
finding of the routed design's review, L1 to L17 in
[doc/design_review.rst](doc/design_review.rst), with the runs that show
it, and [runs/README.rst](runs/README.rst) tables every run.

| Release run | Commit | Setup at SS | Hold at FF | Slew pins (SS / TT / FF) | Open |
|---|---|---|---|---|---|
| signoff-2 | 638ed2d scripts, no ECO | -471 ps | -70 ps | 1,213 at SS | clocks, electrical, slack, routing, ir |
| signoff-4 | 7a345e7, ECO of ec01c8b | -32.2 ps, 92 endpoints | -7.4 ps | 259 / 59 / 93 | slack, electrical |
| signoff-5 | 6464825, ECO of ea18311 | -42.6 ps, 282 endpoints | -12.4 ps | 153 / 94 / 98 | slack, electrical |
| signoff-6 | 45b13ff | -42.4 ps, 177 endpoints | -14.3 ps | 0 / 0 / 6 | slack, electrical |
| signoff-7 | a33d019 | stopped in the detailed route | | | |

## Targets and results

The figures come from these runs, each with its record in [runs/](runs/).
*ci-7* is `signoff run --only lock,design,bench,coverage,mutants` on the
frozen RTL of 03d2f9e with the bench of c616ebb, the commit that declared
the freeze. *place-10* is the placement of that RTL on the committed
floorplan. *signoff-5* and *signoff-6* are the release runs of clean
clones of 6464825 (ECO of ea18311) and 45b13ff; where signoff-6's reports
were not kept, the row gives signoff-5's figure. *signoff-3* and
*signoff-4* are the release run of 7a345e7 and the sign-off of its routed
database with the ECO of ec01c8b. *far-spread-1* is the bench's
spread-latency test. Everything rests on the SRAMs' typical-only Liberty
views with a 10% derate, so every timing figure is an estimate.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Near throughput | at least 32 B/cycle | 32.00 | ci-7, `test=workload` | met |
| Far throughput, 300-cycle reads | at least 8 B/cycle | 9.15 (3.50 with reads due 200 to 400 cycles after their request, `test=far_spread`) | ci-7, `test=workload`; far-spread-1 | met at 300 cycles |
| Near copy latency, offsets 1 to 16384 | at most 9 cycles | 9 at offsets 5 to 10 from row byte 0 or 1; 7 at offsets 1 to 4 and 32 and up | ci-7, `test=workload` | met, no margin |
| Far-hit latency (worst, incl. two rows of one way) | at most 9 cycles | 9 | ci-7, `test=workload` | met, no margin |
| Bench runs | all pass | 12 of 12 | ci-7 | met |
| Coverage | 90% of lines and branches | 99.93% lines, 99.84% branches | ci-7 | met |
| Mutants | 26 of 30, and 14 of 20 in control | 30 of 30, 19 of 20 in control | ci-7 | met |
| Setup at SS after placement (goal) | WNS at least -47 ps | -2.76 ps, TNS -0.006 ns (place-9: -3.94 ps) | place-10 | met |
| Setup and hold in both modes, SS and FF, routed | no violation | setup -42.4 ps at SS on 177 endpoints (TNS -2.10 ns), met at TT and FF; hold -14.3 ps at FF on 33 endpoints in `func` and 70 in `shift`, -6.5 ps at TT (3 and 5), -0.05 ps at SS in `shift` at `s_axil_rready` (signoff-6); signoff-5: -42.6 ps on 282 endpoints, hold -12.4 ps | signoff-6, signoff-5 | open |
| Routing | no overflow, no open net | no overflow, no open net, no short, no router marker; 1,265,770 um of wire (signoff-6); signoff-5: no marker after 9 passes. signoff-7's route held one marker (L17) | signoff-6 | met in signoff-6 |
| Cells | about 50,000 (ceiling 100,000) | 92,265 synthesized, 111,352 placed in the final database | signoff-5 | synthesized under the ceiling, placed over it |
| SLVT share | at most 35% | 11.8% of the standard cells | signoff-6's final database, `make check-vt` | met |
| Utilization and outline | 52%, 3:2, fixed at RTL freeze | 285.12 x 190.08 um (54,196 um2), 51.8% | place-10 | met, frozen |
| Keep-out 20 um at 40%/60% | no cells, no routing below M5 | x and y 104.05 to 124.05 um, obstructions on M1 to M4 | place-10 | met at placement |
| Pin edges, macro orientation | as specified | all pass | CI, `flow/check_floorplan.tcl` | met |
| Scan | 16 chains within one flop | 16 chains of 1,101 or 1,102 flops, all 17,630, shift simulated through every chain on the routed final database | signoff-6's final database, `make check-scan` | met |
| Signal layers | M1 to M7 | routes on M2 to M7, none on M1, M8 or M9 | signoff-3 | met |
| Clock skew at port registers, clock slew | at most 46.875 ps, 60 ps | pass in signoff-6 (13 of 13 items; its figures were not kept); port skew 31.9 ps, clock slew 41.0 ps in signoff-5 | signoff-6, signoff-5 | met |
| Slew and capacitance | Liberty and 320 ps | no slew miss at SS or TT; 6 pins at FF, the scan-enable pins of two clock-gate copies (327.8 ps); no capacitance miss (signoff-6); signoff-5: 153 pins at SS | signoff-6 | open |
| Static IR drop | at most 3% per rail | pass in signoff-6 (its figure was not kept); 2.35% on the worse rail (16.4 mV) in signoff-5 | signoff-6, signoff-5 | met |
| Control outputs known after reset | no X | pass | signoff-3's synthesized netlist, `make check-xprop` | met |
| Constraints (sdc, constrained, exceptions) | sign-off's checks | pass | signoff-6 | met |
| DRC | no class beyond a stock block's | pass on the routed GDS | signoff-6 | met |

## What is closed and what is open

Closed: the specification and the review tables, the Murphi models of the
line-state protocol and the scan pipeline (`make model`), the complete RTL,
frozen at 03d2f9e with the outline derived from it, the bench with its
reference model and directed tests for every review finding, coverage and
mutants above their bars, constraints for both modes, and the flow through
detailed routing, GDS and the hand-off package, with whole release runs
from clean clones of 6464825 (signoff-5) and 45b13ff (signoff-6), where
routing, static drop and the clock checks pass. Every flow stage has a script and a make
target. The floorplan check also runs on the final routed database
(`make check-floorplan-final`, in `make signoff`), and the review of the
routed design ([doc/design_review.rst](doc/design_review.rst), L1 to L17)
follows each of its findings to a run. CI (`bash .ci/run`) passed on a clean clone of 8bc05de with an empty HOME
in 597 s on seven cores (`CPUS=0-6 THREADS=7`, beside a release run).

Open, in order of work:

- Setup at SS on the routes: -42.4 ps on 177 endpoints after the ECO
  (signoff-6), -79.8 ps on its extraction before it. The global routes,
  repaired on layer figures scaled by 1.1, read about 30 to 45 ps better
  than the extraction, and the ECO only swaps cells for their twins of
  another threshold (it cannot add cells without a whole detailed route;
  eco-2, L12). The worst paths on the global routes are deep logic of the
  copy unit (up to 33 cells) into `u_copy.row` and the near history's
  `out_tdata` registers, with up to 78 ps of clock skew against them
  (route-20). The tree stage's third leaf delay buffer (cts-20) and the
  useful-skew step on the global routes (route-22) take the routing
  stage's end from -34.2 to -29.4 ps; not yet detail-routed.
- Hold: -14.3 ps at FF (signoff-6) at scan inputs straight after
  registers that launch near-critical setup paths, which the ECO cannot
  slow. The tree stage now gives those 741 scan inputs a 25 ps margin
  (cts-19, L15); signoff-7 is the first run routed with it.
- Slew: 6 pins at FF (signoff-6), the scan-enable pins of two clock-gate
  copies at 327.8 ps.
- Routing: signoff-7's detailed route kept one M3 spacing marker under a
  core M5 strap pair's via stacks from its 30th pass on, and its 53rd
  pass stalled on that tile for over 20 minutes; the run was stopped
  there. The detailed route now stops after 40 passes (L17), so a run
  with a marker left still reaches its ECO and sign-off.
- The release: signoff-6 ran the whole flow from a clean clone in about 5
  hours (detailed route 1.8 hours at 37.8 GB, ECO 20 minutes, sign-off 47
  minutes). signoff-7's first start aborted in its routing stage on the
  router's state after GRT-0183 (L16, fixed in a33d019).
- Hold delay cells on the R inputs. Each data input takes two HB4xp67 cells
  (cts-10), because its minimum delay counts from the early clock at the
  mean and its flops capture on the late clock; one cell is not reached.
- Placed cells exceed 100,000: the final database holds 111,352
  standard cells with the tree, repair and hold cells; the synthesized
  count (92,265) is within it.
- The far throughput meets its goal with a fixed 300-cycle read latency
  (9.15 B/cycle), but falls to 3.50 B/cycle with reads due 200 to 400
  cycles after their request (bench test `far_spread`, seed 1, `make
  bench-far-spread`; 2.85 to 3.71 with seeds 2 to 4), where 2,343 line
  reads fetch 1,927 distinct lines ([doc/plan.rst](doc/plan.rst), "Line
  table and line states"). While the head waits, lines dropped for want of
  a way are read again in the background and can be dropped again, which
  wastes read bandwidth. The test runs by name, outside the twelve bench
  runs that the sign-off allows.
- The scan stops looking up with five line-table entries free, where the
  plan states three.
- The bench's `m_axi_rready` check uses four cycles as its bound, which the
  specification does not give as a number.
- The top level cannot reach the thermal and process monitor inside the
  keep-out except over the block's own M5 to M7 signal layers, which have
  no reserved corridor ([doc/integration.rst](doc/integration.rst)).

## Hand-off package

`make views` writes the package into `build/fhc/views` from the final
database: the routed database and GDS, the abstract LEF, Liberty models at
SS, TT and FF, the netlist and SPEF, the SDC of `func` and `shift` as the
timer read them, the macro plan, pin, strap, bump and keep-out tables, the
clock arrivals, the scan chains and a `MANIFEST.txt` with a line on each
file. The models rest on the SRAMs' typical-only views and are estimates.
[doc/integration.rst](doc/integration.rst) tells the top level how to
place, power, clock, reset, test and time the block; its figures come from
signoff-4 and its views. The package was last built in signoff-6, from its
final database; those views were not kept, and were not read for the
notes.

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
| `make bench-far-spread` | The bench's `far_spread` test (far stream with reads due 200 to 400 cycles after their request) on the bench that the sign-off builds |
| `make clock-report` | Clock arrival at the registers after the tree, at SS, TT and FF |
| `make signoff SIGNOFF_FLAGS=--record` | The same, renewing `runs/signoff.csv` from the run's figures |
| `make route ROUTE_MEMORY_GB=N` | The detailed route with its address space capped at N GB (46 by default) |
| `make route ROUTE_ITERATIONS=N` | The detailed route with at most N repair passes (40 by default; a marker left fails the sign-off's routing check) |

`build/` is a scratch folder; every result is rebuilt by `make` from the
committed files.
