eco-3: threshold swaps on the routed database
=============================================

After eco-2 the ECO stage makes only changes that keep every wire: the
cells of the paths that fail setup on the extracted parasitics take their
SLVT twins. In the ASAP7 LEF views an LVT cell and its SLVT twin differ
only in the threshold layers (``LVTN``/``LVTP`` against
``SLVTN``/``SLVTP``; compared on ``AO21x1``), so the routes and the
extraction stay valid. The stage runs in two sessions: ``ECO_STEP=swap``
extracts, swaps on up to six passes (each on the worst path of every
failing endpoint, reading the extraction again after each pass) and
writes the list ``eco/swaps.txt``; ``ECO_STEP=apply`` reads the routed
database again, since extraction drops the router's patches from the
database in memory, and applies the list. Registers, hold delay cells,
clock buffers and clock gates keep their threshold.

Run on a copy of the release run's routed database (signoff-3's
``route/fhc.odb``), ``flow/eco.tcl`` of this commit, six threads on cores 8
to 13 beside the sign-off run::

   Before the ECO
   Setup -85.2 ps, hold -110.8 ps, 293 slew and 0 capacitance misses
   Pass 1: 4738 cells to SLVT
   worst slack max -50.41
   Pass 2: 335 cells to SLVT
   worst slack max -48.18
   Pass 3: 110 cells to SLVT
   worst slack max -38.76
   Pass 4: 70 cells to SLVT
   worst slack max -37.04
   Pass 5: 45 cells to SLVT
   worst slack max -32.20
   Pass 6: 24 cells to SLVT
   worst slack max -32.20
   After the ECO
   Setup -32.2 ps, hold -110.8 ps, 296 slew and 0 capacitance misses
   tns max -936.31
   Cells swapped to SLVT: 5322
   Applied 5322 swaps

671 s and 12.8 GB for the swaps, 38 s for the apply session. TNS fell from
-26.04 to -0.94 ns. The hold figure is that of a session with both corners
loaded, in which the clock of ``cfg_clk`` mixes the corners (cts-2); the
sign-off's own hold check at FF on the same routed database before the
swaps gave -7.4 ps (signoff-3). With the fast corner alone in mode
``func``, on the same extraction, hold is -7.38 ps with 48 failing
endpoints both before and after the swaps (the worst at a literal macro's
``wdata_in[29]`` and at scan inputs of the fetch unit's ``tag_q``).

A scratch trial on the same database that swapped, in one pass, every LVT
cell whose output has negative setup slack (4,446 cells, 1,123 s) reached
-28.4 ps and TNS -0.57 ns, so taking only the worst path of each endpoint
leaves some cells out of each pass. The paths that remain fail in the
fetch unit (``found`` to ``found_freed``, -32.2 ps; ``slot_state_q[4]`` to
``choose_line_q``, -28.5 ps), where the cells are already SLVT; they need
sizing or buffering, which the ECO no longer does (L12).
