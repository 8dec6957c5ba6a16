# Kimono-FHC: far-history copy engine

`fhc` is the copy stage of one Zstandard decompression engine. It turns
decoded sequences and literals into the decompressed byte stream at 32 bytes a
cycle: literals are staged on chip, copies from up to 16 KiB back read an
on-chip near history, and older copies read the writer's DRAM history through
an 8 KiB, 4-way line cache filled over a 512-bit AXI4 read master. It is one
flat level on ASAP7 with 14 fakeram macros and a 1.067 GHz core clock. The
ports and registers are specified in [doc/interface.rst](doc/interface.rst),
the design in [doc/plan.rst](doc/plan.rst), and the reviews of the plan in
[doc/design_review.rst](doc/design_review.rst).

![routed layout of the frozen RTL (route-9)](runs/img/route.png)

**Status: not signed off.** The RTL is frozen at commit 03d2f9e and passes
its bench, coverage and mutant checks. The last whole sign-off run of a
routed database (signoff-2, on route-5 without an ECO) passes the checks of
function, equivalence, structure, placement, grid, macros, DRC, LVS,
parasitics, power and constraints, the project's own scan and Vt checks on
the final database, and its X check on the synthesized netlist. Routing has
no open net and two M4 spacing markers. That run misses on timing (setup
-471 ps at SS, hold -70 ps at FF), clock port skew (104 ps) and slew,
electrical limits and static drop (3.60% on VDD, 3.55% on VSS), and each
miss stands in `signoff/pending`.

Since then the causes have been found and changed in the scripts, and each
change judged before routing. One database with the changes up to cts-11
has been detail-routed (route-9); none has had an ECO or a sign-off run
yet, and the flow of the current commit has been judged up to its global
routes (cts-14 for the tree, route-11 for the routing stage). A release run (`make signoff` on a clean clone of
3329389) reproduced place-12 and cts-13 to the picosecond and was stopped
in its detailed route, whose input had lost 80 ps to the routing stage's
incremental route (route-10):

- The clock tree keeps its branch points where the tree wants them and
  legalizes them, instead of letting the builder set them on the cache
  block's west edge. After the tree the port registers lie within -38.7
  and +35.9 ps of the mean at SS (cts-9: up to +66.7 ps; window 46.9 ps),
  and setup after the tree's repair is -17.1 ps (cts-9: -124.5 ps).
  Registers that stay late behind a leaf delay buffer now take the leaf
  itself, which brings the ungated port registers' latest arrival from
  +34.0 to +9.3 ps and setup after the tree stage from -35.7 to -16.4 ps
  on the current floorplan (cts-13). Registers that stay more than 20 ps
  early behind a leaf delay buffer get a second one, which brings the port
  registers to within -23.1 and +34.9 ps of the mean at SS after the tree
  (cts-14; cts-13: -29.6 and +35.4).
- The global route converges with no overflow at a 22% reserve (route-7),
  but repair there lost setup to -425 ps when it was legalized out of a
  north band that was 92% full. The band is now sized for the two slot
  flops and two hold delay cells of each R input (place-12, cts-11), and on
  its global routes the legalization moves cells at most 3.1 um, setup
  ends at -55.7 ps and 5 pins exceed the slew limit (route-8). The worst
  paths are deep compare logic in the fetch and copy units, not the band.
- After each legalization the routing stage used an incremental route of
  the moved and new nets, which assigned their layers without regard to
  resistance: on the tree of cts-13 setup fell from -17.3 to -198.9 ps
  there and ended at -105.6 ps (route-10). Every net is now routed again
  instead, as in the first global route; the stage then ends at -23.0 ps,
  TNS -1.08 ns, with 88 pins over the slew limit, mostly clock-gate enables
  (route-11).
- Setup repair in the tree stage had turned seven tree buffers, from the
  root down one branch, into SLVT: it swaps the fan-in of its worst
  endpoints, and that fan-in runs through the launching registers into
  the tree. The port registers then lay at -37.7 to +39.5 ps of the mean
  at SS at the end of the stage, and the worst path on the global routes
  carried 110 ps of skew against it. The clock buffers are now kept from
  repair from the tree on: -23.2 to +35.0 ps and -18.2 ps of setup at the
  end of the stage (cts-15).
- The ECO's incremental route on the routed block now allows congestion,
  since without it the router tears up the wires of every net through an
  overflowing tile for up to 31 rounds and then stops with an error (eco-1
  ran 95 minutes in it).
- The grid has 2.0 um M8 and M9 straps every 7.2 um and denser straps over
  the tag and literal macros. Built again on signoff-2's database it drops
  1.91% on VDD and 2.12% on VSS (ir-1).
- The detailed route's memory (45 GB) came from a V1 cut every 36 nm along
  the rails; they are now joined every 0.216 um, and the route's address
  space is capped. The detailed route of the current flow (route-9) held
  22 MB a finished worker instead of 31 MB and peaked at 39.4 GB (route-5:
  45.6 GB).
- That detailed route (route-9, tree of cts-11) ends with no router marker
  (route-5: two M4 markers). Extracted before any ECO it misses setup by
  140.2 ps at SS on a select net of the near history, with 435 slew pins;
  its port registers lie within -46.1 and +18.9 ps of the mean at SS (window
  46.9 ps), and one register's clock slew is 109.4 ps at TT.

## Targets and results

The figures come from these runs, each with its record in [runs/](runs/).
*ci-7* is `signoff run --only lock,design,bench,coverage,mutants` on the
frozen RTL of 03d2f9e with the bench of c616ebb, the commit that declared
the freeze. *place-10*, *cts-8* and *route-4* are the flow stages of that
RTL on the floorplan of 44d93df, *route-5* the detailed route of route-4,
and *signoff-2* the whole sign-off run on it, without an ECO, with the
scripts of 638ed2d. *place-11* and *cts-9* moved the R control pins
(b65d28d). *cts-10* is the tree with its branch points legalized (8e989e0),
*route-7* the global route of cts-10 with the routing stage of 8bbe2da, and
*ir-1* the drop check on signoff-2's database with the grid of 21079b0
built again. *place-12*, *cts-11* and *route-8* are the flow of 07b1170
(the current scripts but for cts-13's change) up to the global route,
*cts-13* the tree with late registers taken off their leaf delay buffers,
*route-9* the detailed route of route-8, *route-10* the routing stage of
cts-13 in the stopped release run, *route-11* the routing stage of 582ce4a
on the same tree, and *far-spread-1* the bench's
spread-latency test. *signoff-1* was the whole sign-off run on the unrouted database
of RTL 0083182. Everything rests on the SRAMs' typical-only Liberty views
with a 10% derate, so every timing figure is an estimate.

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
| Setup and hold in both modes, SS and FF, routed | no violation | setup -471 ps at SS, -241 ps at TT, -182 ps at FF (5,199 endpoints at SS); hold -59 to -70 ps in both modes (756 endpoints at FF). Current flow: -16.4 ps after the tree (cts-13), -23.0 ps on global routes after repair, TNS -1.08 ns (route-11) | signoff-2, cts-13, route-11 | open |
| Routing | no overflow, no open net | no overflow, no open net, no short; two M4 spacing markers between abutted cache macros (route-5, signoff-2); no router marker on route-9 | route-5, signoff-2, route-9 | open until sign-off's routing check runs on a routed database of the current flow |
| Cells | about 50,000 (ceiling 100,000) | 92,279 synthesized, 102,565 placed, 111,063 in the final database | place-10, signoff-2 | synthesized under the ceiling, placed over it |
| SLVT share | at most 35% | 5.6% of 111,063 cells | signoff-2's final database, `make check-vt` | met |
| Utilization and outline | 52%, 3:2, fixed at RTL freeze | 285.12 x 190.08 um (54,196 um2), 51.8% | place-10 | met, frozen |
| Keep-out 20 um at 40%/60% | no cells, no routing below M5 | x and y 104.05 to 124.05 um, obstructions on M1 to M4 | place-10 | met at placement |
| Pin edges, macro orientation | as specified | all pass | CI, `flow/check_floorplan.tcl` | met |
| Scan | 16 chains within one flop | 16 chains of 1,101 or 1,102, all 17,630 flops, shift simulated on the routed final database with its 2,086 clock gates | signoff-2's final database, `make check-scan` | met |
| Signal layers | M1 to M7 | routes on M2 to M7, none on M1, M8 or M9 | route-5 | met |
| Clock skew at port registers, clock slew | at most 46.9 ps, 60 ps | 104 ps at SS on 383 of 2,784 port registers; 110.8 ps slew at TT on 11 pins (signoff-2). After the tree, on placement parasitics, port registers within -38.7 and +35.9 ps of the mean at SS, largest slew 36.4 ps at TT (cts-10); -29.6 and +35.3 ps at SS (cts-11) | signoff-2, cts-10, cts-11 | open; the new tree is not yet routed |
| Slew and capacitance | Liberty and 320 ps | 1,213 pins over the slew limit at SS, 3 over capacitance (signoff-2); 88 slew pins (420.9 ps at most, 61 of them clock-gate enables) on global routes after repair (route-11) | signoff-2, route-11 | open |
| Static IR drop | at most 3% per rail | VDD 3.60% at a tag macro, VSS 3.55% at a literal macro (signoff-2); with the current grid built again on that database 1.91% and 2.12% (ir-1) | signoff-2, ir-1 | open until a database routed with the grid is checked |
| Control outputs known after reset | no X | pass | signoff-2's synthesized netlist, `make check-xprop` | met |
| Constraints (sdc, constrained, exceptions) | sign-off's checks | pass | signoff-2 | met |
| DRC | no class beyond a stock block's | pass on the routed GDS (116 of 580 windows); the router left two M4 spacing markers between abutted cache macros | signoff-2, route-5 | met in sign-off; the markers are fixed in the floorplan of b65d28d, not yet rerouted |

## What is closed and what is open

Closed: the specification and the review tables, the Murphi models of the
line-state protocol and the scan pipeline (`make model`), the complete RTL,
frozen at 03d2f9e with the outline derived from it, the bench with its
reference model and directed tests for every review finding, coverage and
mutants above their bars, constraints for both modes, and the flow through
detailed routing, GDS and the hand-off package, with a whole sign-off run of
a routed database (signoff-2). Every flow stage has a script and a make
target. The floorplan check also runs on the final routed database
(`make check-floorplan-final`, in `make signoff`), and the review of the
routed design ([doc/design_review.rst](doc/design_review.rst), L1 to L12)
follows each of its findings to a run. CI (`bash .ci/run`) passed on a clean clone of d8284b4 with an empty HOME
in 39 minutes on three cores beside a detailed route (route-12 gives the
run).

Open, in order of work:

- Setup on the routes. The routing stage of the current flow ends at
  -23.0 ps at SS, TNS -1.08 ns (route-11), on paths from the fetch unit's
  `commit_q` to `state_q`, whose launching register is clocked 48 ps after
  the capturing one, and in the copy unit from `copy_started`. The
  detailed route of route-8's older database, extracted, missed by 140.2
  ps on a buffered select net of the near history that the global routes
  did not show, with 435 slew pins (route-9); the ECO repairs on extracted
  parasitics, and has not yet run to its end on any routed database.
- Clock skew and slew on routes. The tree meets the port window on
  placement parasitics with 8 to 11 ps to spare at SS (cts-10); the routed
  tree of cts-8 added 20 to 30 ps to the late registers, so the margin may
  not hold. Single ROB registers reached 110.8 ps of clock slew on routes
  (signoff-2) against 36.4 ps estimated.
- Hold delay cells on the R inputs. Each data input takes two HB4xp67 cells
  (cts-10), because its minimum delay counts from the early clock at the
  mean and its flops capture on the late clock; one cell is not reached.
- The ECO on the routed database (eco-1 stopped in its incremental route;
  the route now allows congestion and leaves it to the detailed router).
- No release run: `make signoff` from a clean checkout takes about six
  and a half hours at the current stage times, against the eight of a
  working session, and the one started on 3329389 was stopped (route-10).
- Static drop on a database routed with the new grid (ir-1 is a probe).
- The two M4 spacing markers of route-5, fixed in the floorplan but not yet
  routed.
- Placed cells exceed 100,000 by 3%, and the final database holds
  111,063 standard cells with the tree and hold cells; the synthesized
  count is within it.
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
place, power, clock, reset, test and time the block. The package has so far
been built from signoff-2's database only.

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
| `make route ROUTE_MEMORY_GB=N` | The detailed route with its address space capped at N GB (46 by default) |

`build/` is a scratch folder; every result is rebuilt by `make` from the
committed files.
