place-5: RTL depth removed from the line table, ROB and copy unit
==================================================================

place-4 left 407 failing endpoints, all on logic depth in the RTL. The RTL
was changed at the cause, unit by unit, and the flow was run unchanged
through detailed placement with four threads.

* Line table (``fhc_fetch``). The entry credit ``table_room`` is now chosen
  from thresholds of the registered free count, and released entries are
  compared with the S3 entry directly, so ``found`` reaches it through a few
  gates instead of 38 levels. The oldest fetch-queue entry has a register of
  its own, which takes the queue's read multiplexer out of the table read.
  Every table read at an index decodes the index once and uses a one-hot
  AND-OR, which also removed about 3,600 cells.
* ROB. The head's readiness for the next cycle is registered together with
  the issue choice, so the issue multiplexer and ``head_pop`` come from flops.
* Copy unit. A descriptor's read flags are computed from its offset and
  length when it arrives, the remaining literal length is subtracted before
  the slice decision, and the rotator's input rows are picked by one-hot
  flops.
* Tags. The fill set's four valid bits are registered at the tag read.
* Near history. ``out_tready`` only enables the output load instead of
  steering the 256 data multiplexers, and ``out_tkeep`` and ``out_tlast``
  now have a reset (the X-propagation check had found them unknown).

The end of the placement log::

   worst slack max -7.56
   tns max -7.61
   Design area 28354 um^2 55% utilization.
   Cells L   95369 (93.2%)
   Cells R     402 (0.4%)
   Cells SL   6540 (6.4%)

=====================  =========  =========
Figure                 place-4    place-5
=====================  =========  =========
WNS (ps)               -52.8      -7.6
TNS (ns)               -3.6       -0.008
Failing endpoints      407        2
Synthesized cells      95,573     90,678
Placed cells           106,508    102,311
SLVT share             11.3%      6.4%
=====================  =========  =========

The two endpoints that still fail start at ``rst_n``, whose 470 ps input
budget leaves about 400 ps for the buffer tree to 17,600 synchronous-reset
flops; the worst register-to-register path has +0.2 ps. The placement tree
was built by ``repair_design`` with a BUFx2 stage of 130 ps, which the clock
tree stage's repair can rebuild. The worst register paths left are the line
table's state bits, the near history's output data (from the literal
rotator) and the fill's slot set.

The bench's twelve runs passed on this RTL with unchanged figures (near
32.00 B/cycle, far 9.15 B/cycle, latencies 7 and 9). The placed cells are
still above the specification's 100,000. 13 scan-enable pins break the
maximum slew by up to 12.6 ps in the placement's electrical report, since
``scan_en`` is not repaired in this stage.
