Design review
=============

The plan was reviewed against the requirements alone, before any design work,
by working concrete cases through it: area and pin counts against the
floorplan, timing budgets across the block's edge and the corners, the clock
and power plans, and the design's own hazards. Each finding below was shown
with a failing case, and the plan was changed to remove it. No finding eased a
requirement. The review found that the tag compare and the write-to-read
forward loop close with margin at SS on the plan's numbers, and that the pin
counts fit their edges. IR drop could not be estimated from the technology
LEF, which carries no resistance, so it is left to the first grid run.

The last column names the bench run (``test=...`` in design.json), the model
or the flow run that covers the finding.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A sequence with offset 16,385 and match length 8,193 touches 129 lines.
       Its set needs a fifth way, and one ROB entry would hold all 128 line
       slots, so nothing retires.
     - High
     - Far matches are cut into pieces of at most 64 source bytes, one
       descriptor each, so a descriptor pins at most two lines. ``ROB_DEPTH``
       counts descriptors.
     - Bench ``test=far_copies`` (far copies of 8 KiB and 64 KiB); line-state
       model (a copy with more pieces than lines).
   * - R2
     - Literal length 20,000 then a 48-byte match at offset 16,500 sources
       bytes of its own literal run, which leave the block only when its
       entry issues. Offset 20,000 with length 40,000 sources its own output.
       Both wait on the commit position for ever.
     - High
     - The head issues its literal run without waiting for its match's
       lines, and match pieces are separate descriptors. A line that is not
       yet committed waits in the fetch queue while the scan goes on.
     - Bench ``test=commit`` (both cases, writer commit lagging 500 cycles);
       line-state model.
   * - R3
     - Clearing the cache at a frame start or a 2 GiB crossing drops a line
       in flight for sequence A. Sequence B reads it again, and a reused ID
       can receive A's returning data.
     - High
     - No clear at frame starts (positions keep counting). At a 2 GiB
       crossing or a flush the scan drains the window and all reads, then
       clears.
     - Bench ``test=crossing`` (restarts just below 2\ :sup:`31` and
       2\ :sup:`32` with far reads in flight across the crossing); line-state
       model (drain).
   * - R4
     - A registered ``rst_n`` lets two sequence and literal transfers, and two
       cycles of ARVALID, complete after reset. A registered ``cfg_clken``
       moves ``cfg_clk`` one core cycle after the die's 533 MHz edge, leaving
       64.5 ps for AXI4-Lite paths that block STA cannot see.
     - High
     - ``rst_n``, ``cfg_rst_n`` and ``cfg_clken`` have no boundary register.
       ``cfg_clken`` drives the gate enable directly. The AXI4-Lite ready
       outputs are gated by the raw ``cfg_rst_n``.
     - Bench ``test=resets`` (each reset alone in mid-traffic, an access in
       the first cycle after each); the bench's ``cfg_clk`` phase check;
       timing of ``cfg_clken`` to the gate's enable check.
   * - R5
     - Two back-to-back 20-byte matches at one far offset share a line. The
       second reads the set before the first's update, misses and issues a
       second read of a line in flight; with no write mask it can also erase
       the partner way's tag.
     - High
     - Lookups compare against table and tag updates still in the pipeline
       (S3-to-S2 bypass), and a fill writes its tag word by read-modify-write.
     - Scan-pipeline model; bench ``test=far_copies`` (back-to-back
       same-line and same-set lookups, one read per line in flight checked
       at the AR port) and ``test=scan_hazards``.
   * - R6
     - With ways held through the 300-cycle flight, the far workload keeps
       about 88 lines in flight, 2.75 per set; 18% of new lines find their
       set full and the in-order scan falls to about 5 B/cycle.
     - High
     - Lines in flight live in a 128-entry table indexed by ARID, not bounded
       by sets, and take a way only when they return.
     - Bench ``test=workload``: ``far_bytes_per_cycle`` against its goal
       of 8.
   * - R7
     - A 48-byte copy at line offset 40 with both lines resident in way 0:
       second lookup in cycle 3, ROB write 4, issue 5, rows read 6 and 7,
       rotate 8, merge 9, valid 10, over the bound of 9.
     - High
     - With the window empty the head issues straight from the registered
       hit, and the second lookup overlaps the first row's read.
     - Bench ``test=workload``: ``far_hit_latency_cycles`` at line offsets
       20 and 40 with both lines in one way.
   * - R8
     - A line fills and broadcasts in cycle 306 while a sequence that needs
       it looks it up as in flight; that sequence is written in 307, not
       ready, and no later broadcast comes.
     - High
     - Readiness is read from the line table when the head issues.
     - Line-state model; bench ``test=far_copies`` (a second sequence
       arriving at 12 timings around its line's return).
   * - R9
     - The first floorplan does not fit the estimated outline: the cache
       block and the near history overlap in y and need separate x ranges,
       and no band is left for the rotator.
     - High
     - Cache block in the north-east corner, near history along the south
       edge west of it under the keep-out, rotator band between the keep-out
       and the cache block.
     - Floorplan run, its picture and ``flow/check_floorplan.tcl``
       (overlaps, keep-out, orientation, pin sides).
   * - R10
     - The near workload averages 128 bytes a sequence, eight bank slots in
       four cycles, and needs 7.47 accesses (93%) counted by source rows, with
       copy starts needing both banks at once.
     - Medium
     - Reads are counted by source rows, a copy's first rows are read during
       the literal beats ahead of it, the write queue writes any queued row
       to a free bank, and its depth comes from a model run.
     - ``model/near_banks.py``; bench ``test=workload``:
       ``near_bytes_per_cycle`` against its goal of 32.
   * - R11
     - Counters on ``cfg_clk`` sample core events every second cycle, so
       output beats at one a cycle or back-to-back reads are counted at half
       rate.
     - Medium
     - Counters count in the core domain and are read from ``cfg_clk``.
     - Bench ``test=registers`` and ``test=workload`` (every counter
       compared with the model after traffic).

Later review of the plan
------------------------

A second review of the plan against the requirements worked six more cases
through it. Four were already handled by the design and needed only a
sentence in the specification and a directed test. One was settled in the
specification, and one led to an RTL change.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R12
     - From an empty window, 20,000 literals and then a 48-byte match at
       offset 17,000. The match reads bytes 3,000 to 3,047 of its own
       literal run, which shares a descriptor with the match, so the scan
       would wait for a commit that never comes.
     - High
     - Already handled (see R2). The fetch waits for the commit, not the
       scan, and the ROB issues a head's literal run while its lines wait.
       The plan now says why every byte a piece waits for leaves without it.
     - Bench ``test=commit`` (this case from position 0, and a match of
       40,000 bytes at offset 17,000 that reads its own output).
   * - R13
     - The head waits for line A in set 0, four older descriptors hold the
       four ways of set 1, and a younger descriptor's set-1 line returns
       before A. Holding it until a way frees blocks R, so A never arrives.
     - High
     - Already handled. A returning line that finds every way pinned and is
       not the head's is dropped and its entry goes to ``LOST``; R is never
       stalled for a way. The descriptor reads it again later.
     - Bench ``test=scan_hazards`` (responses held back in this order, with
       ``m_axi_rready`` watched); line-state model (drop to ``LOST``).
   * - R14
     - A 50-byte frame leaves the next frame at position 50. A writer that
       counts bytes stores frame 2 at DRAM position 50, and every far copy
       in frame 2 reads 14 bytes away from its source.
     - High
     - Already handled. The position after a frame is rounded up to the next
       row, for output, DRAM addresses and ``wr_commit_pos`` alike, as the
       interface states.
     - Bench ``test=far_copies`` (a far match in frame 2 that reads the
       50 bytes of frame 1 back from DRAM).
   * - R15
     - ``cfg_rst_n`` drops an AXI4-Lite write whose address was accepted
       and whose data was not. A master that is not reset then sends the
       data, which pairs with the next address.
     - Medium
     - Settled in the specification: the AXI4-Lite master that faces the
       block is reset by ``cfg_rst_n`` too and ends an interrupted access
       with an error toward its own master. The block forgets every
       accepted address, data and read.
     - Bench ``test=resets`` (a write cut after its address, a read cut
       before its response, and an access in the first cycle after).
   * - R16
     - Software writes a new base and window and then requests the flush.
       Reads queued before the flush form their addresses from the new
       values, or from half of a 40-bit base.
     - High
     - Already handled. The core works from its own copy of base and
       window, loaded only at ``rst_n`` and after a flush has drained;
       ``cfg_rst_n`` leaves it alone.
     - Bench ``test=window`` (registers rewritten and reset under far
       traffic, read addresses checked before and after the flush).
   * - R17
     - Offset 0xC0000000 at position 0x00010000 with a 1 GiB window. The
       source lies 1 GiB ahead of the commit, so the read waits for ever.
     - High
     - The plan had moved such an offset into the window (W + (O mod W)),
       but that read could still wait behind a window's worth of
       uncommitted bytes, and could put two reads of one DRAM address in
       flight under two line numbers. An offset above the window now gives
       a zero match with ``ERR_OFFSET`` and reads nothing.
     - Bench ``test=errors`` (this case, and an offset inside the window
       that reaches before the stream's start).

Review of the routed design
---------------------------

A review of the first routed database (route-5) and its sign-off run
(signoff-2) found eight cases where the layout, not the plan, fell short (L1 to L8);
later runs added L9 to L20.
Each is followed to a run that shows the cause and the fix.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - Registers behind clock-gate copies are late. The fetch unit's slot
       registers are clocked up to 104 ps after the mean at SS (window
       46.9 ps), and their neighbours in the scan chains miss hold by up
       to 70 ps at FF.
     - High
     - The tree builder had moved every branch point that fell on the
       cache macros to the block's west edge, so one leaf net ran 90 um
       along the band. The branch points are now legalized where the tree
       puts them. After the tree the port registers lie within -38.7 and
       +35.9 ps of the mean at SS, and within the window at TT and FF.
     - cts-10, with ``make clock-report``; cts-13 moves late registers
       off their leaf delay buffers (ungated port registers at most
       +9.3 ps at SS). On route-9 (tree of cts-11) the port registers lie
       within -46.1 and +18.9 ps at SS; one register's clock slew is
       109.4 ps at TT.
   * - L2
     - Clock-gate enables and other nets break the slew limit after
       routing (0.90 ns on a gate copy's ``ENA``, 1,213 pins at SS).
     - High
     - The violations appear when the routing stage legalizes its repair
       (route-4: 829 pins after the stage); the cause of the long moves is
       L4. A second round of repair on the global routes took them to 5
       pins (route-8), but only with the incremental route of L9; with
       every net routed again the stage leaves 88 pins, 61 of them
       clock-gate enables (route-11), and the ECO repairs slew on
       extracted parasitics.
     - route-7 (251 pins left); route-8 on the wider band, 5 pins left
       (335.7 ps at most); route-11, 88 pins. Open until the ECO has run
       on a routed database.
   * - L3
     - R data inputs take chains of hold delay cells (three HB4xp67 on
       cts-9, -124.5 ps of setup).
     - Medium
     - With L1 the inputs take two cells, 486 of 512 (cts-10), and setup
       after the tree is -17.1 ps. One cell is not reached, because an
       input's minimum delay counts from the early clock at the mean while
       its flop captures on the late clock, about 23 ps apart at FF before
       the flop's own offset.
     - cts-10 and cts-11 (507 of 512 inputs take two cells); the band
       is sized for two cells a pin (L4).
   * - L4
     - Legalization after the routing stage's repair moves fill-path cells
       up to 60 um and setup falls to -425 ps.
     - High
     - The band over the cache block was sized for one flop and one delay
       cell a pin and was 92% full after the tree at its east end. It is
       now sized for two flops, a port buffer and two delay cells a pin
       (9.18 um of rows). A reserve of soft-blockage stripes in the band
       was tried as well and cost 27 ps after the tree, so it was dropped.
     - route-7 (moves up to 57.2 um, -425 ps); route-8 (moves up to
       3.1 um, -55.7 ps on deep compare paths outside the band); cts-12.
       Not yet detail-routed.
   * - L5
     - Static drop is 3.60% on VDD at a tag macro and 3.55% on VSS at a
       literal macro (3% per rail).
     - High
     - M8 and M9 straps of 2.0 um every 7.2 um instead of 1.6 um every
       21.6 um, and the macros' M5 straps every 1.35 um; the bump pattern
       is unchanged.
     - Drop check on signoff-2's database with the grid rebuilt; the next
       routed database.
   * - L6
     - The detailed route needs 45 GB of the machine's 47 GB.
     - Medium
     - The router keeps each finished worker's data (about 31 MB) until a
       batch of 864 is written back, whatever the thread count, and half of
       that comes from the V1 cut every 36 nm along the M1 and M2 rails.
       The rails are now joined every 0.216 um, and the route's address
       space is capped at 46 GB so that a larger run fails alone.
     - route-5's log; a capped partial route (10 GB) and one without the
       rail cuts (15.3 against 29.4 MB a worker); the route of route-8
       with the rails joined every 0.216 um (22 MB a worker, 23.6 GB at
       40% of the first pass against 30.2 GB; 39.4 GB peak for the
       whole route-9 against 45.6 GB).
   * - L7
     - The floorplan check ran only on the global placement.
     - Medium
     - ``make check-floorplan-final`` holds the final routed database to
       the same targets, with no cell, supply shape or wire below M5 in
       the keep-out, and runs in ``make signoff``.
     - Passes on signoff-2's database; fails on the deliberate keep-out
       fault in ``make check-faults``.
   * - L8
     - Two M4 spacing markers where abutted cache macros meet.
     - Low
     - Stacked macros stand four M4 tracks apart (b65d28d).
     - route-9 ends with no router marker; sign-off's routing check not yet
       run on it.
   * - L9
     - After the routing stage's first legalization setup falls from
       -17.3 to -198.9 ps although no cell moved more than 4.2 um
       (route-10).
     - High
     - The incremental route of the moved and new nets assigned their
       layers without regard to resistance (60 um nets on M2 and M3).
       Every net is now routed again after legalization, with the first
       route's options.
     - route-11: -22.2 ps after the legalization, -23.0 ps at the end of
       the stage; with ``-resistance_aware`` the incremental route stopped
       on GRT-0183.
   * - L10
     - The ECO's incremental route on the routed database ran 95 minutes
       without output (eco-1).
     - Medium
     - By the global router's source (``updateDirtyRoutes``), on a routed
       block the router counts every wire as used capacity and, with
       overflow left, tears up the wires through the overflowing tiles
       for up to 31 rounds and then stops with an error. The ECO's route
       now allows congestion, which the detailed router resolves.
     - The flags checked on the tree database (111 moved cells, 8 s); not
       yet run on a routed database.
   * - L11
     - The port registers move from -23.1..+34.9 ps of the mean at SS
       after the tree to -37.7..+39.5 ps at the end of the tree stage, and
       the worst path on the global routes has 110 ps of clock skew against
       it (signoff-3's routing stage, -37.4 ps).
     - High
     - Setup repair's VT swap took the fan-in of its worst endpoints,
       which runs through the launching registers into the tree, and
       turned seven tree buffers from the root to one leaf into SLVT. Every
       buffer that drives a clock net is now kept from repair
       (``dont_touch``) from the tree on; the clock gates are not, since
       their enable nets need buffers.
     - cts-15: port registers -23.2..+35.0 ps at SS at the end of the
       stage, no SLVT tree buffer, setup -18.2 ps. ``make clock-report``
       now reads the stage's final database. signoff-5, routed: port skew
       31.9 ps (signoff-4: 46.58 ps).
   * - L12
     - The ECO stops in its detailed route, out of memory (eco-2), and
       after extraction the routed database misses setup by 85.2 ps
       where its global routes showed 37.4 ps.
     - High
     - The detailed router routes the whole block again after an ECO,
       whatever the number of changed nets, and needs its 38 GB on top of
       the timer's 9 GB. Repair that adds cells therefore belongs before
       the detailed route, on global-route parasitics close to the
       extraction; after the route only changes that keep every pin in
       place (threshold swaps, which share the cell's layout) are made
       without routing again.
     - eco-2 (1,305 touched nets, track assignment of every net, 47.5 GB
       at the abort); eco-3, the ECO as threshold swaps on the same
       database: -85.2 to -32.2 ps. Setup on the global routes read 48 ps
       better than the extraction (calib-1); the routing stage now
       repairs on layer figures scaled by 1.1 (route-14). signoff-5, the
       first database routed that way: -89.3 ps on the extraction before
       the ECO against -55.3 ps on the scaled global routes, -42.6 ps
       after it. A probe on the flow's own ``gcd`` example for ASAP7 (441
       routed nets): after one buffer was added to its routed database, the
       next detailed route changed 431 nets, in a new session and in the
       session that had routed it. signoff-9: -80.0 ps on the extraction,
       -18.5 ps after the swaps. eco-6, on signoff-10's route: repair with
       new cells reached -9.98 ps with no slew pin on the extraction; with
       the wires taken off the 2,811 changed nets alone, the detailed route
       in a session of its own routed every net again over the kept wires
       while their guides stayed (2.35 million markers at 30% of its first
       pass, 43.9 GB), and with those guides cleared it stood at no marker
       at 10% but stopped at a 24 GB cap; at 44 GB it reached 2.35
       million markers at 30% again. The repair session extracts before
       it writes the router's database, and extraction drops the router's
       patches, which is the likely cause (not checked further). eco-7,
       on signoff-11's swap ECO: every wire taken off and the whole block
       routed along the guides, with no marker after the route (4,427 s,
       40.3 GB). Hold was then met at every corner in the sign-off's
       timing, but setup read -69.7 ps at SS and 90 pins broke the slew
       limit at SS, on nets that the ECO had not touched; swaps again on
       that route gave -18.2 ps and 79 slew pins on the flow's extraction.
       Open.
   * - L13
     - 256 pins over the slew limit at SS after routing (signoff-3), where
       the routing stage's repair had left 61 on the global routes, mostly
       scan-enable pins of clock-gate copies.
     - High
     - Two causes read in the routing stage: the setup repair removes the
       buffers that the design repair put in (140 in, 138 out on cts-15's
       database), and the full route after legalization gives some nets
       longer routes than the first one (29 pins before it, 205 after).
       A second design repair on the new routes, with a 10% slew margin,
       then legalization and a further full route, and an incremental
       design repair of the nets that this route moves over the limit,
       end the stage.
     - route-16: 205 to 12 pins on the 1.1 scale for 2.5 ps of setup (a
       trial on route-14's database); route-17, the stage as now written:
       33 pins, -51.4 ps (route-14: 205, -55.3 ps); route-18, an
       incremental design repair after the last full route: none, setup
       unchanged. Open until a database routed that way is extracted.
   * - L14
     - Hold at FF misses by 7.4 ps after routing on 46 endpoints in
       ``func`` (scan inputs of the fetch unit's ``tag_q``, a literal
       macro's ``wdata_in``), and by 2.3 ps at TT in ``shift`` on
       ``s_axil_rready`` (signoff-4).
     - Medium
     - The tree stage repairs hold at a 5 ps margin on placement
       parasitics; a 15 ps margin cost 68 ps of setup (cts-16). The ECO
       now gives one cell of each failing hold path its slower twin
       where setup keeps 25 ps (same layout, no wire changes). Mode
       ``shift`` counts every input from clk's mean arrival, which the
       flow's mode does not, so the tree stage has a hold session in that
       mode at TT and FF.
     - eco-4: 46 to 19 endpoints at FF, -7.38 to -6.65 ps; the rest are
       scan paths whose launching registers lack setup room. cts-17 for
       the shift session. Open.
   * - L15
     - Hold at FF still misses by 14.3 ps after the ECO (signoff-6), worst
       ``u_control.u_scan.s3_q[111]`` to ``u_control.u_fetch.tag_q[2549]/SI``:
       a scan input straight after a register that launches near-critical
       setup paths. Such a path has no cell that the ECO may slow, and the
       ECO gives that register its faster twin when setup fails.
     - Medium
     - The tree stage repairs hold with a 25 ps margin on the scan inputs
       whose predecessor has less than 75 ps of setup slack at SS, and on
       no other endpoint (their setup has the whole cycle). A 25 ps margin
       on every scan input would have taken 14,334 of the 17,630.
     - cts-19: 741 scan inputs, 487 hold buffers, setup unchanged at
       -23.63 ps at the end of the stage; not yet routed.
   * - L16
     - The routing stage's second design repair stopped on GRT-0183 (heap
       underflow in the router's 3D maze search) on the tree of cts-18,
       and in the release run of 6041da1 the full route after it aborted
       on the router's broken state.
     - High
     - That repair reroutes its nets without ``-resistance_aware`` (the
       incremental routes without it never stopped: route-11, route-18),
       and the stage writes ``repaired2.odb`` and goes on in a new session
       with a fresh router, whether the repair ended or stopped.
     - signoff-7: its routing stage ran through with no GRT-0183 and no
       slew pin at the end (-34.2 ps on global routes).
   * - L17
     - The detailed route of signoff-7 came down to one M3 spacing marker
       by its 30th pass (between a signal net and a VSS landing pad of
       the via stacks under a core M5 strap pair, beside an AND5x1) and
       then stalled: its 53rd pass stood at 80% for over 20 minutes.
       signoff-3 and signoff-5 ended with no marker after 17 and 9 passes.
     - High
     - The detailed route stops after 40 passes, so that a route which
       keeps a marker still reaches the ECO and the sign-off, whose routing
       check fails on it. The cause is not fixed: the M3 pads of the two
       nets under each strap pair lie 0.10 um apart every 0.27 um, so cells
       under a pair reach their pins through narrow gaps.
     - signoff-7 (reached pass 40 after 2 hours, at one marker).
       signoff-10: the route reached its cap of 40 passes with one M2
       short at (116.33, 157.75) um, inside an AO221x1, between the nets
       of two of its input pins,
       in a cluster of AO32x1 and AO221x1 cells under the M5 strap pair at
       x 115.80 to 116.11 um, whose via stacks reach the M2 rails of every
       row; the markers of passes 20 to 40 lie within a few microns of it.
       A reroute of the marker nets alone on the swap ECO's database
       (``make reroute``) stopped three times on DRT-1231 at pins of nets
       that had kept their wires. signoff-11 (RTL of 5b5efc9): 0
       markers after 14 passes. Open, since the cause is not fixed.
   * - L18
     - The detailed route of the release run of 8bc05de stopped at once on
       DRT-0222: the output pins of ``clock_delay_314`` and
       ``clock_delay_264_second_third`` were visited by no route guide.
     - High
     - The useful-skew passes (tree stage and routing stage) move every
       register of some clock delay buffers to another buffer and leave
       those buffers driving a net of one pin. The global router does not
       route such a net; two of them still held guides from before the
       routing stage's skew pass, which legalization then moved away from
       the pin, and the detailed router stopped on them. 24 buffers drove
       nothing in that database. The detailed-route step now takes out
       every clock delay buffer whose net has no load, with its net, before
       it routes. The skew passes still leave them behind until then.
     - signoff-8 (the same release run continued from its global routes
       with 9e88b01, whose change is in the detailed-route step alone).
   * - L19
     - The routing stage of route-23 stopped in its second session on
       GRT-0183 (heap underflow in the global router's 3D maze search)
       during the incremental design repair after the last full route.
     - Medium
     - The release run of 5b5efc9 met the same error in the first design
       repair of the first session, on ``net35372``, whose reroutes
       followed the full route's ``-resistance_aware``. Both design
       repairs of that session and the incremental one now reroute
       without it. The first repair is caught as L16 catches the second:
       the stage writes ``repaired1.odb`` and goes on in a new session
       (``global1``) that routes every net again and repairs timing from
       there. The incremental repair of the second session is not caught.
     - route-23 (RTL of branch ``select-copies``). signoff-11: the first
       repair met GRT-0183 again on the same net without
       ``-resistance_aware``; the new session took over and the stage ran
       to its end (-73.16 ps at SS on the global routes, TNS -4.51 ns,
       no slew pin, 1.1 scale). The cause in the router is not known.
       Open for the incremental repair.
   * - L20
     - The sign-off of the release run of 9e88b01 (signoff-8) failed its
       grid check on 282 supply pins on no net.
     - High
     - The useful-skew passes mark the second and third clock delay buffers
       that they add as dont_touch, and ``global_connect`` passes over
       instances with that mark, so 141 such buffers kept VDD and VSS on no
       net. The finish step now joins every supply pin left on no net after
       ``global_connect``, lifting the mark for the join and setting it
       again.
     - signoff-9 (release run of fc919b0): 282 supply pins joined in the
       finish step, grid check 7 of 7.
   * - L21
     - The sign-off of signoff-11 found one port register,
       ``u_copy.row_open``, clocked 63.3 ps after the port registers' mean
       at SS (limit 46.875 ps), and its worst setup path ran from the input
       ``wr_commit_pos[6]`` to ``u_fetch.commit_line_q[7]``, clocked 37 ps
       before that mean.
     - High
     - Both come from the useful-skew passes, which judge on placement
       estimates and global routes and count a port register's window from
       the mean of every register. ``row_open`` had been moved behind three
       delay buffers, and the input path's registers, being port
       registers, could not move later within that window. The ECO with
       new cells now works on the extraction with the sign-off's set of
       port registers (the flops on paths from and to every port but the
       clock and the scan ports) and their own mean: a port register more
       than 45 ps after the mean moves up its delay chain, and one pass of
       skew moves follows. A 163 um net on the input path with no buffer
       gets one halfway.
     - eco-7: ``row_open`` one buffer up, 65.6 to 42.9 ps after the mean
       on the flow's figures; the skew pass moved 30 registers later and 2
       earlier (-44.5 to -21.2 ps on the extraction), the split took the
       worst path to -13.4 ps. On eco-7's route after the second swaps the
       sign-off's clocks check passed (42.0 ps at SS) and setup read
       -15.3 ps at SS, but that route is not signed off. Open.
