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

![routed layout of the release run of 6464825 (signoff-5)](runs/img/route.png)

**Status: not signed off.** The RTL is frozen at commit 03d2f9e and passes
its bench, coverage and mutant checks. The last sign-off run is signoff-6 (release run of 45b13ff: SIGNOFF OPEN, 26 checks pass, open slack and electrical: setup -42.4 ps at SS on 177 endpoints, hold -14.3 ps at FF, 6 slew pins at FF only; runs/signoff-6.rst). The release run of a33d019 (signoff-7, [runs/signoff-7.rst](runs/signoff-7.rst)) was stopped in its detailed route, which held one M3 spacing marker from its 30th pass on and stalled on it in the 53rd; it has no ECO or sign-off figures. Its routing stage ended at -34.2 ps on global routes with no slew pin. Since a33d019 the tree stage moves registers to a third leaf delay buffer (cts-20) and the routing stage applies the useful-skew step once more on its global routes (route-22: -29.4 ps); neither is detail-routed yet. The table below gives signoff-6's figures for timing and slew, and signoff-5's where signoff-6's reports were not kept. Before it, signoff-5
(`SIGNOFF OPEN`), the release run of a clean clone of 6464825 (brought to
ea18311 before its ECO, which changes only the ECO script), the first
whole run with the tree as built and the routing stage's repair on scaled
layer figures. It passes 26 checks: the lock, function, equivalence,
structure, placement, grid, macros, routing (no marker, open or short),
DRC, LVS, parasitics, power, static drop (2.35% on the worse rail), clocks
(port skew 31.9 ps against 46.875 ps, clock slew 41.0 ps), constraints and
corners, and the project's own scan, X, Vt and floorplan checks pass on
its final database. Two classes stay open, in `signoff/pending`: setup at
SS (-42.6 ps on 282 endpoints, TNS -3.95 ns; met at TT and FF) with hold
(-12.4 ps at FF, -5.3 ps at TT in `shift`), and the slew limit on 153 pins
at SS. The previous run on an older tree (signoff-4) missed setup by
32.2 ps on 92 endpoints, hold by 7.4 ps and slew on 259 pins. The flow
changes written during signoff-5 (a second and an incremental design
repair in the routing stage, a hold session in mode `shift`) have been
judged on global routes (route-16 to route-18, cts-17) but not yet
routed in detail.

The causes found since signoff-2, each judged before routing:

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
- The detailed router of this OpenROAD routes the whole block again after
  an ECO that adds or moves cells, and in the ECO's session, beside the
  timer, it ran out of memory (eco-2). The ECO now only swaps the cells of
  failing setup paths to their SLVT twins, which share the LVT cells'
  layout, and applies the list to the routed database in a session of its
  own: -85.2 to -32.2 ps on signoff-3's database (eco-3). On that database
  the global routes had read 48 ps better than the extraction.
- The grid has 2.0 um M8 and M9 straps every 7.2 um and denser straps over
  the tag and literal macros. Built again on signoff-2's database it drops
  1.91% on VDD and 2.12% on VSS (ir-1); on signoff-3's routed database
  2.19% and 2.37%.
- The detailed route's memory (45 GB) came from a V1 cut every 36 nm along
  the rails; they are now joined every 0.216 um, and the route's address
  space is capped. The detailed route of the current flow (route-9) held
  22 MB a finished worker instead of 31 MB and peaked at 39.4 GB (route-5:
  45.6 GB).
- The detailed route of the current flow (signoff-3) ends with no marker
  after 17 passes in 2.5 hours at 37.8 GB on eight threads (route-5: two
  M4 markers).
- The ECO also swaps the launching registers of the paths that still fail
  setup to SLVT where hold keeps 10 ps, and gives one cell of each path
  that fails hold its slower twin (SLVT to LVT, LVT to RVT) where setup
  keeps 25 ps; both keep every wire (eco-4: -32.2 to -28.5 ps, 46 to 19
  hold endpoints at FF on signoff-3's database).
- The routing stage's setup repair takes out the buffers that its design
  repair put in, and its full route after legalization moves other nets
  over the slew limit (205 pins on route-14's database, 29 before it). A
  second design repair with a 10% slew margin, legalization and another
  full route, then an incremental design repair, end the stage: 33 and
  then no slew pins on the 1.1 scale, setup -51.4 ps (route-16 to
  route-18, L13). These were written after the release run of 6464825
  had passed its routing stage.
- The tree stage repairs hold in mode `shift` at TT and FF too, where the
  register block's inputs count from clk's mean arrival (cts-17, L14). A
  15 ps hold margin cost 68 ps of setup there (cts-16).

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
on the same tree, *signoff-3* the release run of 7a345e7 (602038e from its
ECO on) with `ECO_REPAIR=off` after its ECO ran out of memory (eco-2),
*eco-3* the threshold-swap ECO of cb18d4c on signoff-3's routed database,
*signoff-4* that ECO with the views and sign-off of ec01c8b on the same
routed database, *calib-1* and *route-14* the global-route parasitics
against the extraction and a routing stage repaired on scaled ones,
*cts-15* and *route-13* the tree stage with the clock buffers kept from
repair (72ee384) and its routing stage, and *far-spread-1* the bench's
spread-latency test. *signoff-5* is the release run of a clean clone of
6464825 (ea18311 from its ECO on), *eco-4* the ECO's register and hold
swaps on signoff-3's routed database. *signoff-1* was the whole sign-off run on the unrouted database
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
| Setup and hold in both modes, SS and FF, routed | no violation | setup -42.4 ps at SS on 177 endpoints (TNS -2.10 ns), met at TT and FF; hold -14.3 ps at FF on 33 endpoints in `func` and 70 in `shift`, -6.5 ps at TT (3 and 5), -0.05 ps at SS in `shift` at `s_axil_rready` (signoff-6); signoff-5: -42.6 ps on 282 endpoints, hold -12.4 ps | signoff-6, signoff-5 | open |
| Routing | no overflow, no open net | no overflow, no open net, no short, no router marker (after 9 passes); 1,264,830 um of wire on M2 to M7 | signoff-5 | met |
| Cells | about 50,000 (ceiling 100,000) | 92,265 synthesized, 111,352 placed in the final database | signoff-5 | synthesized under the ceiling, placed over it |
| SLVT share | at most 35% | 11.6% of the standard cells | signoff-5's final database, `make check-vt` | met |
| Utilization and outline | 52%, 3:2, fixed at RTL freeze | 285.12 x 190.08 um (54,196 um2), 51.8% | place-10 | met, frozen |
| Keep-out 20 um at 40%/60% | no cells, no routing below M5 | x and y 104.05 to 124.05 um, obstructions on M1 to M4 | place-10 | met at placement |
| Pin edges, macro orientation | as specified | all pass | CI, `flow/check_floorplan.tcl` | met |
| Scan | 16 chains within one flop | 16 chains of 1,101 or 1,102, all 17,630 flops, shift simulated on the routed final database with its 2,081 clock gates | signoff-5's final database, `make check-scan` | met |
| Signal layers | M1 to M7 | routes on M2 to M7, none on M1, M8 or M9 | signoff-3 | met |
| Clock skew at port registers, clock slew | at most 46.875 ps, 60 ps | port skew 31.9 ps, clock slew 41.0 ps (signoff-5, tree as built); 46.58 ps on the older tree (signoff-4) | signoff-5 | met |
| Slew and capacitance | Liberty and 320 ps | no slew miss at SS or TT; 6 pins at FF, the scan-enable pins of two clock-gate copies (327.8 ps); no capacitance miss (signoff-6); signoff-5: 153 pins at SS | signoff-6 | open |
| Static IR drop | at most 3% per rail | 2.35% on the worse rail (16.4 mV) | signoff-5 | met |
| Control outputs known after reset | no X | pass | signoff-3's synthesized netlist, `make check-xprop` | met |
| Constraints (sdc, constrained, exceptions) | sign-off's checks | pass | signoff-5 | met |
| DRC | no class beyond a stock block's | pass on the routed GDS | signoff-5 | met |

## What is closed and what is open

Closed: the specification and the review tables, the Murphi models of the
line-state protocol and the scan pipeline (`make model`), the complete RTL,
frozen at 03d2f9e with the outline derived from it, the bench with its
reference model and directed tests for every review finding, coverage and
mutants above their bars, constraints for both modes, and the flow through
detailed routing, GDS and the hand-off package, with a whole release run
from a clean clone of 6464825 (signoff-5), where routing, static drop and
the clock checks pass. Every flow stage has a script and a make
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
signoff-4 and its views. The package was last built from signoff-5's final
database, whose views were not read again this time.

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
