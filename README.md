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

![placed layout of the frozen RTL (place-7)](runs/img/place.png)

**Status: not signed off.** The RTL is frozen at commit 03d2f9e and passes
its bench, coverage and mutant checks. The frozen RTL is placed on the
frozen outline 7.5 ps short of the clock, within the placement goal. The
clock tree and routing are open: the first pass through every stage (on the
RTL of 0083182) did not route, because the first clock tree's 22,040 hold
buffers crowded the line-cache block, and its whole sign-off run was made on
an unrouted database (see below and [runs/](runs/)). A rewritten clock-tree
stage has since cut the hold buffers to 5,122 (cts-6).

## Targets and results

The figures come from these runs. *ci-7* is `signoff run --only
lock,design,bench,coverage,mutants` on the frozen RTL of 03d2f9e with the
bench of c616ebb, the commit that declared the freeze. *place-7*
is the flow through detailed placement of the same RTL
([runs/place-7.rst](runs/place-7.rst)). *signoff-1* is the whole sign-off
run on the unrouted database of RTL 0083182
([runs/signoff-1.rst](runs/signoff-1.rst)), and *cts-5* and *route-1* are
the clock tree and global route of that pass, and *cts-6* the rewritten
clock-tree stage on the placement of place-6 ([runs/cts-6.rst](runs/cts-6.rst)). Everything rests on the SRAMs'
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
| Setup at SS after placement (goal) | WNS at least -47 ps | -7.47 ps, TNS -0.026 ns | place-7 | met |
| Setup and hold in both modes, SS and FF, routed | no violation | not routed; after the tree -33.8 ps setup at SS, +0.4 ps hold at FF, each corner alone | cts-6 | open |
| Routing | no overflow, no open net | short global route after cts-6 overflows by 21,869; not detail-routed | route-2 | open |
| Cells | about 50,000 (ceiling 100,000) | 92,279 synthesized, 104,329 placed | place-7 | synthesized under the ceiling, placed over it |
| SLVT share | at most 35% | 7.7% | place-7, `make check-vt` | met at placement |
| Utilization and outline | 52%, 3:2, fixed at RTL freeze | 285.12 x 190.08 um (54,196 um2), 51.8% | place-7 | met, frozen |
| Keep-out 20 um at 40%/60% | no cells, no routing below M5 | x and y 104.05 to 124.05 um, obstructions on M1 to M4 | place-7, route-1 | met at placement |
| Pin edges, macro orientation | as specified | all pass | CI, `flow/check_floorplan.tcl` | met |
| Scan | 16 chains within one flop | 16 chains of 1,101 or 1,102, all 17,630 flops | place-7, `make check-scan` | met at placement, shift simulated |
| Signal layers | M1 to M7 | set in the flow; not routed | route-1 | open |
| Static IR drop | at most 3% per rail | not judged without routes | signoff-1 | open |
| Control outputs known after reset | no X | pass | place-7's netlist, `make check-xprop` | met |
| Constraints (sdc, constrained, exceptions) | sign-off's early checks | pass | CI | met before routing |
| DRC | no class beyond a stock block's | pass on the unrouted database | signoff-1 | open until routed |

## What is closed and what is open

Closed: the specification and both review tables, the Murphi models of the
line-state protocol and the scan pipeline (`make model`), the complete RTL,
frozen at 03d2f9e with the outline derived from it, the bench with its
reference model and directed tests for every review finding, coverage and
mutants above their bars, constraints for both modes, and the flow through
detailed placement within the placement goal. Every flow stage now has a
script and a make target (`cts`, `route`, `eco`, `finish`, `views`,
`signoff`).

Open, in order of work:

- Routing. Global route of the first pass (route-1) overflowed by 216,203,
  94% of it over the line-cache block, after cts-5's 22,040 hold buffers and
  the legalization that followed. Without them the cache block routes
  almost clean: the placement of place-6 overflows by 18,027 in a short
  global route, in the literal staging column and along the near history's
  east side (place-8, which also showed that turning the cache columns apart
  makes it worse). After the clock tree of cts-6 a short global route
  overflows by 21,869 (route-2), in those two channels and at the top of
  the cache block's channel under the R pins, and setup with its parasitics
  reads -171 ps before repair. Those channels need widening before a full
  route. The outline stays as frozen.
- Clock tree. The stock tree put long delay-buffer chains ahead of clock
  gates, and hold repair then added 22,040 buffers (cts-5). The rewritten
  stage copies each gate to its registers and repairs hold by corner
  (cts-6, on the placement of place-6): flop arrivals within 81 ps, setup
  -33.8 ps at SS, 5,122 hold buffers. Its worst paths are gate enables fed
  from `out_tready`, and its gate copies have not yet been through
  equivalence, the scan check or sign-off.
- Every check that needs routes: timing in both modes, clocks, electrical,
  power, IR drop, LVS, antennas and the hand-off SPEF and timing views. They
  stand in `signoff/pending` with the figures of signoff-1.
- Placed cells exceed 100,000 by 4%; the synthesized count is within it.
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
| `make model` | The Murphi models of the line-state protocol and the scan pipeline (outside CI) |
| `make check-scan check-xprop check-vt` | The project's own checks: scan shift through all chains, four-state reset simulation, Vt mix |

`build/` is a scratch folder; every result is rebuilt by `make` from the
committed files.
