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

![routed layout of the frozen RTL (route-5)](runs/img/route.png)

**Status: not signed off.** The RTL is frozen at commit 03d2f9e and passes
its bench, coverage and mutant checks. The first whole sign-off run of a
routed database (signoff-2, on route-5 without an ECO) passes the checks of
function, equivalence, structure, placement, grid, macros, DRC, LVS,
parasitics, power and constraints, the project's own scan and Vt checks on
the final database, and its X check on the synthesized netlist. Routing has
no open net and two M4 spacing markers. The run misses on timing (setup
-471 ps at SS, hold -70 ps at FF), clock port skew (104 ps) and slew,
electrical limits and static drop (3.60% on VDD, 3.55% on VSS), and each
miss stands in `signoff/pending`. The setup miss comes from fill-path
cells that the legalization after the routing stage's repair moved into
the cache channel (route-4), the hold and skew misses from late clock
leaves at the fetch unit's slot registers. The ECO that would repair part
of this (eco-1) was stopped in its reroute. A floorplan that places the R
channel's control pins away from the core's corner and parts the stacked
macros is committed (b65d28d). On it the placement meets the clock
(place-11), but the tree's hold cells on the R inputs left -124.5 ps
(cts-9) and the global route kept 13 overflow (route-6).

## Targets and results

The figures come from these runs. *ci-7* is `signoff run --only
lock,design,bench,coverage,mutants` on the frozen RTL of 03d2f9e with the
bench of c616ebb, the commit that declared the freeze. *place-9*, *cts-7*
and *route-3* are the flow stages of that RTL on the floorplan of
d751f7a ([runs/place-9.rst](runs/place-9.rst),
[runs/cts-7.rst](runs/cts-7.rst), [runs/route-3.rst](runs/route-3.rst)),
and *place-10*, *cts-8* and *route-4* the same on the floorplan of
44d93df, with the scripts of this commit
([runs/place-10.rst](runs/place-10.rst), [runs/cts-8.rst](runs/cts-8.rst),
[runs/route-4.rst](runs/route-4.rst)); *floor-1* compared the macro
arrangements ([runs/floor-1.rst](runs/floor-1.rst)). *route-5* is the
detailed route of route-4 ([runs/route-5.rst](runs/route-5.rst)), and
*signoff-2* the whole sign-off run on it, without an ECO, with the scripts
of 638ed2d ([runs/signoff-2.rst](runs/signoff-2.rst)). *signoff-1* was the
whole sign-off run on the unrouted database of RTL 0083182
([runs/signoff-1.rst](runs/signoff-1.rst)). Everything rests on the SRAMs'
typical-only Liberty views with a 10% derate, so every timing figure is an
estimate.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Near throughput | at least 32 B/cycle | 32.00 | ci-7, `test=workload` | met |
| Far throughput, 300-cycle reads | at least 8 B/cycle | 9.15 | ci-7, `test=workload` | met |
| Near copy latency, offsets 1 to 16384 | at most 9 cycles | 9 at offsets 5 to 10 from row byte 0 or 1; 7 at offsets 1 to 4 and 32 and up | ci-7, `test=workload` | met, no margin |
| Far-hit latency (worst, incl. two rows of one way) | at most 9 cycles | 9 | ci-7, `test=workload` | met, no margin |
| Bench runs | all pass | 12 of 12 | ci-7 | met |
| Coverage | 90% of lines and branches | 99.93% lines, 99.84% branches | ci-7 | met |
| Mutants | 26 of 30, and 14 of 20 in control | 30 of 30, 19 of 20 in control | ci-7 | met |
| Setup at SS after placement (goal) | WNS at least -47 ps | -2.76 ps, TNS -0.006 ns (place-9: -3.94 ps) | place-10 | met |
| Setup and hold in both modes, SS and FF, routed | no violation | setup -471 ps at SS, -241 ps at TT, -182 ps at FF (5,199 endpoints at SS); hold -59 to -70 ps in both modes (756 endpoints at FF) | signoff-2 | open |
| Routing | no overflow, no open net | no overflow, no open net, no short; two M4 spacing markers between abutted cache macros | route-5, signoff-2 | open; the floorplan of b65d28d parts the macros, not yet rerouted |
| Cells | about 50,000 (ceiling 100,000) | 92,279 synthesized, 102,565 placed, 111,063 in the final database | place-10, signoff-2 | synthesized under the ceiling, placed over it |
| SLVT share | at most 35% | 5.6% of 111,063 cells | signoff-2's final database, `make check-vt` | met |
| Utilization and outline | 52%, 3:2, fixed at RTL freeze | 285.12 x 190.08 um (54,196 um2), 51.8% | place-10 | met, frozen |
| Keep-out 20 um at 40%/60% | no cells, no routing below M5 | x and y 104.05 to 124.05 um, obstructions on M1 to M4 | place-10 | met at placement |
| Pin edges, macro orientation | as specified | all pass | CI, `flow/check_floorplan.tcl` | met |
| Scan | 16 chains within one flop | 16 chains of 1,101 or 1,102, all 17,630 flops, shift simulated on the routed final database with its 2,086 clock gates | signoff-2's final database, `make check-scan` | met |
| Signal layers | M1 to M7 | routes on M2 to M7, none on M1, M8 or M9 | route-5 | met |
| Clock skew at port registers, clock slew | at most 46.9 ps, 60 ps | 104 ps at SS on 383 of 2,784 port registers; 110.8 ps slew at TT on 11 pins | signoff-2 | open |
| Slew and capacitance | Liberty and 320 ps | 1,213 pins over the slew limit at SS, 3 over capacitance | signoff-2 | open |
| Static IR drop | at most 3% per rail | VDD 3.60% at a tag macro, VSS 3.55% at a literal macro | signoff-2 (VSS in a second run of the drop check) | open |
| Control outputs known after reset | no X | pass | signoff-2's synthesized netlist, `make check-xprop` | met |
| Constraints (sdc, constrained, exceptions) | sign-off's checks | pass | signoff-2 | met |
| DRC | no class beyond a stock block's | pass on the routed GDS (116 of 580 windows); the router left two M4 spacing markers between abutted cache macros | signoff-2, route-5 | met in sign-off; the markers are fixed in the floorplan of b65d28d, not yet rerouted |

## What is closed and what is open

Closed: the specification and both review tables, the Murphi models of the
line-state protocol and the scan pipeline (`make model`), the complete RTL,
frozen at 03d2f9e with the outline derived from it, the bench with its
reference model and directed tests for every review finding, coverage and
mutants above their bars, constraints for both modes, and the flow through
detailed routing, GDS and views, with a whole sign-off run of the routed
database (signoff-2). Every flow stage has a script and a make target
(`cts`, `route`, `eco`, `finish`, `views`, `signoff`). CI (`bash .ci/run`)
passed on a clean clone of b65d28d in 15 minutes on six cores.

Open, in order of work:

- Setup on routes. Legalization after the routing stage's repair moves
  cells of the fill path up to 60 um, out of a pile at the core's
  north-east corner under the R channel's control pins (route-3, route-4),
  and the routed database misses by 471 ps (signoff-2). The floorplan of
  b65d28d moves those pins to the middle of the R span; its placement
  meets the clock (place-11, +0.38 ps), but on its clock tree the hold
  repair put chains of three delay cells on R data inputs and left
  -124.5 ps (cts-9), and its global route still had overflow after 100
  iterations (route-6), with 12% more wire than route-4. The hold repair of the R inputs needs one delay cell of the
  right size per input, or a setup margin.
- Clock skew and hold. Port registers behind clock-gate copies, the fetch
  unit's slot registers among them, are clocked up to 104 ps after the
  mean on routes (limit 46.9 ps) and 70 to 85 ps after it already after
  the tree, because the tree leaves out the gates' 40 ps and their leaf
  nets are long; hold misses by up to 70 ps at FF (signoff-2). The same
  late clocks make the R inputs need hold delay cells.
- The ECO. On route-5's parasitics it repaired setup from -471 to -234 ps
  and every hold miss, but its incremental reroute of 5,455 nets ran for
  95 minutes without finishing and was stopped (eco-1). With this many
  changes the ECO should reroute on the guides instead.
- Static drop is 3.60% on VDD at a tag macro in the top 30 um of the
  block, above the last VDD bump row, and 3.55% on VSS at a literal macro.
  The grid above M7 (1.6 um straps every 21.6 um) is the first thing to
  strengthen.
- The two M4 spacing markers of route-5 need the parted cache macros of
  b65d28d to be routed.
- The detailed route takes two hours and 45 GB of the machine's 47, so no
  other large run can go beside it.
- Placed cells exceed 100,000 by 3%, and the final database holds
  111,063 standard cells with the tree and hold cells; the synthesized
  count is within it.
- The far throughput meets its goal with a fixed 300-cycle read latency, but
  falls to about 3.5 B/cycle in unit runs with latencies spread over 200 to
  400 cycles ([doc/plan.rst](doc/plan.rst), "Line table and line states").
  While the head waits, lines dropped for want of a way are read again in the
  background and can be dropped again, which wastes read bandwidth.
- The scan stops looking up with five line-table entries free, where the
  plan states three.
- The bench's `m_axi_rready` check uses four cycles as its bound, which the
  specification does not give as a number.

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
| `make signoff` | Every stage to GDS and the views, `signoff run signoff/fhc.toml`, and the project's own checks |
| `signoff run signoff/fhc.toml -D build=build/NAME` | Sign-off of a database built with `BUILD=build/NAME` |
| `make model` | The Murphi models of the line-state protocol and the scan pipeline (outside CI) |
| `make check-scan check-xprop check-vt` | The project's own checks: scan shift through all chains, four-state reset simulation, Vt mix |

`build/` is a scratch folder; every result is rebuilt by `make` from the
committed files.
