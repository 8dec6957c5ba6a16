place-11: R control pins over the cache channel
===============================================

The R channel's control pins (``m_axi_rvalid``, ``m_axi_rready``,
``m_axi_rid``, ``m_axi_rlast``, ``m_axi_rresp``) moved from the east end of
the R span, at the core's north-east corner, to its middle, over the cache
channel, with the data pins split in two halves on either side. route-3
and route-4 had piled repair cells under those pins with no room to the
east. The floorplan was otherwise that of place-10 (cache macros still
abutted). Same synthesized netlist, six threads.

From the floorplan log::

   north   524 pins over   96.25 um (0.184 um a pin): m_axi_rdata* around m_axi_r* control

and the end of the placement log::

   worst slack max 0.38
   tns max 0.00
   Cells L   97695 (94.7%)
   Cells R     402 (0.4%)
   Cells SL   5090 (4.9%)

=====================  ==========  ==========
Figure                 place-10    place-11
=====================  ==========  ==========
WNS (ps)               -2.76       +0.38
TNS (ns)               -0.006      0.000
Placed cells           102,565     103,187
SLVT share             4.3%        4.9%
Design area (um2)      28,444      28,498
=====================  ==========  ==========

The placement meets the clock on placement estimates. Its clock tree is
cts-9.
