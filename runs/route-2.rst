route-2: short global route after the rewritten clock tree
===========================================================

The database of cts-6 (RTL 473fb70, 110,183 cells) was routed globally on
M2 to M7 with the flow's adjustment of 0.25, ``-allow_congestion`` and two
congestion iterations, as a measure of what is left before a full route.
No repair followed. The router's table::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1011606        441613           43.65%             6 /  0 / 2735
   M3             1388577        573129           41.27%             1 / 11 / 571
   M4             1072040        460834           42.99%             7 /  1 / 11916
   M5             1163020        350345           30.12%             1 /  5 / 439
   M6              873780        393457           45.03%             7 /  0 / 5936
   M7              884743        102353           11.57%             1 /  5 / 271
   worst slack max -171.27
   tns max -200271.50

Overflow by 20 um square, from the congestion report::

    180     0     0     4   105   146     4     0     0     0     0     2   160   818   427     0
    160     0     0    12   315   463     2     0     0     0     0    13   214  1634   316     0
    140     0     0     0   451   680     3     0     0     0     0     0     4  1242    13     0
    120     0     0     0   773  1221     0     0     0     0    12    31    22   149     0     0
    100     0     0     0  1484  1448     0     0     0     0    72   243    67    40     0     0
     80     0     0     0   277   401     1     1     0    12  1339   521    27     0     0     0
     60     0     0     0     0     0     0     0     0    93  1005     0     1     0     0     0
     40     0     0     0     0     0     0     3     0   193   913     0     0     0     0     0
     20     0     0     0     0     0     0     0     0   258  1128     0     0     0     0     0
      0     0     0     0     0     0     0     0     0   572  2434     0     0     0     0     0
              0    20    40    60    80   100   120   140   160   180   200   220   240   260   280

=========================  ========  ========
Figure                     route-1   route-2
=========================  ========  ========
Hold buffers before it     22,040    5,122
Overflow, short route      216,203   21,869
=========================  ========  ========

The overflow fell tenfold with the hold buffers. What is left lies in three
places: the literal staging column (x 60 to 100 um), the near history's
east side beside the cache block (x 160 to 200 um, y 0 to 90 um), and now
the top of the cache block's channel (x 240 to 260 um, y 140 to 190 um),
where the fill bus comes down from the R pins. Setup with the global
routes' parasitics reads -171 ps before any repair, against -33.8 ps with
placement estimates, so the routing stage's repair has real work to do.
Neither the full global route nor detailed routing was run.
