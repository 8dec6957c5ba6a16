Far-history copy engine: design plan
====================================

``fhc`` is the copy stage of one Zstandard decompression engine. It takes
decoded sequences and literals from the decoders to its west, rebuilds the
output stream at 32 bytes a cycle, and hands it to the checksum and writer
to its east. Copies from up to 16 KiB back read the near history, an on-chip
ring of the last 16 KiB of output. Older bytes come from the history that the
writer keeps in DRAM, through an 8 KiB, 4-way line cache that is filled over a
512-bit AXI4 read master. The block is one flat level on ASAP7 with 14
fakeram macros, about 50,000 cells, and a 0.9375 ns (1.067 GHz) core clock.
The ports and registers are specified in ``doc/interface.rst``.

The RTL is frozen at commit 03d2f9e, with 92,279 synthesized cells, and the
outline is fixed from it at 285.12 x 190.08 um (see Floorplan). A later
change to the RTL needs a reason from a report, a review finding or a
failing test, and is recorded with that reason.

Data flow
---------

A sequence passes through five steps.

1. The scan keeps the stream position of the next byte, computes the source
   position of the sequence's match, and sorts the match into near (offset up
   to 16384) and far. It cuts a far match into pieces of at most 64 source
   bytes and looks up the one or two 64-byte lines of each piece.
2. Each sequence, or each far piece, becomes a descriptor in the reorder
   buffer (ROB). A far piece's lines are either in the cache, already being
   read, or queued for a read.
3. The ROB issues its head to the copy unit in stream order once the head's
   lines are in the cache. A descriptor's literal run is issued first, even
   while its match still waits.
4. The copy unit takes the literal bytes from the literal staging ring and
   the match bytes from the near history or the line cache, rotates them to
   their output position and merges up to two segments into each 32-byte
   output row.
5. Each finished row leaves on ``out_*`` and is written back into the near
   history.

Clocks, resets and modes
------------------------

``clk`` clocks every register. ``cfg_clk`` is ``clk`` through one integrated
clock gate (``fhc_clock_gate``, an ICGx1) whose enable is the ``cfg_clken``
port with no register in between, and whose test enable is ``scan_en``. The
top level raises ``cfg_clken`` in the core cycle before each edge of its
533 MHz register clock, so ``cfg_clk`` rises on the same ``clk`` edges as that
clock. A register on ``cfg_clken`` would move our edge one core cycle later
than the die's and leave the AXI4-Lite paths 937.5 - 845 - 28 = 64.5 ps.
In the constraints ``cfg_clk`` is a generated clock on the gate output with
``-edges {1 2 5}``, so both clocks come from one tree and every path between
them is timed as a synchronous path.

The core's configuration crosses from ``cfg_clk`` registers into ``clk``
registers and the counters cross back. Both are synchronous paths of one core
period. A ``CONTROL`` write is a pulse of one ``cfg_clk`` cycle (two core
cycles); the core takes it on its rising edge.

Each event is registered in ``fhc_regs`` before it is counted, because some
events arrive late in the cycle from the far side of the block. A counter
adds in four 8-bit parts, and a part takes the carry when the registered
event is set and a flag shows that every part below it is all ones, so no
carry runs through more than eight bits. A read returns the counter plus its
registered event, which is the same count, at the same edge, as a counter
without the register. ``rst_n`` and ``CLEAR_COUNTERS`` only set a flag, and
in the next cycle the counters and their registered events count as zero,
so the reset reaches one flop there instead of a tree over 180 of them.

Both resets are synchronous, because no ASAP7 scan flop has an asynchronous
reset. ``rst_n`` and ``cfg_rst_n`` enter without a register: a register would
let two transfers through after the reset edge (two sequences, two literal
beats, two cycles of ARVALID). The AXI4-Lite ready outputs are gated by the
raw ``cfg_rst_n``, a path of 0.470 + 0.845 ns in the 1.875 ns ``cfg_clk``
cycle. The core's partners share ``rst_n``, so its ports need no such gate.

Scan shift runs ``clk`` at 100 MHz with ``scan_en`` high. Every flop is a scan
flop, in 16 chains balanced to within one flop and stitched by location after
placement. There is no synchroniser, so a chain may end anywhere.

Stream positions and descriptors
--------------------------------

Positions are 32-bit byte counts that wrap and keep counting across frames.
A frame ends with a padded row, so every frame starts on a 32-byte boundary
and every output row is a whole row of the stream. Line number ``n`` is
position bits 31:6; its set in the cache is ``n[4:0]`` and its tag
``n[25:5]`` (21 bits).

The scan turns each sequence into descriptors:

* a sequence with a near match (or none, or offset 0) is one descriptor
  holding its literal run and its whole match;
* a sequence with a far match becomes one descriptor with its literal run and
  the first piece, then one descriptor for each further piece. A piece covers
  up to 64 source bytes, starting at the source position of the match and
  then at each multiple of 64 bytes from it. It touches one or two lines.

A piece pins at most two lines, so no single copy can hold more of the cache
than two lines, and ``ROB_DEPTH`` counts descriptors. In both sized
workloads one sequence is one descriptor.

A far match may read bytes that are still in the block when its sequence
arrives. With an empty window, ``L`` = 20,000 and ``O`` = 17,000, the
match starts at 20,000 and reads bytes 3,000 to 3,047 of its own literal
run, so its lines wait until ``wr_commit_pos`` reaches 3,072. With ``M``
larger than ``O`` a later piece reads the output of an earlier piece. Neither
can stop the block. The lines of a piece end at most 127 bytes after its
source, which is more than 16 KiB before the piece, so every byte that a
piece waits for belongs to an older descriptor or to its own literal run.
The ROB issues a head's literal run on its own while the head waits for its
lines, and older descriptors issue ahead of it, so those bytes leave and are
committed without the piece. A row held back at the end of a descriptor
holds only the 32 bytes before the next one, far from any far source.

Line table and line states
--------------------------

The line table (``fhc_fetch``) has 128 entries in flops. The ARID of a read is
its entry's index. Every line that some descriptor in the block still needs
has exactly one entry, and a descriptor names its lines by entry index.

===========  ============================================================
State        Meaning
===========  ============================================================
``FREE``     Unused
``WAIT``     Queued for a read, waiting for the AR channel or the commit
``FLIGHT``   AR loaded, response not yet taken
``FILL``     Given a way, its rows being written; the slot is pinned
``HOLD``     Resident in its way and pinned
``LOST``     Was resident, but its way was taken by a line that the ROB head needed
===========  ============================================================

Each entry holds the line number (26 bits), the way (2 bits) once it has
one, and the number of the youngest far descriptor that references it, in
place of a count of the descriptors. Each of the 128 cache slots (set and
way) has a valid bit in flops; the tags sit in the two tag macros, two
23-bit way fields a word (21-bit tag, two unused bits).

Lookup
  The scan searches the table by line number. A match is referenced, and
  the referencing descriptor becomes its youngest. Otherwise a valid slot whose tag matches gives a new entry in
  ``HOLD`` that pins the slot. Otherwise a new entry goes to ``WAIT`` and its
  index joins the fetch queue. A lookup enters S1 only while three entries
  are free, so it never waits for one in S2 or S3.

Read
  The fetch queue sends its oldest entry on AR once all 64 bytes of the line
  lie below ``wr_commit_pos``; until then it waits, and the scan goes on.
  The entry goes to ``FLIGHT`` when the AR register is loaded, but the read
  is outstanding only from its AR handshake on. A ``LOST`` entry that the ROB
  head needs is read again ahead of the queue.

Fill
  A response for an outstanding read is taken into the fill buffer and
  given a way in its set: an invalid way first, else an unpinned way in
  round-robin order. When all four ways are pinned and the ROB head needs
  the line, the line takes a way held by an entry in ``HOLD`` that the head
  does not need, once the copy unit holds no issued far piece and releases
  none in that cycle, and that way's entry goes to ``LOST`` in the next cycle.
  When all four are pinned and the head does not need the line, the data is
  dropped and the entry goes to ``LOST``. The tag word is written by
  read-modify-write, since a word holds two ways and has no write mask. The
  line's two rows are written into the way's data macro, and the entry goes to
  ``HOLD`` once both are written.

Issue and release
  The ROB head issues when each entry it names is in ``HOLD``. The state is
  read from the table flops in the cycle before the head issues (see Reorder
  buffer), never from a broadcast.
  When the copy unit has read the rows of a far piece it releases its entries.
  An entry whose youngest descriptor is released becomes ``FREE`` and
  unpins its slot, which stays valid for later hits.

Drain and clear
  On a flush, a restart or a crossing of a multiple of 2\ :sup:`31`, the scan
  accepts nothing more until the ROB is empty, the copy unit is idle and every
  entry is ``FREE`` (no read outstanding). It then clears all valid bits.
  A flush or restart also loads the configuration, and a restart the
  position. A restart also waits until ``wr_commit_pos`` has shown the row
  after the last beat, since the writer moves it to ``START_POS`` only after
  that. The scan keeps that condition until the stream position moves, so
  a restart with no beat since the last one ends with its drain. If the
  commit position is not ``START_POS`` when the restart ends, it is stale
  until it changes, and the fetch unit compares lines with ``START_POS``
  in its place. Lines before the new start are then read at once, and an
  old-range value never passes for a new-range one. A crossing changes no
  register, so the core keeps its configuration.

Lines in flight are not given a way until they return, so the sets do not
limit the reads in flight: 128 entries allow 128 lines in 305 cycles. Had a
line held its way while in flight, a set would carry 2.75 of its four ways
on average in the far workload and 18% of new lines would find their set full.

A stolen or dropped line is read again ahead of the queue when the head
needs it, so the head always makes progress: the line that it waits for can
take any way that it does not itself need, and nothing younger can take that
way back.

Dropping is the weak point of these rules when responses return far out of
order. A unit simulation of the far workload with a 64-descriptor ROB (4,000
sequences, three seeds) gives 9.0 B/cycle at a fixed 300-cycle latency with
responses in order, 7.6 to 8.7 B/cycle when the responses that are due
return in random order, and 3.4 to 3.9 B/cycle with latencies spread from
200 to 400 cycles, where about 1,000 to 1,300 of 8,000 reads come back to a
set pinned full, are dropped and are read again while the ROB head waits. A
tighter entry credit at S1, or letting a returning line take the way of a
younger descriptor's line, gave at most 5.0 B/cycle in the spread case (the
credit at the cost of 6.7 B/cycle in order), so neither was kept. On the
full block at ``ROB_DEPTH`` 64 the bench's ``far_spread`` test (``make
bench-far-spread``: the workload's far stream of 1,200 48-byte matches with
reads due 200 to 400 cycles after their request) gives 2.95 to 4.16 B/cycle
over seeds 1 to 4, where 2,365 line reads fetch 1,927 distinct lines for
seed 1, and the same stream lengthened to 2,500 matches gives 3.00 to 3.73
over seeds 1 to 5. At 96 and 128 the two streams give 2.19 to 2.82 B/cycle,
because the deeper window pins more lines and more are dropped and read
again (about 1.7 reads a distinct line against 1.3 at 64). The workload's
fixed 300-cycle latency gives 9.15 B/cycle at 64.

Entry fields
  Far descriptors are numbered as they leave S3, and the copy unit releases
  them in the same order, so the youngest reference tells when an entry is
  free. This costs the same eight flops an entry as a count but no adder, and
  saved about 3,000 cells in synthesis. The number wraps at 256, which holds
  while fewer than 256 far descriptors are between S3 and their release. No
  slot has a pin flop: a slot is pinned while an entry in ``HOLD`` or ``FILL``
  names it, and the way choice finds those entries by comparing every entry's
  set with the fill's set.

Table reads
  Every read of the table at an entry index (the ROB head's two entries, the
  read candidate, the fill slots and the released entries) decodes the index
  to a one-hot select once and takes each field bit as an AND-OR over the
  128 entries. Compared with a multiplexer tree for each bit, this saved
  about 2,600 cells in synthesis and shortens the read. The free count gives
  the scan's entry credit from thresholds of the registered count, and the
  released entries are compared with S3's entry directly, so the lookup's
  result in S3 reaches the credit flop through a few gates only.

Fetch queue and read port
  The queue holds 32 entry indices, and the oldest of them is also kept in a
  register of its own, so that the queue's read multiplexer is not in front
  of the table read. A candidate register takes the oldest entry's line
  through the table's one read port, and the commit check and
  the AR register load run from that register in a later cycle, so reads go
  at most every second cycle (the far workload needs 0.29 a cycle). The read
  port serves the fill first. The check compares ``wr_commit_pos[31:6]``
  only, since a line always ends on a multiple of 64. A lost line that the
  head needs replaces the queue's entry in the candidate register. While the
  queue is empty, other lost lines are read again too, lowest index first:
  with only the head's re-reads, each dropped line later costs the head a
  whole read latency, and a unit simulation of the far workload with
  latencies spread from 200 to 400 cycles fell to 0.5 B/cycle (3 B/cycle
  with the background re-reads).

Fill path
  Responses enter two 64-byte slots straight from the R channel, and
  ``m_axi_rready`` is high while a slot will be free in the next cycle. In
  the cycle after a response is taken, its entry's set is read from the
  table into the slot. The line then takes the tag port for two cycles. In
  the first the tag word is read, the set's four valid bits are registered
  with it, and the table is searched for the entries that pin a way of that
  set; in the second the way is chosen, the word is
  written back with that way's field replaced, the slot's valid bit is set
  and the entry goes to ``FILL`` (or to ``LOST`` if the line is dropped). The
  slot then waits for ``fill_ready``, and a four-deep queue of entries pairs
  each ``fill_done`` with its fill, which moves the entry from ``FILL`` to
  ``HOLD``. A response whose entry is not in ``FLIGHT`` is dropped and raises
  ``error_read``. So is a response whose ID is still in the AR register,
  waiting for ``m_axi_arready``, at the edge that takes the response or in
  the cycle after. The slot records that at the edge and checks the entry's
  state in the next cycle, which keeps the 128-way state lookup off the
  R-channel inputs.

Way choice
  The lowest invalid way is taken first, then the first unpinned way at or
  after a round-robin pointer that all sets share and that then moves past
  it. The pinned ways come from the search in the tag read cycle, so a way
  that an entry leaves in between only looks pinned for one more fill. The
  slot of any tag hit in S3, in either cycle, counts as pinned as well,
  whether or not S3 takes a new entry for it. A line that the head needs may
  take a way held by an entry in ``HOLD`` (not ``FILL``), other than S3's
  slot, in a cycle in which ``copy_far_busy`` and ``release_valid`` are both
  low; the head's other line lies in the next or the previous set, never in
  this one. The victim entry goes to ``LOST`` in the following cycle, in
  which no fill starts and S2 and S3 are empty. It is taken from the entries
  that were in ``HOLD`` in the fill's set at the tag read, because a freed
  entry keeps its set and S3 may allocate it in between, to a line of
  another set on the same way. When no way can be taken yet,
  the line keeps its slot and tries again, after ``copy_far_busy`` falls if
  that was the reason.

Tag port sharing
  After each fill the scan gets the tag port for one cycle if it had a lookup
  waiting in the cycle before. Without that, a run of returning lines holds
  the port in every cycle and the scan stops; a unit simulation of the far
  workload with a fixed 300-cycle latency gave 6.3 B/cycle, and 9.2 B/cycle
  with the yield. A fill waits at most that one cycle for the tag port and
  one cycle for each row's line-cache port, so ``m_axi_rready`` stays low no
  longer than the fills need.

Scan pipeline
-------------

The scan looks up one line a cycle in three stages.

=====  ==============================================================================
Stage  Work
=====  ==============================================================================
S1     Source position and line number; tag macro address
S2     Tag words out; four 21-bit compares with the valid flops; table search; free-entry pick; registered hit, way and entry
S3     Table and slot update (reference, pin, allocate, queue); descriptor to the ROB
=====  ==============================================================================

The tag macros' port is shared with fills: a fill reads its tag word in one
cycle and writes it in the next, and the scan issues no lookup in those two
cycles. The pipeline closes its own hazards as follows.

* S2 compares its line with the line in S3. On a match it takes S3's entry,
  so two lookups of one line in consecutive cycles make one entry and one
  read.
* A fill chooses its way, and sets that slot's valid bit, in the cycle after
  it reads its tag word, while it writes the word back. S1 starts no lookup
  in the read cycle, so S2 is empty when the way is chosen and no lookup
  holds a tag word that the fill changes. The fill treats the slot of a hit
  in S3 as pinned and never takes it, not even as a pinned way for the ROB
  head.
* S2's free-entry pick skips the entry that S3 allocates in the same cycle.
* If the entry that S2 found is freed by a release in that cycle, its line is
  resident and unpinned, so the tag compare in S2 hit. S3 then takes a new
  entry in ``HOLD`` on that slot instead of the freed one.
* S1 starts a step only while three entries and three fetch-queue places are
  free and the ROB has room for three more descriptors, which covers the
  steps in S2 and S3. S2 and S3 never stall, and no lookup is replayed.
* An entry is freed by the release of its youngest descriptor, except in a
  cycle in which S3 references it again.
* The first step of a two-line piece registers its entry's readiness and way
  for the second. A piece goes from S3 straight to the copy unit on that
  readiness only when its second step leaves S3 in the next cycle. A second
  step held in S1 by a credit writes the piece to the ROB, because a steal
  may have taken the first line's way in between.

``model/scan_pipeline.m`` checks these rules cycle by cycle (see Model
checking).

S1 works on the older of two sequences in an input buffer that takes
``seq_data`` straight from the port. A sequence without a far match is one
step. A far match is cut into pieces, and a piece takes one step for each
line, so a piece that reaches into a second line leaves S3 one cycle later, in
cycle 4 of the latency table. A two-line far hit whose first row needs two
rows of one way is then valid in cycle 9, at the bound. The first step of a
sequence computes the source position as position + L - O and the next
position as position + L + M, rounded up to a multiple of 32 after a frame's
last sequence; later steps count lines in registers.

After a frame's last sequence, the next sequence waits one cycle in S1
while the position is rounded up to a row. A sequence adds less than 2 MiB,
so it can cross a multiple of 2\ :sup:`31` only from the last 2 MiB below
one; in that range the crossing is checked in a registered cycle before the
first step, which keeps the 32-bit add off the step decision elsewhere.

An offset above the window costs one cycle in S1, in which the 32-bit
compare with W is registered. The sequence then becomes a zero match, like
one with offset 0, and sets ``ERR_OFFSET``. An earlier version read the line
at W + (O mod W), the same DRAM address, but that read could wait for
``wr_commit_pos`` behind a backlog of a window's size, and it could put two
reads of one DRAM address under two line numbers in flight at once, which
the line table cannot see.

A drain starts on a flush or restart request, or at a sequence whose end
position (position + L + M) has a bit 31 that differs from the one recorded
at the last clear; that sequence waits in the input buffer. The cache is
cleared once S2, S3, the ROB, the copy unit and the line table have been
empty for two cycles in a row, and for a flush once the input buffer is
empty as well. The second cycle covers a copy unit that shows a command as
pending one cycle after taking it. In the clearing cycle the valid bits
clear. A flush or restart also pulses ``load_config``, and a restart pulses
``load_position`` and loads the scan position and its bit 31 from
``START_POS``. A crossing only flips the recorded bit and reloads nothing,
since the registers may hold values written for the next flush.

Model checking
--------------

The line states and the scan pipeline are checked by two Murphi models in
``model/``. They were first written from this plan, before the RTL, and now
follow the RTL of ``fhc_scan``, ``fhc_fetch``, ``fhc_tags`` and ``fhc_rob``.
``make model`` builds each with rumur, runs it on four threads and fails on
an error, a deadlock, a state from which the block can no longer drain, a
cover that is never reached, or a run past its limit. Each model has five
minutes, and the scan model shares them between two runs. It does not run in
CI. The times below are typical of a shared machine. ``model/RESULTS.txt``
keeps the counterexamples in full, with the checks that each model makes and
the mutants that we ran by hand.

==================  ==========================================================  =========  =====
Run                 Size                                                        States     Time
==================  ==========================================================  =========  =====
``line_state``      One set of two ways, three lines, three entries, ROB of     1,834,320  155 s
                    three descriptors, copy unit of two items, two response
                    slots
``scan_pipeline``   Set 0 of two ways with three lines, set 1 with one line;    3,426,862  105 s
                    five entries, fetch queue of five, ROB of six, copy unit
                    of one; at most four descriptors and steps in the block
Drain run of the    Five lines, four entries, fetch queue of four, at most      324,286    70 s
scan model          three descriptors and steps
==================  ==========================================================  =========  =====

``line_state.m`` is the protocol as messages: lookup, the fetch queue with
the head's and the background re-reads of lost lines, AR and R channels that
return in any order, the way choice into ``FILL`` and ``fill_done`` into
``HOLD``, steal and drop, issue, release by the youngest descriptor, the
writer's commit, and drain and clear. A steal is two steps, the way choice and
then the victim to ``LOST``, with nothing between them that the RTL's
``LOST`` cycle excludes. DRAM returns a line's contents only once it is
committed, and every slot carries the identity of the line whose rows it
holds, which the model checks when a descriptor issues and again when the
copy unit reads the rows.

``scan_pipeline.m`` is S1 to S3 cycle by cycle with every table and register
of the RTL that they touch: the valid flops and tag words, S2's copy of the
word read in S1, the line table with its set flops kept after a release, the
registered pick, S3's registers for the step ahead and for the first line of
a piece, the fill's read and choice registers, the victim cycle, the yield,
the retry wait and the round-robin pointer, and the ROB with its registered
head readiness, ring read and issue from S3. It has the stalls and bypasses
listed above and no others. Set 1 holds one line, so a two-line piece runs
from set 0 into set 1. Reads, responses and ``fill_done`` (three cycles after
the way choice at the earliest) come between cycles in any order, and the
copy unit releases a piece at least two cycles after its issue. The drain
run has more lines than entries so that the table can run out, and it alone
checks that the block can always drain, since rumur proves that on one
thread and the main run's size would take about eight minutes.

Both models check in every state that each line has at most one entry and
one slot, that every entry in ``HOLD`` or ``FILL`` owns its slot and no two
pin one, that an entry outlives every descriptor that names it, that no line
is read while resident or in flight, and that a descriptor issues only when
each of its lines is held in the way that it reads, whose rows hold that
line until the copy unit releases it. The scan model also checks that S3
always finds a free entry and that a hit names the slot that holds the line.
Covers show that the runs reach a steal with a hit in S3 on either set, an
entry freed in the cycle that S2 finds it, a retry, a drop, a head line
returning to a set held by younger descriptors, by the head's other line, by
the copy unit or with a way in ``FILL``, a background re-read, and a drain
with reads in flight.

The models found two faults in the RTL's rules as first written. The model
files carry both fixes, and constants in ``scan_pipeline.m`` bring back each
fault. The RTL has the first fix; the second is open.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Fault
     - Fix
   * - The victim search after a steal matches a free entry whose set flops
       still hold the stolen set, when S3 takes it in the way choice cycle
       for a hit on the same way of another set. That entry goes to
       ``LOST`` with its line resident, and the line is read again
     - The victim is taken from the entries that held a way of the set at
       the tag read (in the RTL)
   * - A two-line piece whose second step waits in S1 for a credit issues
       from S3 on its first line's readiness, after a steal has taken that
       way. At the RTL's sizes a credit cannot stay short while the ROB
       empties, so only the model's small table reaches it
     - The first line's readiness is kept for one cycle only (in the RTL)

The four faults that the first models found in the plan's first arrangement
are closed in the RTL: the pick skips the entry that S3 allocates, a fill
never takes S3's hit slot, a steal waits for a cycle without a release, and a
lookup cannot hold a stale tag word, since S2 never stalls.

We had to decide what the RTL leaves open to a model. The pick may be any
entry that was free a cycle earlier, which covers the RTL's lowest one.
Either waiting response may start its tag read, and the copy unit is ready
whenever it has room. A set flop never written since reset matches any set.
In the line-state model any unpinned way stands for the round robin, and a
steal leaves the head's own lines alone, which stands for the head's other
line lying in the next or the previous set. Descriptor numbers are kept as
ages from the next release, so their wrap at 256 is not modelled; at most 99
far descriptors are outstanding.

The models leave out the near history and the bytes themselves, error and
stray responses, AR and output backpressure, the read candidate and the
commit check in the scan model (reads go in any order), the fill buffer's
hand-off, and sequences without a far match. The line-state model has no
cycle timing, and both lines of a piece share its one set, which is harsher
than the cache. The scan model has one line in set 1 and no flush or clear,
which the line-state model covers. Its ROB and fetch-queue credits never run
out at these sizes; they are the same count as the table's, which does.

Each counterexample is a bench test, in terms of the ports:

1. Two far sequences accepted in consecutive cycles read two different lines
   that are not cached (for example 40,000 literal bytes, then ``M`` = 16 at
   ``O`` = 20,000 and ``M`` = 16 at ``O`` = 30,000). Two reads with different
   ARIDs must appear, and both copies must be correct.
2. Four lines of one set (sources 2,048 bytes apart) are made resident and
   left unreferenced. A sequence then reads a fifth line of that set, whose
   response is held back, three sequences behind it read three of the four
   lines again, and a sequence reading the fourth line is accepted. The
   held response is returned at each cycle from 0 to 8 after that, and the
   last sequence must still output the fourth line's bytes.
3. Four lines of one set, X among them, are made resident and left
   unreferenced. With R held low, a sequence reads a new line, three read the
   three lines other than X, and 62 more, whose 32-byte matches each cross a
   line boundary, fill the 128 entries with new lines, one of them Y in X's
   set. A sequence reading X is accepted and must wait. Y's response is
   returned first, and X must be read again before its bytes are output.
4. A line that the head needs returns to a set whose four ways are pinned,
   one of them by the far piece ahead of the head. The response is returned at
   each cycle around the last output beat of that piece, and both copies must
   be correct.
5. Entries 0 to 7 are last used for lines of set 0 (eight reads of that set
   back to back), then set 0 is filled with four unreferenced lines X1 to X4
   and set 1 with four, N1 to N4. With R held low, a sequence reads a new
   line A of set 0, four read X1 to X4 and one reads Nk. A's response is
   returned at each cycle from 8 before to 8 after the last acceptance, for
   each k. No line of set 1 may be read again, and the output must be
   correct.
6. As in 5, but the last sequence is a two-line piece from Xk into the next
   line (set 1), so that in some runs A takes Xk's way between the piece's
   two lookups. Xk is then read again before the piece's bytes leave, and the
   output must be correct in every run.

Reorder buffer
--------------

``fhc_rob`` holds ``ROB_DEPTH`` descriptors in flops as a ring, written from
S3 and issued from the head, one of each a cycle. A descriptor holds the
literal length, the match or piece length, its kind (none, near, far, zero),
the near offset or the byte of the first source byte in its line, its one or
two entries, a frame-end flag and a flag that its literal run has gone. When
the ROB is empty and the copy unit is ready, a descriptor in S3 whose lines
are resident issues in the same cycle, without being written.

The head sits in a register of its own and the other ``ROB_DEPTH`` - 1
descriptors in the ring. A ring slot is 58 bits: a far piece keeps its
length, line offset, two entries and two-line flag (28 bits) in the match
length and offset fields of a near copy, and the flag that the literal run
has gone belongs to the head alone. The ring's read is registered, so the
head takes a descriptor from the ring at most every second cycle (a sequence
of the near workload needs four or five cycles of output).

The head's readiness, slot and ways are read through its entry indices from
the table flops and registered, and the head issues from the registered values
in the next cycle. The issue choice (the head, its literal run alone, or the
descriptor in S3) is registered with the readiness, so the multiplexer in
front of the copy unit is steered from flops. This is not a broadcast: a line
that the head names stays in ``HOLD`` until the head issues, because a steal
never takes the head's own lines and an entry is freed only by its youngest
descriptor's release. A far head loaded in the last cycle therefore waits one
cycle before it issues anything. A head whose lines are not all held issues
its literal run once on its own and then waits. A descriptor offered from S3
to a copy unit that is not ready is written, and issues from the head one or
two cycles later.

The block is built with ``ROB_DEPTH`` 64, the low end of the accepted range
of 64 to 128, because the first full synthesis at the planned 96 counted
91,656 cells against the estimate of about 50,000. At 64 the ROB is about
9,750 cells in synthesis (about 12,900 at 96), most of them the ring's flops
and its read multiplexer.

Copy unit
---------

``fhc_copy`` takes issued descriptors and builds output rows. Each cycle it
fills the current row from at most two segments (the end of one and the
start of the next), each a literal run or a match. A match segment of ``n``
bytes at output position ``p`` needs the source rows holding ``p - O`` to
``p - O + n - 1``: at most two 32-byte rows, which the 64-to-32-byte rotator
turns into the segment's bytes at their place in the output row.

* Near source rows come from the near history: two banks (even and odd
  rows), each two 256x128 macros side by side, 256 rows of 32 bytes. The two
  rows of a segment are always in different banks. Rows not yet written are
  forwarded from the write queue and the output registers. A copy at an
  offset of 32 to 63 needs the row merged in the cycle before, so output
  register, forward select, rotator and merge form a one-cycle loop; the
  rotate amount is fixed for the copy and registered before it starts.
* Offsets of 5 to 31 step through their first row from the bytes merged just
  before and then continue in the same loop. Offsets of 1 to 4 copy every
  row from a pattern built from the four bytes before the match (see "Short
  offsets" below).
* Far source rows come from the line cache: four 64x256 macros, one a way,
  each line in two rows. Rows of two different ways are read in one cycle;
  two rows of one way take two. A copy read wins a way's port over a fill
  row, but a fill row that lost the port in one cycle raises
  ``fill_urgent``, and the copy unit plans nothing in the next cycle, so
  each fill row waits at most one cycle and a long far copy cannot hold
  ``m_axi_rready`` low.
* Literal bytes come from the literal staging ring (``fhc_lit_stage``): 128
  rows of 32 bytes in four two-port 128x64 macros, written with one beat and
  read by one row a cycle. A 64-byte window of two rows feeds the literal
  aligner.

Every finished row is written into the near history through a write queue.
A bank does one access a cycle, read or write. The queue writes any queued
row whose bank is free that cycle. In the near workload a sequence of
on average 128 bytes takes four cycles and eight bank slots, and needs four
row writes and 3.5 row reads on average. The queue depth is set by the model
run described below.

Copy pipeline
~~~~~~~~~~~~~

The copy unit has three stages behind a queue of three descriptors.

=====  ==========================================================================
Stage  Work
=====  ==========================================================================
Plan   Choose the slices of one output row and issue the ring, bank and way reads
X      Capture the rows read into the literal and source registers
M      Rotate the literal and source windows, merge them into the row, finish it
=====  ==========================================================================

A descriptor accepted at the end of cycle 3 is planned in cycle 4, its rows
are read at the edge that ends cycle 4, captured in cycle 5 and merged in
cycle 6, so ``out_tvalid`` rises in cycle 7. Only the plan stage stalls. The
X and M stages always move on, so every read returns into a free register.

When a descriptor is pushed into the queue, a tracker of the stream and
literal positions works out the first slice of its literal run and of its
match: start and end byte, length, whether a new literal row is needed, the
source window and which of its two rows the slice reads. The plan stage then
selects between these values and the counters of the later slices. Without
this, the row plan chained the literal length into the match window and the
read enables, and took about 1.4 ns at SS in a trial mapping without
placement.

A row takes at most one literal slice and one match slice a cycle, either
the end of the head's literal run and the start of its match, or the end of
the head's match and the start of the next descriptor's literal run. Two
matches in one row take two cycles. A match with an offset under 32 never
starts as the second slice, because its first bytes repeat bytes that are
merged in the same cycle.

Source rows
~~~~~~~~~~~

Source rows are held by parity, even rows in one register and odd rows in the
other (near bank 0 and bank 1, or rows 0 and 2 and rows 1 and 3 of a far
piece's two lines). The two registers form a 64-byte ring indexed by the
source position modulo 64, which one rotator of five 2:1 levels turns into
the row. The rotator's two input rows (the source registers in either order,
or for an offset of 5 to 63 the rows finished before and the row being built)
are picked by one-hot selects that the X stage registers, one gate level ahead
of the rotator. Each output row moves the window on by one source row, so a
later slice reads at most one new row and keeps the other. The first slice
reads both rows when it needs both, from the two banks or from two ways at
once. Two rows of one way are read in consecutive cycles, the first of them in
a cycle that plans no match slice.

A near read always takes its bank, so that the bank enable waits for no
forwarding check. In the X stage the near history looks the row up among its
queue slots and, if a slot still holds it, takes the row from there. Either
the row was not yet in its bank at the read, or the slot holds the same
bytes. A match at an offset of 64 or more never needs a row that is not
finished by the X stage.

Short offsets
~~~~~~~~~~~~~

Offsets of 32 to 63 read the two rows finished before the current one, which
the M stage keeps in registers, through the rotator in the one-cycle loop.

Offsets of 5 to 31 step through their first row in the same loop. Their first
slices copy ``O`` bytes at a time from the previous row and the row being
built, and double the step whenever the bytes copied so far allow it. Once
the step is a multiple of ``O`` between 32 and 62, the match goes on in the
loop at that offset, one row a cycle. The first row takes at most two cycles
for offsets of 11 to 31 and at most three for 5 to 10, so the first beat is
valid by cycle 8 or 9 of the latency table.

Offsets of 1 to 4 would need up to six such cycles, so they use a small
replicator instead. In the X stage of the match's first slice it takes the four bytes before the match start from the row being built and
the row before it, and loads a pattern window whose byte ``i`` is pattern byte
``i mod O`` into the even source register and the first three bytes of the odd
one. Every row of the match is then that window through the rotator, rotated
by ``(32 r - s) mod O`` for row ``r`` of a match that starts at byte ``s``.
The amount is below 4, so the rotator never reads further into the odd
register. At ``O`` = 3 and ``s`` = 5, for example, the rows are rotated by 1,
0, 2, 1 and so on. The match runs at one row a cycle from its first row, and
its first beat is valid in cycle 7. No ring read loads the source registers
while such a match is the head, so the window stays for all of its rows, and
the replicator is not on the loop.

The row registers hold only what the M stage has merged, so the first slice of
an offset of 1 to 4 waits one cycle when a slice was planned, or a row
finished, in the cycle before. A match with ``L`` = 0 in an otherwise empty
block never waits. Behind a literal run in its own frame, such a match gives
its first beat in cycle 9 or 10, where the stepping gave 8 to 13.

Output queue and literal check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Finished rows wait in eight slots in the near history until they have been
written into their bank and loaded into the output register. A row takes the
lowest free slot and carries its row number, and the bank writes, the output
order and the forwarding all find their slot by comparing row numbers. The
output register takes the oldest unsent row, or the row finished in this
cycle when none waits, so an empty block adds no cycle. That choice is made
without ``out_tready``, which arrives late in the cycle and only enables the
load. The plan stage plans a row only when enough slots are free for it and
the two rows in the X and M stages. This is the only way ``out_tready`` holds
the copy unit back.

A row that ends exactly where a descriptor without a frame end ends is held
in its slot. The next descriptor decides it: an empty descriptor with a frame
end sets the row's ``out_tlast`` and releases it, and any descriptor with
bytes releases it as it is. Empty descriptors without a frame end are passed
over. So that this decision is always made by the head, the next
descriptor's literals join a row only when a match follows them. A held row
does not keep ``copy_idle`` low, since it waits for a descriptor that a flush
holds back.

The literal count of a frame is checked where the literals are used. The
ring marks the row of each ``lit_tlast`` beat and keeps the byte count of a
short one in its byte 31, which no frame reads. A frame must end exactly at
the last valid byte of the first marked row that it reads, and reading past
a marked row or ending anywhere else pulses ``error_literal``. At a frame end
the copy unit's literal position has moved by the sum of the frame's literal
lengths, so this is the same check as a comparison of that total with the
beats, and it needs no queue of totals.

A line fill writes its low row at the edge that accepts it and its high row
from a buffer after that, each in a cycle in which the copy unit does not
read that way, so one line can be filled every two cycles.

Near-history write queue
~~~~~~~~~~~~~~~~~~~~~~~~

``model/near_banks.py`` is a cycle model of the two banks in the near
workload. It plans one output row a cycle, reads each source row that a copy
touches once, in the cycle that plans the slice needing it, and writes every
finished row into the bank of its parity in any cycle in which no read uses
that bank, oldest first. A row takes a slot of the queue when it is planned
and gives it back once it has been written, so the depth counts the three
rows between the plan and the first possible write as well as the rows
waiting for a bank. The model leaves out output backpressure, literal
starvation and far copies. The table comes from 20,000 sequences (seed 1),
which take about 8 s:

.. code-block:: sh

   python3 model/near_banks.py

=====  ===========  =======  ==========  =========  ============  ============
Depth  Bytes/cycle  Stalled  Queue mean  Queue max  Tied slots    Read-ahead
=====  ===========  =======  ==========  =========  ============  ============
2      16.000       50.0%    0.00        1          16.000        16.000
3      21.737       32.1%    0.19        1          21.737        21.718
4      27.372       14.5%    0.21        2          27.362        27.592
5      31.386       1.9%     0.64        2          30.284        31.544
6      31.952       0.15%    0.78        3          31.621        31.968
7      31.998       0.006%   0.81        4          31.909        31.998
8      32.000       0%       0.81        4          31.980        32.000
=====  ===========  =======  ==========  =========  ============  ============

The queue columns count finished rows waiting for their bank. The first
columns are for pooled slots, where a row takes any free slot. "Tied slots"
gives bytes a cycle when the slot is the row number modulo the depth, and
"Read-ahead" when a literal-only row also reads the next copy's first row.

Reads take 0.86 bank slots a row, and no source row is forwarded in this
workload, since offsets below 128 are rare. Tied slots give each bank only
half of the queue. A run of copies that happens to read one bank more often
then fills that half while the other stays free, and the plan stalls in
0.06% of the cycles at a depth of 8, which a 2,000-cycle measurement window
already sees. With pooled slots a depth of 8 has no stall in 20,000
sequences, nor in four further seeds. Reading a copy's first rows ahead
gains less than 0.3% at any depth. We use eight pooled slots and no
read-ahead, so the copy unit reads a copy's rows in the cycle that plans
each slice.

Latency
-------

Counted from the cycle in which a sequence is accepted (0), with the block
otherwise empty:

=====  =====================================================================
Cycle  Step
=====  =====================================================================
0      Sequence taken into the input register
1      S1: source position, line number, tag address
2      S2: tag compare, registered hit
3      S3: ROB bypass, issue
4      Source row read (SRAM)
5      Rotate
6      Merge into the output register
7      ``out_tvalid``
=====  =====================================================================

A far hit whose first row needs two rows of one way reads them in cycles 4 and
5 and is valid in 8. The bound is 9 for all three cases. A near copy follows
the table at offsets of 1 to 4 and of 32 or more. At offsets of 5 to 31 its
first row can take one or two more cycles in the loop, which puts its first
beat in cycle 8 or 9 at the latest (see Short offsets). A later change that
adds a stage must show where a slot was removed.

Timing-critical paths
---------------------

Two paths set the clock.

* The tag compare: tag macro clock-to-output (218 ps at its typical-only
  view, 240 ps with the 10% derate), four 21-bit equality compares with the
  valid flops, and the hit and way flops. The tag macros sit beside those
  flops and nothing else is on the path.
* The write-to-read forward loop for offsets of 32 to 63: output register,
  forward select, rotator, merge and back into the output register. The
  replicator for offsets of 1 to 4 reads the loop's registers in the X stage,
  so it adds load to the loop but no logic.

Memories
--------

=============  ====================  =====  ============  ==========================================
Use            Macro                 Count  Size (um)     Organisation
=============  ====================  =====  ============  ==========================================
Near history   fakeram_256x128       4      16.72 x 84.0  Two banks of 256 rows x 32 B, two macros a bank
Line data      fakeram7_64x256       4      33.25 x 46.8  One a way, 32 lines of 64 B in two rows each
Tags           fakeram_32x46         2      6.08 x 11.2   Two ways a word, 32 sets
Literals       fakeregfile_128x64    4      8.36 x 33.6   128 rows x 32 B, one write and one read port
=============  ====================  =====  ============  ==========================================

Every macro has a Liberty view at the typical corner only, so its timing is
an estimate and carries a 10% derate. Clock-to-output is 218 ps and setup and
hold are 50 ps. All pins are on the west edge on M4, and the macros block M1
to M4. Each sits behind a wrapper (``fhc_sram_sp``, ``fhc_sram_2p``), and the
project has its own behavioural model of each macro type.

Own checks
----------

Three scripts in ``checks/`` cover what the sign-off command does not
measure. Each is a make target that reads its input from a variable, and
each fails when its input is missing or cannot be read. Their work files go
to ``build/checks/``.

``make check-scan SCAN_DESIGN=...`` takes the stitched database (the placed
one by default) or a Verilog netlist. It traces every chain in the netlist
from ``scan_in[i]`` through the flops' scan inputs, and through buffers and
inverters, to ``scan_out[i]``, and counts its flops and inversions. A chain
that stops, forks or reaches another port fails, and so do a flop in no
chain, a flop without scan and lengths that differ by more than one. Icarus
then shifts the netlist with the kit's cell models and our macro models, at
100 MHz with ``scan_en`` high, both resets held low and ``cfg_clken`` low,
so the register clock runs through its gate's test enable alone. Each chain
gets its own pseudo-random sequence for its length plus 128 cycles, and
every bit that leaves it after its length must be the bit that entered,
inverted when the chain holds an odd number of inversions. An unknown bit is
a failure. The simulation has no delays, so we delay every flop output by
1 ps in a wrapper around the kit cell, because otherwise a flop behind a
clock gate could take its neighbour's new value. The check leaves out
capture, shift timing (the sign-off command times the shift mode) and the
clock gates' latches, which are in no chain. It takes about nine minutes
at 19,000 flops.

``make check-xprop XPROP_NETLIST=...`` simulates the synthesized netlist in
Icarus with every flop and macro word unknown at the start. ``rst_n`` and
``cfg_rst_n`` are held low for eight core cycles with ``cfg_clken`` high in
every second cycle, and then released for 200 cycles with every input idle
(valids low, readies high, data at zero). From the fifth reset edge on, every
control output must be 0 or 1 in the middle of each cycle. The control
outputs are named by pattern in the script: every valid and ready,
``out_tlast``, ``out_tkeep``, the constant AR fields, ``s_axil_bresp``,
``s_axil_rresp``, and ``m_axi_arid`` and ``m_axi_araddr`` while
``m_axi_arvalid`` is high. A pattern that matches no port fails, and so does
an output that is in neither the control list nor the data list
(``out_tdata``, ``s_axil_rdata`` and ``scan_out``, which are not checked).
No transfer is offered, so the check covers an idle block only, and the
qualified AR fields are never checked while ``m_axi_arvalid`` stays low. Data
inputs are driven to zero, not to unknown values. It takes under a minute.

``make check-vt VT_DB=...`` counts the standard cells of a placed or final
database (the final one by default) by the flavour at the end of the master
name (``_R``, ``_L``, ``_SL``, ``_SRAM``), prints the counts, and fails when
SLVT cells exceed 35%. Macros (block masters), tap cells and fill and decap
cells (by master class or by name) are not counted, and any other cell
without a flavour fails the check.

``make check-faults`` runs the three checks on deliberately broken inputs,
which the scripts make in ``build/checks/`` from the real ones, and fails if
any of them passes.

=================  ==============================================================
Check              Deliberate faults (script option)
=================  ==============================================================
``check-scan``     ``--fault enable-low``: one flop's scan enable tied low
                   (found by the simulation); ``--fault cut-chain``: one flop's
                   scan input tied low (found by the trace)
``check-xprop``    ``--fault no-reset``: both resets reach no cell;
                   ``--fault open-ready``: ``seq_ready`` undriven;
                   ``--fault stale-pattern``: a control pattern with no port
``check-vt``       ``CHECK_FAULT=slvt``: every second cell swapped to SLVT in memory
=================  ==============================================================

Floorplan
---------

The outline was derived from the synthesized area on every run until RTL
freeze, and ``flow/floorplan.tcl`` still prints the derivation. At the freeze
the derived outline of the frozen netlist was written into
``flow/settings.tcl`` (``frozen_die``), and later netlists keep it. The die is a 3:2
rectangle, the core sits 2.16 um (eight rows) inside it, and the core is
sized so that macros, standard cells, the growth from plain to scan flops and
the taps fill 52% of it. With a core area A and margin m, a die of height H
and width 1.5 H gives (1.5 H - 2 m)(H - 2 m) = A, so
H = (5 m + sqrt(m\ :sup:`2` + 6 A)) / 3. The core height is then rounded up to
whole pairs of rows and the width to whole sites. For the frozen RTL:

==========================================  ==========
Item                                        Area (um2)
==========================================  ==========
14 macros (LEF outlines)                    13,102
Standard cells as synthesized               12,473
Scan flops over plain flops (17,630 flops)  1,285
Taps and end caps (estimate)                153
Core at 52% utilization                     51,949
==========================================  ==========

This gives a die of 285.12 x 190.08 um (54,196 um\ :sup:`2`) and a core of
280.80 x 185.76 um (688 rows). The floorplan reaches 51.8% with the
estimated taps, the rounding taking the rest.

The keep-out for the thermal and process monitor is centred at 40% of the
width and 60% of the height, which on a 3:2 die is the same figure,
114.048 um, in both directions. It covers x and y from 104.048 to 124.048 um.
It has a hard placement blockage, routing obstructions on M1 to M4, and rows
cut at its edges, so that no tap or end cap lands inside and the M1 and M2
rails stop at it. Straps on M5 and above cross it.

Macros are found by master and placed in instance-name order, so the first
way, bank or ring of each group is the first in the RTL. All pins of a macro
are on its west edge in R0 (east in MY), on M4, and the macro blocks M1 to
M4, so over a macro only M6 runs east to west. A pin edge faces a channel
that must hold the pins' cells and carry their wires. Each pin meets about
one scan flop (0.3645 um2), so a channel faced by p pins of macros of height
h needs p x 0.3645 / (h x 0.62) um at the placement density. The wires leave
the channel lengthwise, so it also needs a vertical track for each pin: M5
and M7 in full and M3 at half (cell pins use the rest), less the global
router's adjustment of 0.25, give 37.8 tracks per um. The channel takes the
wider need plus a halo of 1.08 um (four rows) on each side. The halo also
keeps rows, taps and cells off the other three edges.

=================  ===========  =====  ==========  =======  ==================================================
Group              Macro        Pins   Height um   Channel  Place (x, y in um)
                                faced
=================  ===========  =====  ==========  =======  ==================================================
Line cache         64x256       1,042  46.8        29.75    2 x 2 in the north-east corner, x 185.6 to 281.9,
                                                            y 87.9 to 181.7, west column MY
Near history       256x128      267    84.0        9.23     four in a row along the south edge, x 74.7 to
                                                            169.3, y 3.3 to 107.3 in steps, all MY
Literal staging    128x64       420    33.6        13.28    2 x 2 at the west edge, x 15.4 to 45.4,
                                                            y 80.4 to 147.8, centred on the keep-out in height
Tags               32x46        200    11.2        12.64    pair in the north-west, x 60.0 to 84.8,
                                                            y 170.5 to 181.7, under the AR pins
=================  ===========  =====  ==========  =======  ==================================================

The line cache and the literal column stand in mirrored pairs (MY on the
west, R0 on the east) around one channel. The two macros of each column
stand four M4 tracks (0.192 um) apart, because abutted cache macros left
M4 spacing markers at the lowest read-data pin of the upper macro
(``runs/route-5.rst``). The near history does not: with a
pair around a shared channel, half of that channel's wires cross the far
macro of the pair on M6, and the east macro of the row overflowed. All four
near-history macros therefore face east toward the rotator, each across a
channel for its own 267 pins to the back of its east neighbour, and the
wires of the three western macros cross at most the macros east of them.
The third and fourth stand 10 and 20 um up, so that rows with M2 and M4 run
below the two macros that the others' wires cross.
A channel as wide as a shared near-history channel (16.31 um) separates the
row from the cache block. The literal column stands at the west edge, beside
the ``lit_*`` pins, one literal channel in from the core edge. Next to the
keep-out it closed the last east-west gap between the near history, the
keep-out and itself, so that the decoder side reached the writer side only
over M6 (``runs/floor-1.rst``).

The line-cache channel runs up to the north edge, under the R pins, so the
fill register sits at its top. A band of rows along the north edge, above the
cache block and the tags, holds a flop, a port buffer and a hold delay cell
(HB4xp67) for each of the 524 R pins, since every input needs about one
delay cell for hold: 524 x (0.3645 + 0.102 + 0.102) um2 over the block's
96.3 um at the placement density gives 5.13 um (19 rows). Without the delay
cells the band was 4.32 um (16 rows). Legalization after the routing
stage's repair moved cells from the band's north-east corner up to 61 um
with either band (route-3, route-4). That corner held the R channel's
control pins, which name order put at the end of the span, so they now
stand in the middle of it, over the cache channel, with 256 data pins on
either side (``runs/place-11.rst``); whether that ends the far moves is
not yet known. The east column of the cache block leaves no
room for port cells beside it, so ``wr_*`` shares the east edge below it with
``out_*``. The rotator, merge, output queue and write queue get the region
east of the near history and south of the cache block, next to ``out_*``.

Pins are placed by script in bit order over spans that follow the data flow,
except for the R channel's control pins.
Horizontal edges use M5 and vertical edges alternate M4 and M6.

======  ======================================  ====  ========  ==========
Edge    Ports                                   Pins  Span um   um per pin
======  ======================================  ====  ========  ==========
West    ``lit_*``, beside the literal column    291   147.7     0.51
West    ``seq_*``, above it                     75    38.1      0.51
East    ``out_*``, under the cache block        291   78.2      0.27
East    ``wr_*``, above ``out_*``                32    8.6       0.27
North   ``m_axi_r*``, over the cache block      524   96.3      0.18
North   ``m_axi_ar*``, over the tags            62    50.0      0.81
South   ``s_axil_*``                            98    52.6      0.54
South   clock, resets, phase and scan           37    20.0      0.54
======  ======================================  ====  ========  ==========

The north edge is the tightest: 524 pins over the cache block at 0.184 um,
nearly four M5 tracks (0.048 um) a pin. The edges are 285.1 um (north
and south) and 190.1 um (east and west) long, so every group has room to
spread if the outline shrinks.

The grid has M1 and M2 rails on the rows, joined by a V1 cut every
0.216 um, straps on M5 (0.12 um every 5.4 um), M6 (0.288 um every 5.4 um)
and M7 (0.544 um every 10.8 um), and power-only straps on M8 and M9 (2.0 um
every 7.2 um, 1.0 um apart), with its block pins on M9. Over each macro a
grid of M5 straps joins the macro's M4 supply rails to M6, every 2.7 um over
the history and cache macros and every 1.35 um over the tag and literal
macros, which draw several times their current per area. The V6 and V8
arrays use a wider cut pitch (0.078 and 0.114 um) to meet the cut spacing
rules. With 1.6 um straps every 21.6 um on M8 and M9 and 2.7 um macro
straps, the routed block dropped 3.60% on VDD and 3.55% on VSS at the
tag and literal macros (signoff-2); this grid, built again on that database,
drops 1.91% and 2.12% (ir-1). The figure for a freshly routed database is
not yet measured.

Every flop becomes a scan flop (SDFH) before placement, and the synthesized
clock gates take ``scan_en`` on their test enable. After global placement
the flops are cut by x into 16 strips of equal count, and each chain runs up
the west half of its strip and down the east half, so that it starts and ends
near the scan ports on the south edge. With 17,630 flops the chains are 1,101
or 1,102 long.

Clocks and constraints
----------------------

``constraints/fhc.sdc`` serves both modes, chosen by the variable ``MODE``
(``func`` or ``shift``), in ps and fF. The flow reads it with ``MODE`` set to
``flow``: the functional constraints with ``scan_en`` free, so that the shift
paths get hold repair.

===========  =========================================  ========  =========
Clock        Source                                     Period    Modes
===========  =========================================  ========  =========
``clk``      port ``clk``                               937.5 ps  ``func``
``cfg_clk``  ``u_cfg_gate.u_icg/GCLK``, edges 1, 2 and  1875 ps   ``func``
             5 of ``clk``
``clk``      port ``clk``                               10 ns     ``shift``
===========  =========================================  ========  =========

Uncertainty is 28 ps for setup and 8 ps for hold on every clock. Cells and
nets carry 5% derates, early and late, and the SRAM macros 10%, since their
Liberty is a typical view only. Every input is driven by a BUFx4 (LVT) and
every output has a 5 fF load, 10 fF on ``m_axi_*``.

One clock tree from ``clk`` serves everything. Each synthesized clock gate
is copied so that one copy drives at most 16 registers within 30 um and
sits among them, and the tree reaches the copies, the ungated registers and
the SRAM clock pins directly, with no tree below a gate and no delay-buffer
chains. Each leaf of ungated registers and SRAMs gets one more BUFx12, which
matches the gate delay of the gated registers beside them. The ``cfg_clk``
gate stays single and hangs two levels higher in the tree, since its
registers otherwise arrive 94 ps late. Hold into ``cfg_clk`` is repaired in
a session with the fast corner alone, because with both corners loaded the
generated clock takes the slow corner's latency up to its gate. On the
placement of place-6 this gave flop arrivals within 81 ps at SS (cts-6).

Signals are routed on M2 to M7, with 25% of each layer's tracks held back
in global routing. The global router assigns layers by resistance: with
its default assignment, long two-pin nets landed on M2 and M3 (36 to
46 ohm/um against 12 on M6), and setup on the global routes read 317 ps
worse than on the placement estimates (route-3). Setup is repaired on the
global routes, and hold only after the tree, each corner alone, and in the
ECO on the extracted parasitics of the detailed routes.

Port budgets count from the mean clock arrival at the registers
(``at_mean_arrival``), with a minimum of 0 on every port:

=========================================  ===========  =========
Ports                                      Clock        Budget ps
=========================================  ===========  =========
``seq_*``                                  ``clk``      330
``lit_*``                                  ``clk``      375
``out_*``, ``wr_*``                        ``clk``      420
``m_axi_*``                                ``clk``      470
``s_axil_*``                               ``cfg_clk``  845
``cfg_rst_n``                              ``cfg_clk``  470
``rst_n``, ``cfg_clken``, scan ports       ``clk``      470
every port in ``shift``                    ``clk``      3000
=========================================  ===========  =========

``cfg_rst_n`` comes from the register clock's domain at the top level, so it
counts from ``cfg_clk``, and its gate on the AXI4-Lite ready outputs has
1875 - 470 - 845 - 28 = 532 ps. ``cfg_clken`` is held against the clock
gate's enable check, 937.5 - 470 - 28 = 439.5 ps ahead of the gate's setup.
A path from ``clk`` into ``cfg_clk`` gets one core period, since the
launching edge before a ``cfg_clk`` edge is 937.5 ps before it.

Functional mode holds ``scan_en`` at 0 and shift mode at 1, both by case
analysis, and neither mode has any other timing exception. In the flow's own
mode ``scan_en`` is taken out of setup with a false path from the port,
because it changes only in shift, where it has 10 ns, and its tree to 17,600
flops would otherwise be held to the functional period.
