Interface of the far-history copy engine
========================================

The block ``fhc`` rebuilds a Zstandard output stream from decoded sequences
and literals. Each sequence carries a literal length, a match length and an
offset. For every sequence the block first emits that many bytes from the
literal stream and then copies the match, byte by byte, from the output
stream itself, starting ``offset`` bytes back. The result leaves on a
256-bit AXI4-Stream to the writer, which stores it in DRAM as history. Copies
from up to 16 KiB back are served from on-chip history; older bytes are read
back from DRAM over a 512-bit AXI4 read master.

Everything on this page is visible at the ports and registers, and the
testbench is written from it. ``doc/plan.rst`` describes how the block does it.

Clocks and resets
-----------------

======================  =====  ==========================================================
Port                    Dir    Description
======================  =====  ==========================================================
``clk``                 in     Core clock, 1.067 GHz (0.9375 ns)
``rst_n``               in     Core reset, synchronous, active low
``cfg_rst_n``           in     AXI4-Lite reset, synchronous, active low
``cfg_clken``           in     Phase of the 533 MHz register clock (see below)
``scan_en``             in     Scan shift enable; held low in functional mode
``scan_in[15:0]``       in     Scan chain inputs
``scan_out[15:0]``      out    Scan chain outputs
======================  =====  ==========================================================

``cfg_clk`` is made inside the block by gating ``clk`` with ``cfg_clken``.
The top level drives ``cfg_clken`` high during the core cycle before each
rising edge of its 533 MHz register clock, so ``cfg_clk`` rises exactly at the
``clk`` edges that end a cycle with ``cfg_clken`` high. The AXI4-Lite port is
sampled and driven on those edges only. ``cfg_clken`` is never high in two
consecutive core cycles, so ``cfg_clk`` runs at most at half the core rate.
It is normally high every second core cycle; with a sparser pattern the
register accesses run at the rate that it gives.

Both resets are synchronous and act on the rising edge of their own clock
(``clk`` for ``rst_n``, ``cfg_clk`` for ``cfg_rst_n``). ``cfg_rst_n`` must be
held low for at least two core cycles with ``cfg_clken`` pulsing, so that
``cfg_clk`` samples it.

* ``rst_n`` resets the core: every sequence, literal, output beat and line
  read in progress is dropped, the line cache is emptied, the stream position
  returns to 0, counters and error flags clear, and the core reloads its
  working copy of ``HIST_BASE`` and ``WINDOW_LOG2`` from the registers. The
  decoders, the writer and the NoC port share ``rst_n``, so a transfer that is
  presented at the edge that samples ``rst_n`` low is void on both sides. From
  the next cycle until the first edge that samples ``rst_n`` high, ``seq_ready``,
  ``lit_tready``, ``out_tvalid``, ``m_axi_arvalid`` and ``m_axi_rready`` are
  low. The AXI4-Lite port keeps working during a core reset; counters read
  as 0 and a ``CONTROL`` write is ignored while ``rst_n`` is low.
* ``cfg_rst_n`` resets the register file alone. Registers return to their
  reset values and an access in progress is dropped without a response.
  The AXI4-Lite master that faces the block (the interconnect's port) must
  be reset by ``cfg_rst_n`` as well. It ends every access that the reset
  interrupts with an error response toward its own master and sends no part
  of it after the reset, so write data is never paired with an address that
  the block accepted before the reset, and no response is awaited for it. The
  core is not disturbed: it keeps its working copy of the configuration,
  its counters and its error flags, and a flush that was already started
  completes. ``s_axil_awready``, ``s_axil_wready`` and ``s_axil_arready`` are
  gated by the raw ``cfg_rst_n``, so no AXI4-Lite handshake completes at an
  edge of ``cfg_clk`` that samples ``cfg_rst_n`` low, and every ready and
  valid output of the port is low from the next ``cfg_clk`` edge until the
  reset is released.

After either reset ends, the ports of that domain accept a transfer in the
first cycle of their clock (the ready outputs rise at the first edge that
samples the reset high).

Stream positions
----------------

Every output byte has a 32-bit stream position. Positions count up from 0
after ``rst_n`` (or from ``START_POS`` after a restart, see ``CONTROL``),
wrap at 2\ :sup:`32` and keep counting across frames. Output beats are aligned
to 32-byte rows of the stream: the beat with row number ``r`` carries the
bytes at positions ``32r`` to ``32r+31``, byte ``i`` of ``out_tdata`` in bits
``8i+7:8i``. A frame always starts at a row boundary, so the position after a
frame's last byte is rounded up to the next multiple of 32.

The writer stores each beat at DRAM address ``base + (32r mod W)``, where
``base`` is the history base and ``W`` the window size, and reports on
``wr_commit_pos`` the position below which every byte is readable from DRAM.
The block reads a 64-byte line from DRAM only when all of its bytes lie below
``wr_commit_pos`` (compared modulo 2\ :sup:`32`, as a signed difference), and
waits otherwise. After a restart, ``START_POS`` takes the place of
``wr_commit_pos`` until the writer has moved it there (see ``CONTROL``). ``wr_commit_pos`` must never decrease, except through a wrap
of 2\ :sup:`32`, a reset, or the move to ``START_POS`` after a restart (see
``CONTROL``).

Sequences (west)
----------------

=====================  =====  ============================================
Port                   Dir    Description
=====================  =====  ============================================
``seq_valid``          in     Sequence valid
``seq_ready``          out    Sequence accepted when high with ``seq_valid``
``seq_data[19:0]``     in     Literal length ``L``, 0 to 2\ :sup:`20` - 1
``seq_data[39:20]``    in     Match length ``M``, 0 to 2\ :sup:`20` - 1
``seq_data[71:40]``    in     Offset ``O``, in bytes
``seq_last``           in     Last sequence of a frame
=====================  =====  ============================================

A sequence emits ``L`` literal bytes, then ``M`` match bytes. Match byte
``k`` (from 0) at position ``p + k`` is a copy of the output byte at position
``p + k - O``, where ``p`` is the position of the first match byte. The copy
is done byte by byte in the Zstandard sense, so an offset smaller than the
match length repeats the last ``O`` bytes (an offset of 1 repeats one byte).

* ``O`` up to 16384 is a *near* copy, served on chip.
* ``O`` from 16385 up to the window size is a *far* copy, read through the
  line cache from DRAM.
* ``O`` = 0 with ``M`` > 0 sets ``ERR_OFFSET``, and the match bytes are zeros.
* ``O`` larger than the window size sets ``ERR_OFFSET``, and the match
  bytes are zeros, as with ``O`` = 0. No line is read for it, so a corrupt
  offset never waits for ``wr_commit_pos``.
* A near match whose source lies before the first position after ``rst_n``
  or the last restart copies bytes whose content is not specified. A far
  match within the window always reads the DRAM address that the rule above
  gives, wherever the stream started. No error is raised in either case,
  since the block keeps no record of where the history starts.
* The padding between a frame's last byte and the next row has no specified
  content, so a match that reads it copies unspecified bytes.
* With ``M`` = 0 the offset is ignored and no error is raised.

A far match may read bytes that the block has not yet sent when the sequence
arrives, such as the literals of its own sequence (``L`` = 20,000 and ``O`` =
17,000) or its own first bytes (``M`` larger than ``O``). The block sends
those bytes first and reads them back once ``wr_commit_pos`` has passed
them, so such a sequence completes without help from software.

``seq_last`` ends the frame after this sequence's bytes. The beat that carries
the frame's last byte has ``out_tlast`` set, and the next frame begins at the
next row. A frame that emits no byte produces no beat.

Literals (west)
---------------

=====================  =====  ============================================
Port                   Dir    Description
=====================  =====  ============================================
``lit_tvalid``         in     Literal beat valid
``lit_tready``         out    Beat accepted when high with ``lit_tvalid``
``lit_tdata[255:0]``   in     32 literal bytes, byte ``i`` in bits ``8i+7:8i``
``lit_tkeep[31:0]``    in     Valid bytes
``lit_tlast``          in     Last beat of a frame's literals
=====================  =====  ============================================

The literals of one frame arrive as beats with every ``lit_tkeep`` bit set,
except the frame's last beat, which has ``lit_tlast`` set and a ``lit_tkeep``
of one to 32 contiguous ones from bit 0. Sequences take literal bytes in
order. At the end of each frame the block drops the rest of the current
literal beat, so the next frame's literals start with a new beat. A frame
whose sequences have no literals sends no literal beat.

``ERR_LITERAL`` is set when a frame's literal bytes (32 per beat, plus the
ones of its ``lit_tlast`` beat) differ from the sum of its sequences' ``L``, or
when a beat breaks the ``lit_tkeep`` rule. The block still takes bytes in
order, so the output after such an error is not specified, but the block
does not hang.

Output (east)
-------------

=======================  ===  ============================================
Port                     Dir  Description
=======================  ===  ============================================
``out_tvalid``           out  Output beat valid
``out_tready``           in   Beat taken when high with ``out_tvalid``
``out_tdata[255:0]``     out  32 output bytes
``out_tkeep[31:0]``      out  All ones, except on a frame's last beat
``out_tlast``            out  Beat carries the last byte of a frame
``wr_commit_pos[31:0]``  in   Position below which the writer's output is in DRAM
=======================  ===  ============================================

Beats leave in stream order with no gap in positions inside a frame. The
last beat of a frame has ``out_tkeep`` set for bytes 0 to ``n-1`` where
``n`` is the number of the frame's bytes in that row (1 to 32). The block
holds ``out_tdata``, ``out_tkeep`` and ``out_tlast`` steady while
``out_tvalid`` is high and ``out_tready`` low.

AXI4 read master (north)
------------------------

======================  =====  ============================================
Port                    Dir    Description
======================  =====  ============================================
``m_axi_arvalid``       out    Read address valid
``m_axi_arready``       in     Read address accepted
``m_axi_araddr[39:0]``  out    Line address, 64-byte aligned
``m_axi_arid[6:0]``     out    Read ID
``m_axi_arlen[7:0]``    out    Always 0 (one beat)
``m_axi_arsize[2:0]``   out    Always 6 (64 bytes)
``m_axi_arburst[1:0]``  out    Always 1 (INCR)
``m_axi_rvalid``        in     Read data valid
``m_axi_rready``        out    Read data accepted
``m_axi_rdata[511:0]``  in     One 64-byte line, byte ``i`` in bits ``8i+7:8i``
``m_axi_rid[6:0]``      in     Read ID
``m_axi_rresp[1:0]``    in     Response
``m_axi_rlast``         in     Last beat; must be 1
======================  =====  ============================================

Each request reads one 64-byte line of history at
``araddr = {base[39:w], line_position[w-1:6], 6'b0}`` with ``w`` =
``WINDOW_LOG2``, that is the history base with the line's position modulo the
window size. At most 128 reads are outstanding, each with its own ID, and
responses may return in any order. An ID is reused only after its response
has been taken. The block reads a line only when it is neither in the line
cache nor already being read, so two requests outstanding at one time never
carry the same address. A response with ``rresp`` other than OKAY, or with
``rlast`` low, sets ``ERR_READ`` and its data is used as returned. A response
whose ID has no read outstanding sets ``ERR_READ`` and is dropped.

``m_axi_rready`` may be low while both of the block's response buffers are
full. While ``m_axi_rvalid`` is high it is low for at most 4 cycles in a row,
because each buffered line waits at most one cycle for each of its two rows
to be written into the line cache. One case can hold it longer: a line that
the reorder head needs and whose set is pinned full waits until the copy
unit has finished the far pieces before the head, which ``out_tready`` can
stretch.

AXI4-Lite registers (south)
---------------------------

The port is a 32-bit AXI4-Lite slave on ``cfg_clk`` with 8-bit byte
addresses: ``s_axil_awvalid``, ``s_axil_awready``, ``s_axil_awaddr[7:0]``,
``s_axil_wvalid``, ``s_axil_wready``, ``s_axil_wdata[31:0]``,
``s_axil_wstrb[3:0]``, ``s_axil_bvalid``, ``s_axil_bready``,
``s_axil_bresp[1:0]``, ``s_axil_arvalid``, ``s_axil_arready``,
``s_axil_araddr[7:0]``, ``s_axil_rvalid``, ``s_axil_rready``,
``s_axil_rdata[31:0]``, ``s_axil_rresp[1:0]``.

Address bits 1:0 are ignored. A write takes effect when both its address and
its data have been accepted, and ``wstrb`` selects bytes. One write and one
read may be in progress at once; each is answered before the next of its kind
is accepted, and the next address of the same kind is accepted at the
earliest at the ``cfg_clk`` edge after the response handshake. Every access gets an OKAY response; an access to an address not
in the table reads 0 and writes nothing. When a write and a read meet in the
same ``cfg_clk`` cycle, the write takes effect first and the read returns the
new value.

===========  ================  ======  =========  =====================================================
Address      Name              Access  Reset      Description
===========  ================  ======  =========  =====================================================
0x00         ``CONTROL``       W       0          Bit 0 ``FLUSH``, bit 1 ``RESTART``, bit 2 ``CLEAR_COUNTERS``; read 0
0x04         ``STATUS``        R/W1C   0          See below
0x08         ``HIST_BASE_LO``  RW      0          History base bits 31:15; bits 14:0 read 0
0x0C         ``HIST_BASE_HI``  RW      0          History base bits 39:32 in bits 7:0
0x10         ``WINDOW_LOG2``   RW      22         Window size ``W`` = 2\ :sup:`n`, bits 4:0, 15 to 30
0x14         ``START_POS``     RW      0          Stream position after a restart, bits 31:5; bits 4:0 read 0
0x18         ``POSITION``      R       0          Position after the last byte that the copy unit has produced (see below)
0x20         ``SEQUENCES``     R       0          Sequences accepted
0x24         ``OUT_BEATS``     R       0          Output beats sent
0x28         ``LOOKUPS``       R       0          Far line lookups, one for each line of each piece of a far match
0x2C         ``FETCHES``       R       0          Line reads issued on AR
0x30         ``COMMIT_WAITS``  R       0          Cycles in which a fetch waited for ``wr_commit_pos``
===========  ================  ======  =========  =====================================================

A write to ``WINDOW_LOG2`` takes bits 4:0 and ignores bits 31:5, and a value
outside 15 to 30 stores the nearest limit. Only the bits of ``HIST_BASE`` at
and above ``WINDOW_LOG2`` are used. Bits that the table does not name read 0,
and writes to them are ignored.

``POSITION`` is not aligned to a row. It lies between the position of the
next beat on ``out`` and the end of the accepted sequences, and equals the
next output byte's position when the block is idle. A far match is cut into
pieces at its source position and every 64 source bytes after it, and a piece
touches one or two lines, each of which counts one in ``LOOKUPS``.

``STATUS`` bits:

=====  ===============  ======  ===============================================
Bit    Name             Access  Meaning
=====  ===============  ======  ===============================================
0      ``BUSY``         R       A sequence, literal, beat, line read or read response (one with an unknown ID included) is in the block
1      ``FLUSHING``     R       A flush or restart is in progress
8      ``ERR_OFFSET``   W1C     A match had offset 0 or an offset above ``W``
9      ``ERR_READ``     W1C     A bad read response (see above)
10     ``ERR_LITERAL``  W1C     Literal stream and sequences disagree
=====  ===============  ======  ===============================================

Counters count core events in the core clock domain, one per event (two
sequences in two consecutive core cycles count two), and wrap at
2\ :sup:`32`. Every register read is sampled at the first ``cfg_clk`` edge
after the one that accepts it, and a counter read counts the events at core
edges up to two edges before that sampling edge. ``CLEAR_COUNTERS`` drops the
events up to and including the core edge at which its write takes effect. The error flags are held in
the core domain; a W1C write clears a flag, and an error in the same core
cycle as the clear sets it again.

Configuration and flush
~~~~~~~~~~~~~~~~~~~~~~~

The core works from its own copy of ``HIST_BASE`` and ``WINDOW_LOG2``, loaded
from the registers at ``rst_n`` and at each flush. A register write alone
changes nothing that the core does. Software changes the history base or the
window size by writing the registers and then ``FLUSH``. Every sequence
accepted before the flush request finishes with the configuration that was
loaded before it, even when the registers were written, half written (one
word of ``HIST_BASE``) or reset by ``cfg_rst_n`` while it was in the block.

A flush (``FLUSH`` or ``RESTART``) lets every sequence already accepted finish,
waits for all line reads to return, empties the line cache, and then loads
the configuration. ``RESTART`` also sets the stream position to ``START_POS``.
The core sees a ``FLUSH`` or ``RESTART`` at the first ``clk`` edge after the
one at which its write takes effect. A sequence accepted at or before that
edge finishes before the flush, and ``seq_ready`` is low from the next cycle
until the flush ends. ``STATUS.FLUSHING`` is set over the same time. The
write's B response comes at or after that edge, so a decoder that presents
the next frame only after the response starts it after a restart. A
``FLUSH`` or ``RESTART`` written during a flush is merged with it (a
``RESTART`` then wins).

A flush ends once every beat of the sequences before it has been produced;
the last may still wait on ``out``. It loads what the registers hold at the
edge at which it ends (``STATUS.FLUSHING`` falls), so a register written or
reset during a flush may or may not be loaded by it. Software writes the
registers before ``FLUSH``.

Software writes ``RESTART`` only between frames, after the last sequence of a
frame has been accepted. The writer goes on committing the beats of the old
stream. Once ``wr_commit_pos`` has shown the position after the last beat
before the restart for at least one ``clk`` cycle, the writer sets it to
``START_POS`` and counts up from there as it commits the new stream. It
makes that move at the latest when it commits the new stream's first beat,
and it may make it before the restart has ended. Restarts in a row with no
beat between them share that last beat, and the writer moves to the last
one's ``START_POS``. A writer that moves before a restart has ended may have
moved to an earlier restart's ``START_POS`` first.

A restart ends only once ``wr_commit_pos`` has shown the position after the
last beat before it, so the writer's lag adds to it. When no beat has come
out since an earlier restart ended, this has already happened, and the
restart ends with its drain. If ``wr_commit_pos`` differs from
``START_POS`` when the restart ends, the block takes it for a value of the
old stream until it changes, and until then counts every byte before
``START_POS`` as written and none from ``START_POS`` on. So a new stream
whose first sequence copies from before its start reads its lines at once,
and a value of the old stream never passes for one of the new stream,
whatever ``START_POS`` is.

The same drain and clear also happen by themselves when the stream position
of the next sequence crosses a multiple of 2\ :sup:`31`, so that no line in
the cache can be mistaken for one 2\ :sup:`32` bytes later. The sequence that
crosses is held until the cache is empty. No register changes.

Latency and throughput
----------------------

The latency of a sequence is the number of ``clk`` edges from the edge at
which the sequence is accepted to the edge at which the first output beat that
carries one of its match bytes is taken, with ``out_tready`` high, no other
sequence in the block, ``L`` = 0 and a match that fills its first row. It is
at most 9 for a near copy and for a far copy whose lines are in the line
cache, including a copy that needs two rows of one cache way for its first
beat.

The block is built with a reorder window of 64 descriptors (``ROB_DEPTH``
64), and the figures below are for that depth. Sustained output is 32 bytes
a cycle for sequences of 32 to 64 literal bytes followed by a near match of
32 to 128 bytes, and at least 8 bytes a cycle for 48-byte far matches with no
literals at random offsets from 16 KiB + 1 to 1 MiB, with a 300-cycle read
latency and one read address accepted a cycle. Other streams of literals and
near copies are slower, at 64 and at 128 alike: near matches of 32 to 128
bytes with no literals give about 23 bytes a cycle, and sequences of 32 to
64 literal bytes with no match about 19.5 bytes a cycle. The far rate falls
when the reads return 200 to 400 cycles after their request, to about 3.0 to
4.2 bytes a cycle at 64 and about 2.2 to 2.8 at 96 and 128, over streams of
1,200 and 2,500 matches and several seeds each.
