place-7: the frozen RTL
=======================

The RTL of place-6 plus two changes in the data path. Near copies at
offsets 1 to 4 now build their first row with a replicator in the X stage,
which takes the four bytes before the match start from the row registers
and repeats them, so the match runs one row a cycle from its first row. The
frame totals that went from the scan to the data path unused were removed
with the scan's 32-bit frame sum. This is the RTL frozen at the outline of
285.12 x 190.08 um, which the floorplan derived for this netlist (the same
outline then went into ``flow/settings.tcl``). Four threads.

The end of the placement log::

   worst slack max -7.47
   tns max -25.60
   Design area 28577 um^2 55% utilization.
   Cells L   95884 (91.9%)
   Cells R     402 (0.4%)
   Cells SL   8043 (7.7%)

=====================  =========  =========
Figure                 place-6    place-7
=====================  =========  =========
WNS (ps)               -0.09      -7.47
TNS (ns)               -0.0001    -0.026
Failing endpoints      1          6
Synthesized cells      90,338     92,279
Placed cells           102,125    104,329
SLVT share             5.9%       7.7%
=====================  =========  =========

The replicator costs 1,960 cells in the copy unit, and the scan lost 384
with the frame sum. Its own paths meet with little to spare: the near
history's forward into ``source_even`` by 0.11 ps and the pattern path from
``x_pattern_start`` by 8.9 ps, most of which is that register's buffer tree.
The six failing endpoints lie elsewhere: ``out_tready`` to the near history's
``out_count`` (-7.47 ps), the line table's ``free_count`` (-6.59 ps) and
``found_hold``, ``rst_n`` to the scan's ``offset_error_q`` (-2.32 ps), and
``lit_tready``. All are within the placement goal of -47 ps.
