route-5: detailed route of route-4
==================================

The first detailed route of the frozen RTL: ``make route`` on route-4's
global routes (cts-8, place-10, the floorplan of 44d93df), eight threads
(cores 7 to 14), with the scripts of 51a30e0. It was started as it stood,
with the -425 ps that route-4's legalization left, so that every later
stage and the whole sign-off could run once on a routed database.

The router's violation counts by iteration were 65,980, 16,059, 14,626,
903, 115, 21 and 17, and from the seventh iteration on two, which stayed
through the last (64th) iteration. The end of the log::

   [INFO DRT-0198] Complete detail routing.
   Total wire length = 1365140 um.
   Total number of vias = 1574754.
   [INFO DRT-0267] cpu time = 14:10:22, elapsed time = 01:56:37, memory = 37902.57 (MB), peak = 44551.45 (MB)
   [INFO ANT-0002] Found 0 net violations.
   7542.27 s elapsed, 45620684 kB peak

The two markers are M4 spacing between a cache data macro and the wire to
the lowest read-data pin of the macro stacked on it::

   violation type: Metal Spacing
     srcs: inst:u_datapath.u_line_cache.g_way\[0\].u_data.g_64x256.u_macro
           net:u_datapath.u_line_cache.g_way\[1\].u_data.read_data\[0\]
     bbox = (218.8400, 134.9280) - (218.8760, 134.9760) on Layer M4

and the same between ways 2 and 3. The two macros of each cache column
abut, and ``read_data[0]`` lies 0.048 um above the upper macro's bottom
edge, so any M4 wire into it comes within spacing of the lower macro's
obstruction. The fix is a gap of at least one M4 pitch between stacked
macros in the floorplan. Not yet made.

Wire by layer (um): M2 216,109, M3 363,334, M4 318,653, M5 187,224,
M6 217,646, M7 62,170, none on M1, M8 or M9.

Two figures for the next runs: the detailed route needs 45 GB of the
machine's 47, so nothing else that needs more than a few GB can run beside
it, and it takes about two hours on eight threads.
