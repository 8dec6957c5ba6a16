route-1: global route overflows in the line-cache block
=======================================================

Global routing of cts-5 (RTL 0083182, 127,199 cells) on M2 to M7, with the
platform's adjustment of 0.25 on every layer, did not converge. The
keep-out check passed (obstructions on M1 to M4 cover it). After nine
extra iterations in 25 minutes, each slower than the last, the run was
stopped, and a run with two iterations and ``-allow_congestion`` gave the
picture::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1013780        520561           51.35%            20 /  1 / 33663
   M3             1388577        657210           47.33%             2 / 33 / 32175
   M4             1072040        530119           49.45%            20 /  4 / 40690
   M5             1163020        437466           37.61%             2 / 31 / 45792
   M6              873780        443948           50.81%            29 /  2 / 43663
   M7              884743        182175           20.59%             2 / 20 / 20220
   Total          6395940       2771479           43.33%            75 / 91 / 216203

Overall usage is 43%, so the overflow is local. Of the overflow in the
congestion report, 94% lies in the line-cache block (x from 200 um, y from
88 um), over and between the four 64x256 macros. The named nets there are
the R channel's data (``m_axi_rdata``), the ways' read data, the fill data
and the ways' write data. Overflow by 20 um square, from the report's first
20,000 entries (north at the top, x in um along the bottom)::

    180     0     0     6   203   507     1     0     0     0    16  1175  5144  1897  1041   117
    160     0     0     5   237   412     3     0     0     0    72  6697 16218 11431 10651  1953
    140     0     0     0   167   257     0     0     0     0    13 13485  7882 10887  7817  1525
    120     0     0     0   234   406     0     0     0     0    28  1647  6009  5681  1974   383
    100     0     0     0   445   514     0     0     0     0    65   371  1742  5587  3076     4
     80     0     0     0   394   353     0     2     0    25   984   625    80    11     0     0
     60     0     0     0     0     5     0     0     0    43   407     0     6     0     0     0
     40     0     0     0     0     0     0     0     0    94   267     0     0     0     0     0
     20     0     0     0     0     0     0     0     0    95   319     0     0     0     0     0
      0     0     0     0     0     0     0     0     0   308  1335     0     0     0     0     0
              0    20    40    60    80   100   120   140   160   180   200   220   240   260   280

The macros block M1 to M4, so over them only M5 and M7 run north and south
and only M6 runs east and west. All 521 pins of each way face the 15.2 um
channel between the two columns, where the 512-bit fill bus comes down from
the R pins and four 256-bit read buses leave westward. The channel was sized
for the cells that meet the pins, not for the wires. The cause is the
floorplan, and no setting of the router removes an overflow of this size.
The cache block needs wider channels, or columns that face outward with
the fill and read logic on both sides, before this design can route.

Detailed routing went on from the overflowed global routes, with the
router's repair capped at five passes, so that the rest of the flow and
sign-off could run once on a routed database.

The detailed route did not finish. Pin access and track assignment took
about 11 minutes, and the first pass then grew by about 9.5 GB for every
tenth of the design::

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.
       elapsed time = 00:04:33, memory = 17647.54 (MB).
       Completing 20% with 0 violations.
       elapsed time = 00:09:01, memory = 27066.88 (MB).

At that rate it would have needed about twice the machine's 47 GB, so it
was stopped. There is no routed database from this pass, and no picture of
one. The scripts for the stages after routing were run once on the global
routes instead (filler, netlist, GDS, abstract and a Liberty model from
placement parasitics) to check that they work. Extraction needs routed
wires, so the SPEF and the ECO's timing wait for a routed database.

==========================  =============================
Figure                      route-1
==========================  =============================
Global route overflow       216,203 (94% in the cache block)
Global wire length          1,919,824 um
Detailed route              stopped at 20% of the first pass
DRC                         not reached
==========================  =============================

A later comparison (place-8 and route-2) showed that the cache block routes
almost clean at placement and after the rewritten clock tree, so most of
this overflow came from cts-5's hold buffers and the legalization that made
room for them, not from the channel's width alone.
