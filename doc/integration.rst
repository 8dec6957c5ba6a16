Integration notes for the far-history copy engine
=================================================

``fhc`` is the copy stage of one engine of the Zstandard decompression
accelerator. The sequence and literal decoders feed it from the west, it
hands the output stream to the checksum and writer on the east, it reads old
history from DRAM over a 512-bit AXI4 read master on the north edge, and it
is configured over AXI4-Lite on the south edge. It is one flat hard block on
ASAP7, 285.12 x 190.08 um with 14 SRAM macros, clocked at 1.067 GHz. These
notes give what the top level needs to place, power, clock, reset, test and
time it. The ports and registers are specified in *Interface of the
far-history copy engine*, and the design in *Far-history copy engine: design
plan*.

The rules in these notes are those of the current RTL and constraints.
The RTL mends four faults of release 1.0 (commits a2118ef and f4ad81a) and
two hangs of a restart (commits cbe794e and 5b5efc9), and the constraints
time ``scan_en`` in shift mode. The figures come from signoff-11, the
layout of that RTL, either from the views that ``make views`` wrote in it
or from its sign-off. Each figure names its source, and the table under
Figures collects them, so that a later run can replace them in one place.
Where signoff-9 or signoff-2 (the sign-off of an older database) differs,
the text says so.

signoff-11 is not signed off. Its sign-off, run with every miss listed in
``signoff/pending``, ended ``SIGNOFF OPEN`` with slack, clocks and
electrical open (see Estimates and open items). The last released layout is
still that of release 1.0 (commit fc919b0, laid out in signoff-9).

The package
-----------

``make views`` writes the package into ``build/fhc/views`` from the final
database and the files that the finish stage writes beside it. Its
``MANIFEST.txt`` lists every file with its size, the start of its SHA-256
and a line on what it is, and names the commit and the database it was
written from. The tools' logs go to ``logs/`` and are not part of the views.

=================================  ===============================================  ======================================
File                               Contents                                         Use at the top level
=================================  ===============================================  ======================================
``fhc.odb``, ``fhc.gds``           Routed database and layout. The 14 SRAM macros   Merging the layout, with the SRAM
                                   are empty cells in the GDS, since the kit has    layouts of the memory release
                                   no layout for them.
``fhc.lef``                        Abstract with the outline, signal pins, VDD and  Placement and routing
                                   VSS on M9, and obstructions
``fhc_SS.lib``, ``_TT``, ``_FF``   Timing model of the block as one cell            Timing the block as a cell
``fhc.v``, ``fhc_SS.spef``, ...    Netlist (no fill or tap cells) and parasitics    Flat timing, LVS, test patterns
``fhc_func.sdc``,                  Constraints of each mode as the timer read them  Timing the block alone on its netlist
``fhc_shift.sdc``                  on the final parasitics
``fhc.sdc``                        The committed constraints, with ``MODE`` as a    Reference
                                   variable
``macros.txt``                     Macro plan with instance, master, lower-left     Floorplan of the engine
                                   corner, orientation
``pins.txt``                       Every signal pin with its edge, layer and        Pin alignment with the neighbours
                                   centre
``straps.txt``,                    Supply straps on M8 and M9, and the bump         Die grid and bumps
``supply_points.txt``              landing points that the drop figure assumes
``keepout.txt``                    Keep-out of the monitor, its layers, and what    Placing the monitor
                                   the GDS holds inside it
``clocks_SS.txt``, ...             Clock arrival at the registers at each corner    Clock tree balancing
``scan_chains.txt``                Chains traced in the netlist                     Test patterns
=================================  ===============================================  ======================================

The three SPEF files are one extraction, because ASAP7 has a single set of
extraction rules, and differ only in their date line.

Placement in the engine
-----------------------

The block is placed unrotated (R0), so that each interface faces its
partner. The decoders face the west edge, the writer the east edge, the NoC
port the north edge, and the register interconnect, clocks, resets and scan
the south edge. Every pin is one minimum-width shape 0.192 um deep at the
edge. The vertical edges alternate M4 and M6 pin by pin, and the horizontal
edges use M5. Pins stand in bit order over their spans. The table counts the
pins of signoff-11's database (``pins.txt``), which has the committed
floorplan and places every pin where signoff-10's and signoff-9's did.

======  ===========================================================  ====  =======  =======================
Edge    Ports                                                        Pins  Layers   Span um (along the edge)
======  ===========================================================  ====  =======  =======================
West    ``lit_*``                                                    291   M4, M6   y 2.41 to 149.72
West    ``seq_*``                                                    75    M4, M6   y 150.25 to 187.64
East    ``out_*``                                                    291   M4, M6   y 2.27 to 75.66
East    ``wr_*``                                                     32    M4, M6   y 75.90 to 83.73
North   ``m_axi_r*``                                                 524   M5       x 185.72 to 281.77
North   ``m_axi_ar*``                                                62    M5       x 47.77 to 96.97
South   ``s_axil_*``                                                 98    M5       x 2.41 to 54.49
South   ``cfg_clken``, ``cfg_rst_n``, ``clk``, ``rst_n``,            37    M5       x 55.02 to 74.46
        ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
======  ===========================================================  ====  =======  =======================

The R channel's control pins (``m_axi_rid``, ``m_axi_rlast``,
``m_axi_rready``, ``m_axi_rresp`` and ``m_axi_rvalid``) stand in the middle
of the R span, x 232.76 to 234.78 um, over the cache channel (signoff-2's
database had them at its east end). The neighbours should align their pins
with the ``pins.txt`` of the package that they integrate against, not with
this table.

The macro plan is given for the same reason. In signoff-11's database
(``macros.txt``), as in signoff-10's, signoff-9's and signoff-2's, the line
cache stands
in the north-east corner, the near history along the south edge, the
literal staging at the west edge and the tags in the north-west.

Keep-out for the monitor
~~~~~~~~~~~~~~~~~~~~~~~~

The thermal and process monitor goes into a 20 um square centred at 40% of
the block's width and 60% of its height, which on this outline is 114.048 um
in both directions. The square covers x and y from 104.048 to 124.048 um.
The block places no cell there and has no wire or via below M5 in it. The
database holds a placement blockage and routing obstructions on M1 to M4
over the square, and the rows stop at its edges. The block's straps on M5 to
M9 and its signal wires on M5 to M7 cross the square.

The abstract obstructs every layer over the whole block, except M1 to M4 and
the implant layers inside the square, so the top level can place the monitor
there as a fixed instance that overlaps the block's outline, and wire it
below M5. The top level's placement check must accept that one overlap. The
GDS of signoff-11's database has no shape on M1 to M4 or on V1 to V4 inside
the square (``keepout.txt``).

The monitor's supply can be taken from the block's M5 straps that cross the
square (VDD and VSS, 0.12 um wide every 5.4 um) through V4 inside it. Its
signals have no way out of the square in this database, because the block
uses M1 to M7 all around it and M8 and M9 carry power. How they leave is
still open. Either a corridor of tracks on M5 to M7 from the square to an
edge is kept free in the block's floorplan, or the block carries them as
feed-through pins. Either must be agreed before the next floorplan.

Power
-----

The block's supply pins are its M9 straps. In signoff-11's database they are
vertical, 2.0 um wide and 7.2 um apart for each net, 39 for VDD and 39 for
VSS, and run from y 2.151 to 187.929 um. VSS straps are centred at
x = 3.66 + 7.2 k um and VDD straps at x = 6.66 + 7.2 k um, so each pair is
1.0 um apart. Below them the block has horizontal M8 straps of the same
width and pitch, 26 for each net, denser straps over the tag and literal
macros, straps on M5 to M7 and rails on M1 and M2. The top level connects
to the M9 straps only. These figures are read from signoff-11's database
(``straps.txt``) and are the same in signoff-10's and signoff-9's, while
signoff-2's database
had 1.6 um straps every 21.6 um. The ``straps.txt`` of each package gives
the straps of its own database.

The static drop figure assumes that the die's bumps feed the straps in a
fixed pattern, with bumps on a 50 um grid for each rail, VSS offset from VDD
by 25 um in both directions, and 16 um pads. The grid is centred on the die,
with the first VDD bump at (5.06, 7.54) um, which gives six columns and four
rows of bumps for each rail. Each bump lands on the M9 strap of its net
nearest to its centre and feeds it at three points 6 um apart under its
pad, clipped to the strap's end, which gives 72 points for each rail.
``make supply-points`` derives them from the grid database, the sign-off
configuration holds them, and ``supply_points.txt`` lists them.

====  ============================================  ========================================================
Rail  Feed points across the block (x, um)          Feed points along each strap (y, um)
====  ============================================  ========================================================
VDD   6.66, 57.06, 107.46, 157.86, 208.26, 251.46   2.25, 7.54, 13.54; 51.54, 57.54, 63.54; 101.54, 107.54,
                                                    113.54; 151.54, 157.54, 163.54
VSS   32.46, 82.86, 133.26, 183.66, 226.86, 277.26  26.54, 32.54, 38.54; 76.54, 82.54, 88.54; 126.54, 132.54,
                                                    138.54; 176.54, 182.54, 187.83
====  ============================================  ========================================================

The sign-off of signoff-11 measured the drop with ideal supplies at these
72 points of each rail and the power of the testbench's workload at the
typical corner and 0.70 V. The limit is 3% on each rail.

====  ===============  ==========================================================
Rail  Static drop      Worst point (x, y in um)
====  ===============  ==========================================================
VDD   2.12%, 14.8 mV   Clock delay buffer ``clock_delay_321`` (25.434, 146.61)
VSS   1.97%, 13.8 mV   Clock buffer ``clkbuf_6_17_0_clk`` (25.434, 131.76)
====  ===============  ==========================================================

The workload draws an estimated 117.4 mW (sign-off of signoff-11), about
168 mA a rail, of which 2.10 mW is leakage. The activity comes from a
simulation without cell delays, so glitch power is left out.

======================  ======
Part                    mW
======================  ======
SRAM macros (estimate)  89.3
Clock network           15.4
Combinational cells     7.7
Sequential cells        5.0
Total                   117.4
======================  ======

The 3% is the block's own share of the die's drop. It is counted from ideal
supplies at the points above, so the drop in the bumps, the package and
anything else between a bump and its landing point belongs to the die's
share and must be budgeted there. The die must land a bump at every point of
the pattern, or use a denser one, and must not carry other blocks' current
through this block's straps, because both would add drop inside the block
that its 3% does not include.

Clocks
------

``clk`` enters on the south edge at x 56.08 um on M5. One tree from it
reaches every flop (17,661 in signoff-11), the 2,095 copies of the
synthesized clock gates, the 14 macros and the gate that makes
``cfg_clk``. The port budgets count from the mean arrival of the clock at
the block's registers, so the top level must clock the partners' registers
at the block's mean arrival, not at its pin. It therefore delivers ``clk``
to the pin earlier than its own register target by the insertion delay
below, and any difference comes out of the port budgets.

======  ==========================  ==========================  ========================
Corner  Mean arrival, sign-off      Mean arrival from the pin   Clock-tree path of the
        (``clk``, ``cfg_clk``)      (``clk``, ``cfg_clk``)      model, ``clk`` rising
======  ==========================  ==========================  ========================
SS      338.2 ps, 346.4 ps          314.9 ps, 323.1 ps          262.0 to 384.6 ps
TT      255.4 ps, 260.4 ps          241.3 ps, 246.4 ps          201.0 to 297.1 ps
FF      208.5 ps, 211.4 ps          199.2 ps, 202.1 ps          165.6 to 247.4 ps
======  ==========================  ==========================  ========================

The sign-off figures (sign-off of signoff-11) count from the clock's source
with the constraints' BUFx4 driving the ``clk`` port. The figures from the
pin (``clocks_*.txt`` and the models' clock-tree paths, views of
signoff-11) take an ideal edge at the pin, which is what the models assume,
so they are smaller by about that driver's delay.

The sign-off limits the spread of the port registers around their mean
arrival to 46.875 ps for ``clk`` and 93.75 ps for ``cfg_clk``. In the
sign-off of signoff-11 the 2,814 port registers of ``clk`` lie within
63.3 ps (SS), 51.0 ps (TT) and 44.4 ps (FF) of the mean, so the limit is
exceeded at SS and TT, and the clocks check is open. One register is over,
``u_datapath.u_copy.row_open``, which is clocked late (401.6 ps against a
mean of 338.2 ps at SS) and is the outermost at every corner. Its clock
passes three delay buffers that the useful-skew steps of the tree and
routing stages added (``clock_delay_44``, ``clock_delay_44_second`` and
``clock_delay_44_second_third``), where the routing stage's window of 30 ps
was judged on global routes. The 151 port registers of ``cfg_clk`` lie within 21.9 ps
of their mean. The clock slew at the register clock pins is at most
40.7 ps at TT, against a limit of 60 ps.

``cfg_clk`` is ``clk`` through one clock gate whose enable is the
``cfg_clken`` port, with no register in between. The top level drives
``cfg_clken`` high during the core cycle before each rising edge of its
533 MHz register clock, from a register on ``clk``, so that it reaches the
pin at most 470 ps after the block's mean clock arrival. ``cfg_clk`` then
rises on the same ``clk`` edges as the register clock. The register clock
must be divided from the same ``clk`` and be in phase with it, and the
AXI4-Lite master and the source of ``cfg_rst_n`` run on it. A register on
``cfg_clken`` at the top level would move the block's register edge one core
cycle later than the die's. ``cfg_clken`` must never be high in two
consecutive core cycles: the constraints time ``cfg_clk`` as ``clk`` divided
by two, and the AXI4-Lite budgets and the path from ``cfg_rst_n`` to the
ready outputs do not fit in one core cycle.

In scan shift, ``clk`` runs at 100 MHz with ``scan_en`` high. The gate of
``cfg_clk`` then passes the clock through its test enable, so ``cfg_clken``
may stay low.

Resets
------

Both resets are synchronous and active low, and enter without a register or
synchronizer, so each must meet its budget below like any data input.
Hold both low for at least eight core cycles with ``cfg_clken`` pulsing
after power-up, as the reset check of the block does.

``rst_n`` on its own resets the core. Every sequence, literal, output beat
and line read in progress is dropped, the line cache is emptied, the stream
position returns to 0, counters and error flags clear, and the core reloads
its copy of ``HIST_BASE`` and ``WINDOW_LOG2`` from the registers. The
decoders, the writer and the NoC port must share ``rst_n``, since a transfer
presented at the edge that samples ``rst_n`` low is void on both sides. The
AXI4-Lite port keeps working during a core reset.

``cfg_rst_n`` on its own resets the register file. Registers return to their
reset values and an access in progress is dropped without a response, while
the core keeps its configuration, counters and error flags. It is sampled by
``cfg_clk``, so it must stay low for at least two core cycles with
``cfg_clken`` pulsing. ``s_axil_awready``, ``s_axil_wready`` and
``s_axil_arready`` are gated by the raw ``cfg_rst_n``, which makes a path
from the ``cfg_rst_n`` pin to those outputs inside the block.

The AXI4-Lite master that faces the block must be reset by ``cfg_rst_n`` as
well. It must end every access that the reset interrupts with an error
response toward its own master and send no part of it after the reset, so
that no write data is ever paired with an address that the block accepted
before the reset, and no response is awaited from the block for it.

After either reset ends, the ports of that domain accept a transfer in the
first cycle of their clock.

Scan
----

Every flop is a scan flop, in 16 chains from ``scan_in[i]`` to
``scan_out[i]`` that the flow stitches by location after placement. The
traced netlist of signoff-11's database (``scan_chains.txt``) gives:

=========  ======  =========
Chains     Length  Inverting
=========  ======  =========
0 to 12    1,104   no
13 to 15   1,103   yes
=========  ======  =========

All 17,661 flops are in chains. Chains 13 to 15 pass an odd number of
inverters, so a bit leaves them inverted. The 2,095 clock gates and the 14
SRAM macros are in no chain, and the macros have no test access of their
own. The chains move with every new placement (in signoff-10's database the
inverting chains were 0 and 1, of 1,103 flops each, and in signoff-9's 14
and 15, of 1,101), so test patterns must be generated from the netlist of
the package in use.

Shift runs at 100 MHz with ``scan_en`` high. ``cfg_clken`` may be low, and
the resets do not disturb the shift, since they act through the flops' data
inputs. The shift simulation of the block holds both low. For capture,
``scan_en`` is low, and ``rst_n``, ``cfg_rst_n`` and ``cfg_clken`` act as in
functional mode, so the pattern generator treats them as ordinary inputs.
There is no other test pin.

The shift mode gives every input, ``scan_en`` included, 3,000 ps from the
mean arrival in the 10 ns cycle. It leaves ``scan_en`` free, so the paths
from ``scan_en`` to the scan-enable pins of the flops and of the clock
gates are timed against the shift clock, as at the change between shift and
capture, together with the shift paths through the scan inputs, the flops
behind clock gates included. The functional mode holds ``scan_en`` at 0 and
does not time it, so ``scan_en`` may change only while the clock runs at
the shift rate. Capture at the functional clock rate is not covered by
these constraints.

Timing at the boundary
----------------------

The constraints give each port a budget counted from the mean arrival of
its clock at the block's registers, with a minimum of 0 on every port, so a
partner may change its data at the block's mean clock edge. Every input is
driven by a ``BUFx4_ASAP7_75t_L``, every output drives 5 fF and the
``m_axi_*`` outputs 10 fF. Uncertainty is 28 ps for setup and 8 ps for hold.
Cells and nets carry 5% derates, early and late, and the SRAM macros 10%.

=========================================  ===========  =========
Ports                                      Clock        Budget ps
=========================================  ===========  =========
``seq_*``                                  ``clk``      330
``lit_*``                                  ``clk``      375
``out_*``, ``wr_*``                        ``clk``      420
``m_axi_*``                                ``clk``      470
``s_axil_*``                               ``cfg_clk``  845
``cfg_rst_n``                              ``cfg_clk``  470
``rst_n``, ``cfg_clken``, scan ports       ``clk``      470
every port in shift mode                   ``clk``      3000
=========================================  ===========  =========

An input budget is the time that the partner may take after the block's
mean clock edge, and an output budget the time that the partner needs before
the next one. ``fhc_func.sdc`` and ``fhc_shift.sdc`` hold these budgets with
the register nearest the mean as their reference pin, so they apply to the
block's own netlist and parasitics only. Like the committed constraints they
are in ps and fF and set no units, so they must be read by a timer whose
first Liberty file is an ASAP7 cell library.

The models carry one corner each and are read one corner to a timer run (or
scene), because with several corners loaded the fast model took the slow
corner's clock to output. Each has one cell, ``fhc``, with the outline as
its area, ``VDD`` and ``VSS`` as supply pins, no power data, and every arc
related to the ``clk`` pin. The pin's clock-tree paths give the block's
insertion delay, the input constraints are single values and the output
delays are tables over the load from 2.88 to 184 fF. The arcs count from the
pin, which the clock leaves about 315 ps before it reaches the registers at
SS, so input hold values reach 268 ps and most setup values are negative
there (views of signoff-11). A top-level tree that delivers ``clk`` early by the
insertion delay turns them back into the budgets above. The models include
the block's derates but no clock uncertainty, so the top level adds its own.
They are built with an ideal edge at each input, so they leave out the slew
of the top level's drivers, and the top level must keep its input slews close to
those of a ``BUFx4``. The port budgets are not in the models. The pins that
the interface fixes or ignores have no arcs: the constant outputs
``m_axi_araddr[5:0]``, ``m_axi_arlen``, ``m_axi_arsize``, ``m_axi_arburst``,
``s_axil_bresp`` and ``s_axil_rresp``, and the unread inputs
``s_axil_araddr[1:0]``, ``s_axil_awaddr[1:0]`` and ``wr_commit_pos[4:0]``.

The models cannot carry ``cfg_clk``, a clock made inside the block, so the
AXI4-Lite registers appear as registers on ``clk``, clocked at every core
edge. The top level restores the two-cycle relation with multicycle paths
between its register clock and the block's AXI4-Lite pins and ``cfg_rst_n``.
With the top level's own names for the instance and the two clocks, for
example::

   set inputs [get_pins -filter "direction == input" {u_fhc/s_axil_* u_fhc/cfg_rst_n}]
   set outputs [get_pins -filter "direction == output" u_fhc/s_axil_*]
   set_multicycle_path 2 -setup -end -from [get_clocks register_clock] -to $inputs
   set_multicycle_path 1 -hold -end -from [get_clocks register_clock] -to $inputs
   set_multicycle_path 2 -setup -start -from [get_clocks core_clock] -through $outputs -to [get_clocks register_clock]
   set_multicycle_path 1 -hold -start -from [get_clocks core_clock] -through $outputs -to [get_clocks register_clock]

The paths from ``cfg_rst_n`` to the three ready outputs are combinational
arcs in the model, timed from the register clock back to it, and need no
exception. The models are written in functional mode, with ``scan_en`` held
at 0, so ``scan_en`` has no arc. ``scan_in`` and ``scan_out`` do have arcs,
since the timer does not switch the flops' scan inputs off, but the shift
mode as a whole (``scan_en`` included) is timed flat, on ``fhc.v`` with the
SPEF and ``fhc_shift.sdc``.

Estimates and open items
------------------------

Every timing figure and model here is an estimate, because the SRAM macros
have a typical Liberty view only, used at every corner with a 10% derate.
The SRAM power views are the kit's estimates too. The macros' power is what
those views and the full-rate estimates of the sign-off configuration
state, so the power and drop figures are estimates as well.

signoff-11's verdict is ``SIGNOFF OPEN fhc (not signed off): 25 passed;
open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt,
levels, faults, record``. The three open checks are these:

==========  ====================================================================
Check       Sign-off of signoff-11
==========  ====================================================================
slack       Open. Setup -26.1 ps at SS on 38 of 39,451 endpoints in functional
            mode (TNS -0.371 ns), met at TT (+85.6 ps) and FF (+147.9 ps) and
            in shift mode (+2.44 ns at SS). Hold -7.4 ps at FF (53 endpoints
            in each mode), -5.0 ps at TT (10) and, on one endpoint, -0.4 ps at
            SS in functional mode and -1.0 ps in shift. Outputs meet setup
            (+38.3 ps at SS) and hold (+33.6 ps at FF) at every corner
clocks      Open. Port registers of ``clk`` within 63.3 ps of the mean at SS
            and 51.0 ps at TT, against 46.875 ps (see Clocks)
electrical  Open. 20 pins over the 320 ps slew limit at SS, 13 at TT and 23 at
            FF, in both modes (worst ``_146147__copy_27/SE``, 373.6 ps at FF).
            They are scan-enable pins of clock-gate copies, except 9 inputs of
            logic cells at SS (up to 327.8 ps). No capacitance miss
==========  ====================================================================

The other 25 checks pass, routing, LVS and static drop among them. In
signoff-9, the release layout, only slack (setup -18.5 ps at SS, hold
-11.4 ps at FF) and electrical (8 slew pins) were open.

Some of the misses are port paths. The worst setup paths at SS, the five
that the timing report lists, run from the input ``wr_commit_pos[6]``
through the restart's stale-commit select to
``u_control.u_fetch.commit_line_q`` (bits 7, 6, 16, 24 and 12), so the
budget of ``wr_commit_pos`` is short by up to 26.1 ps in signoff-11. The
starting points of the other 33 setup misses were not read. The one hold
miss at SS in each mode runs from ``scan_in[9]`` to the scan input of
``u_datapath.u_near_hist.slot_data[0][80]``. The five worst hold misses at
TT and at FF are scan connections between registers inside the block, the
worst into ``u_control.u_fetch.state_q[179]``, and whether any of the others
starts at a port was not read. One integration item is open beyond these:
the monitor's signals have no way out of the keep-out (see Keep-out for the
monitor).

Figures
-------

=========================================  ==============================================  ======================
Figure                                     Value                                           Source
=========================================  ==============================================  ======================
Sign-off verdict                           OPEN: slack, clocks, electrical                 sign-off of signoff-11
Outline                                    285.12 x 190.08 um                              views of signoff-11
Keep-out                                   x and y 104.048 to 124.048 um                   views of signoff-11
M9 straps                                  2.0 um every 7.2 um a net, 39 a net             views of signoff-11
Power, typical corner, workload            117.4 mW, 89.3 mW of it in the macros           sign-off of signoff-11
                                           (estimate)
Static drop                                VDD 2.12%, VSS 1.97% (estimate)                 sign-off of signoff-11
Mean clock arrival, sign-off               SS 338.2, TT 255.4, FF 208.5 ps                 sign-off of signoff-11
Mean clock arrival from the pin            SS 314.9, TT 241.3, FF 199.2 ps                 views of signoff-11
Port register spread from the mean         SS 63.3, TT 51.0, FF 44.4 ps                    sign-off of signoff-11
Clock slew at the registers                40.7 ps at TT                                   sign-off of signoff-11
Scan chains                                13 of 1,104 and 3 of 1,103 flops                views of signoff-11
Setup, hold                                -26.1 ps (SS), -7.4 ps (FF)                     sign-off of signoff-11
Pins over the slew limit                   20 at SS, 13 at TT, 23 at FF                    sign-off of signoff-11
=========================================  ==============================================  ======================

signoff-11 is the layout of the current RTL. It is ``make signoff`` on a
clean checkout of 5b5efc9. Its routing stage stopped once on GRT-0183 in
the first design repair and went on from that stage with the flow of
832e11d, and the sign-off ran again from the views with the configuration
of c42d602, which no longer lists ``wr_commit_pos[5]`` as unread. Its views
were written in that run from its final database, and read for these notes.
Its sign-off was then run once more on the same build with the
``signoff/pending`` of f861c47, which lists every miss, and the sign-off
figures in these notes are those of that run.
signoff-9 is ``make signoff`` on a clean checkout of fc919b0, the commit of
release 1.0, and its database remains the last released layout.
