far-spread-3: the spread-latency far stream at 2,500 matches
==============================================================

The bench's ``far_spread`` test with its stream lengthened from 1,200 to
2,500 far matches of 48 bytes (offsets 16 KiB + 1 to 1 MiB, no literals,
each read due 200 to 400 cycles after its request, one read address
accepted a cycle, ``out_tready`` always high), seeds 1 to 5, at
``ROB_DEPTH`` 64, 96 and 128. As in far-spread-2, each depth was built by
hand from a scratch copy of the RTL of cbe794e with the ``ROB_DEPTH``
default changed in ``fhc.sv``, and the stream length was changed in a
scratch copy of the bench of that commit, with the command line of the
sign-off's bench build. Nothing of this is in the repository beyond this
record. The later RTL change of 5b5efc9 touches only the restart wait,
which this stream passes once at its start.

=========  ==========================================  ================================
Depth      B/cycle, seeds 1 to 5                       Line reads (distinct lines)
=========  ==========================================  ================================
64         3.33, 3.25, 3.60, 3.73, 3.00                4,942 to 5,199 (3,763 to 3,837)
96         fail, 2.46, 2.82, 2.41, 2.19                6,423 to 6,689 (3,770 to 3,837)
128        fail, 2.46, 2.82, 2.41, 2.19                as at 96
=========  ==========================================  ================================

Together with far-spread-2 (1,200 matches, seeds 1 to 4: 2.95 to 4.16 at
64, 2.62 to 2.74 at 96 and 128), the rate is about 3.0 to 4.2 B/cycle at
64 and about 2.2 to 2.8 at 96 and 128. As in far-spread-2, 96 and 128 give
the same figures seed for seed, and the deeper window reads each distinct
line about 1.7 times against 1.3 at 64.

Seed 1 fails at 96 and at 128 with ``BENCH FAIL: m_axi_rready low for more
than 4 cycles with a response waiting (test far_spread, cycle 27048)``. The
RTL of 88073cc, before the restart change, fails the same way at the same
cycle at 96, so the change did not cause it. Whether this is the one case
in which the interface lets ``m_axi_rready`` stay low longer (a line that
the reorder head needs, in a set pinned full) was not checked. The block is
built and laid out at 64 only, where all five seeds pass.
