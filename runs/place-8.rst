place-8: line-cache columns facing apart (rejected)
===================================================

route-1 overflowed by 216,203 in global route, 94% of it over the line-cache
block, after cts-5 had added 22,040 hold buffers. To halve the pins in the
cache block's channel, place-8 turned the west column of ways to R0, so that
its pins face the rotator band and only the east column's face the channel.
The frozen RTL of place-7 was placed with that one change (eight threads),
and both placements without a clock tree, place-6 with the planned
mirrored columns and place-8, were routed globally with ``-allow_congestion``
and two congestion iterations to compare them.

The end of place-8's placement log::

   worst slack max -7.94
   tns max -20.94
   Design area 28547 um^2 55% utilization.

Overflow by 20 um square (y at the left, x along the bottom, in um)::

   place-6, total 18,027
    140     0     0     0   729  1026     5     0     0     0     0     0     0     0     0     0
    120     0     0     0  1316  1841     2     0     0     0     2     6    17    27     0     0
    100     0     0     0  1243  1448     0     0     0     0    61   196    68    20     0     0
     80     0     0     0    71   332     0     0     0    14  1289   526    38     1     0     0
     40     0     0     0     0     0     0     0     0   323  1448     0     0     0     0     0
      0     0     0     0     0     0     0     0     0   352  1360     0     0     0     0     0
   place-8, total 27,203
    120     0     0     0  1792  1691     0     0     0     0     0  1366   246     0     0     0
    100     0     0     0  1132  1054     0     0     0     1     0  1928   571     2     0     0
     80     0     0     0   114   211     0     1     0    19  1689  1956   210     0     0     0
     40     0     0     0     0     0     0    14    20   397  2151     3     0     0     0     0
      0     0     0     0     0     0     0     0     0   335  2016     0     0     0     0     0
              0    20    40    60    80   100   120   140   160   180   200   220   240   260   280

==========================  =========  =========
Figure                      place-6    place-8
==========================  =========  =========
WNS after placement (ps)    -0.09      -7.94
Overflow, 2 iterations      18,027     33,004
Overflow on M4              12,869     21,109
==========================  =========  =========

The maps sum the congestion report's boxes. For place-6 they cover all of
the router's layer table; for place-8 they cover 27,203 of its 33,004.

Without the hold buffers, the cache block routes almost clean with the
planned mirrored columns, so its overflow in route-1 came from cts-5's
buffers and the legalization that followed them. Facing the columns apart
made it worse: the west column's read and write wires then leave into the
rotator band, where they cross the near history's traffic. The change was
not kept. The overflow that remains at placement lies in the literal
staging column (x 60 to 100 um, y 80 to 160 um) and along the east side of
the near history next to the cache block (x 160 to 200 um, y 0 to 90 um),
mostly on M4, and those two channels are the next floorplan work.
