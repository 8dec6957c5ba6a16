far-spread-2: far throughput at each accepted reorder depth
===========================================================

The bench's ``far_spread`` test (the workload's far stream of 1,200 48-byte
matches at offsets 16 KiB + 1 to 1 MiB, with reads due 200 to 400 cycles
after their request) and its ``workload`` test, on the RTL of f4ad81a with
the bench of that commit. The bench cannot override parameters, so each depth
was built by hand from a scratch copy of the RTL whose ``fhc.sv`` had its
``ROB_DEPTH`` default changed, with the command line of the sign-off's bench
build, and run with ``+verilator+seed+N``. Nothing of this is in the
repository beyond this record. The block is built and laid out at 64 only.

=========  ==============================  ===========================  =====================
Depth      ``far_spread``, seeds 1 to 4    Line reads (lines read)      ``workload``: near,
           (B/cycle)                       seed 1                       far (B/cycle)
=========  ==============================  ===========================  =====================
64         4.16, 2.95, 3.09, 3.01          2,365 (1,927)                32.00, 9.21
96         2.69, 2.74, 2.62, 2.72          3,240 (1,927)                32.00, 9.58
128        2.69, 2.74, 2.62, 2.72          3,240 (1,927)                32.00, 9.58
=========  ==============================  ===========================  =====================

The ``workload`` run without a seed gives 9.21 B/cycle far at 64, where the
sign-off's bench run of the same commit gives 9.15. Near and far-hit
latency are 9 cycles at every depth.

At 96 and 128 the figures are the same, seed for seed, so the deeper window
is not what limits these streams there. With spread latencies the larger
window loses more: seeds 1 to 4 read 1.59 to 1.68 lines for every distinct
line at 96 and 128, against 1.23 to 1.36 at 64, because more descriptors
pin their lines while the head waits and more returning lines find their
set full and are dropped and read again. The 300-cycle workload gains from
the depth (9.58 against 9.21).

Before the mends of f4ad81a the same test at 64 gave 3.50 for seed 1 and
2.85 to 3.71 for seeds 2 to 4 (far-spread-1). The fill that may now take
the line-cache port from a copy read changes when lines land, and with it
which lines are dropped.
