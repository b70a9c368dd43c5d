===========================
BENUE-QSE Integration Notes
===========================

BENUE-QSE is delivered as one hard block, ``qse_top``, which contains eight ``qse_lane`` partitions and 40 SRAM
macros. It uses the ASAP7 metals M1 to M7 and the supply nets ``VDD`` and ``VSS``. Two revisions ship. Revision A is
526.608 x 244.08 um, and revision B is the same block with 10 um ceded along the north edge, 526.608 x 234.08 um
(BENUE-QSE Specification, section Sizes and margins).
Both revisions have the same RTL, netlist function and lane database.

Each revision also ships with ECO 1 (``qse_top_eco1`` on revision A, ``qse_top_revb_eco1`` on revision B), which
adds the reconciliation counts at top registers 0x03 to 0x05 and reads version 16'h0002 at register 0x00
(BENUE-QSE Interface, section Counts). An ECO 1 part has the same outline, pins, ports, lane database and clock
reference as its base, within the 10 ps that the block's groups are held to, and differs from the base only in the
top's own cells and wires. Its views are built as the base's, into ``build/views_eco1`` and
``build/views_revb_eco1``, with ``doc/pins_timing_reva_eco1.rst`` and ``doc/pins_timing_revb_eco1.rst``.

Revision A also ships as a tape-out base with spare cells, ``qse_top_spares`` (revision A with ECO 1 built again
from synthesis, version 16'h0002), and with ECO 2 made on that base in metal alone, ``qse_top_eco2``. ECO 2 adds the
east quote hold at top register 0x06 and reads version 16'h0003 at register 0x00 (section ECO 2 and the spare cells
below). Both have revision A's outline, pins, ports and lane database, and differ from it only in the top's own
cells and wires. ``qse_top_eco2`` has exactly the cells of ``qse_top_spares``, in the same places. Its views are
built into ``build/views_eco2``, with ``doc/pins_timing_reva_eco2.rst``.

The six-lane derivative ``qse_top6`` is the same engine with six ``qse_lane`` partitions and 30 SRAM macros, on a
die of its own, 397.44 x 260.82 um. It has the RTL of ECO 2 at six lanes (version 16'h0003), the released lane
database and revision A's ports, and carries a spare pool as ``qse_top_spares`` does (section Six-lane derivative
below). Its views are built into ``build/views_top6``, with ``doc/pins_timing_top6.rst``.

The 1,100 MHz grade (``qse_top_1100`` with its lane ``qse_lane_1100``) is revision A with ECO 1 implemented again
with its core clock at 909 ps. It has revision A's outline, pins, ports and function, and its own lane database with
the 1,000 MHz lane's outline and pins. Its views are built into ``build/views_1100``, with
``doc/pins_timing_1100.rst`` (section The 1,100 MHz grade below).

Hand-off views
==============

Each revision, and each with ECO 1, is handed off with the views below.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - View
     - One per
     - Notes
   * - GDS
     - revision
     - Full layout of ``qse_top`` with its lanes. The kit has no layout for its ``fakeram`` and ``fakeregfile``
       macros, so they appear as empty cells of their LEF size.
   * - LEF
     - revision
     - Outline, pins and obstructions on M1 to M7.
   * - Liberty
     - corner
     - Timing model of ``qse_top`` at the slow corner (SS, 0.63 V, 100 C) and the fast corner (FF, 0.77 V, 0 C).
       Paths through the macros rest on their typical-only Liberty and are estimates.
   * - netlist
     - revision
     - Verilog of ``qse_top`` and ``qse_lane``, with the scan chains stitched.
   * - SPEF
     - corner
     - Parasitics of the routed top and of the lane.
   * - SDC
     - mode
     - Constraints for ``func`` and ``shift``.
   * - pin and timing summary
     - revision
     - Pin coordinates and layers, and the slack of every port path at each corner and mode.


Pins and keep-out
=================

The pins of each interface lie on one edge, as listed in BENUE-QSE Specification, section Floorplan and clocking.
The south edge has no signal pins. The block was timed in the environment below, with every input driven by a
``BUFx4_ASAP7_75t_R`` and every output loaded with 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 24 14 14 48

   * - Ports
     - Edge
     - Clock
     - Input and output delay (``func``)
   * - ``prc_valid``, ``prc_data``, ``prc_ready``
     - west
     - ``clk``
     - 650 ps
   * - ``gw_valid``, ``gw_data``, ``gw_ready``
     - east
     - ``clk``
     - 450 ps
   * - ``ring_in``, ``ring_out``
     - north
     - ``ring_clk``
     - 2.0 ns
   * - all other ports
     - west, east or north
     -
     - 40% of the clock period, in ``func`` and ``shift``

Pricing drives ``prc_data`` and ``prc_valid`` without a register and takes ``prc_ready`` without one, so the block
has them straight into and out of flops. The neighbours must not add logic on these paths beyond their budgets.

In revision A no west, east or clock pin lies within 12 um of the north edge, which keeps them at least 2 um clear
of the strip that revision B cedes. In revision B the north 10 um belong to the risk gate, and the block has no
cell, wire or pin there.


Clocks and resets
=================

``clk`` (1.0 GHz) enters at the west edge and ``ring_clk`` (250 MHz) at the north edge. They are asynchronous to
each other, and the block synchronizes everything that crosses between them. The ring needs ``clk`` at no less than
the ratio to ``ring_clk`` that BENUE-QSE Specification derives in section Sizes and margins. The clock sources are
assumed to add 30 ps setup and 8 ps hold uncertainty.

The block's clock reference is the mean insertion delay from the clock pin to its registers, over every register
of the domain, lanes included. The block is balanced so that the top's own registers, its port registers and each
lane's registers share that mean within 10 ps. The chip's tree must deliver the clock edge to ``clk`` so that this
mean meets the chip's own register mean, and the port budgets of the specification count from it.

Inside the block a feeder of three large buffers on widely spaced wires carries ``clk`` from the west pin to the
middle of the spine. There the top's tree starts, behind a root delay, and two buffers drive the lanes' clock pins,
one for each half of the die. Each lane adds its own insertion of about 212 ps at SS from its pin.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Clock pin
     - SS, 0.63 V, 100 C
     - FF
     - Measured by
   * - ``clk``, revision A
     - 416 ps
     - 270 ps
     - flat timing, r17
   * - ``clk``, revision B
     - 415 ps
     - 269 ps
     - flat timing, r17
   * - ``ring_clk``, revision A
     - 97 ps
     - 57 ps
     - sign-off, r17

Release 1.0 had 574 ps and 349 ps at ``clk`` (r10); the trees were rebuilt for release 1.1 (r13), and release
1.1 had 412 ps and 267 ps (r14).

``rst_n`` and ``ring_rst_n`` are active low and may be asserted and released asynchronously. Each must be held for
its minimum length and ``ring_in`` must stay idle around a reset, as BENUE-QSE Interface specifies in section
Resets. After ``rst_n`` the block clears its memories for 256 cycles and keeps ``prc_ready`` low until done, and the
risk gate must write the class ranges again before any strike is requoted.


Scan
====

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Port
     - Use
   * - ``scan_en``
     - 1 to shift, 0 in mission mode
   * - ``test_mode``
     - 1 in test, 0 in mission mode. With ``scan_en`` it holds every clock gate open.
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - chains 0 to 15, ``clk`` domain, each passing through one lane chain and a share of the top's own ``clk``
       flops (3,355 flops each with the lanes of r09)
   * - ``scan_in[16]``, ``scan_out[16]``
     - chain 16, ``ring_clk`` domain, the 140 ``ring_clk`` flops of the ring head

In shift mode both ``scan_en`` and ``test_mode`` are 1, and both clocks run at 100 MHz from their pins. Every flop
of the block is a scan flop on a chain of its own clock domain. The chains are stitched by location after
placement and again in the order of the clock tree once it is built. In mission mode ``scan_en`` and
``test_mode`` must be tied to 0.


Power
=====

The block's supply pins are its ``VDD`` and ``VSS`` stripes on M7. The top grid on M6 and M7 reaches the lanes on
their M5 supply pins. The static IR drop inside the block is at most 3% of the supply, 1.2% in the lanes and 1.8% in
the top, measured from the M7 stripes, so the drop of the chip grid to those stripes adds to it. Each SRAM is
assumed to draw 2 mW (80 mW for all 40). The power of the logic comes from the workload activity at sign-off.


Reading the ring
================

The risk gate sends frames on ``ring_in`` and receives them back on ``ring_out`` in the same order. A frame is a
header, an address and its data bytes, most significant first, followed by at least five idle bytes (0x00). A
write comes back unchanged as its acknowledgement, and a read comes back with the data filled in. A frame with the
reserved op 3 is dropped and returns no echo. Formats and registers are given in BENUE-QSE Interface, section
Ring.

.. list-table:: Example frames (``x`` is any byte)
   :header-rows: 1
   :widths: 34 32 34

   * - Access
     - Sent
     - Returned data
   * - engine ready (top register 2)
     - B8 02 x x x x
     - 00 00 00 01 once every lane is ready
   * - refused count (top register 1)
     - B8 01 x x x x
     - 00 00, then the count
   * - clear the refused count
     - 78 01 00 00 00 00
     - unchanged
   * - set the east quote hold (ECO 2, top register 6)
     - 78 06 00 00 00 01
     - unchanged
   * - east quote hold and port quiet (ECO 2)
     - B8 06 x x x x
     - 00 00 00, then {6'd0, quiet, hold}
   * - exposure of class 5, first part
     - B8 94 x x x x
     - D[5][47:16], and a snapshot is taken
   * - exposure of class 5, second and third parts
     - B8 95 x x x x, then B8 96 x x x x
     - {D[15:0], V[47:32]}, then V[31:0]
   * - curve row of class 3, expiry 1, to every lane
     - 4F 07 and 32 data bytes
     - unchanged
   * - class range of class 7 in lane 2
     - 62 07 01 first split last
     - unchanged
   * - lane number of lane 5
     - B5 00 x x x x
     - 00 00 00 05

A full 96-bit exposure of a class is read with its three registers in the order shown, with no other exposure read
between them. D is then the first word followed by the upper half of the second, and V the lower half of the second
followed by the third. The echo of a frame starts about 15 ``ring_clk`` cycles after its header (estimate). A
frame whose echo does not come back, or during whose echo the risk gate asserted a reset, was cut by the reset.
It is discarded and sent again.

A table write starts no requote. The curve, fee and class range rows of a class are written before traffic for that
class, or followed by an update of the class, so that its quotes use them.


Revision B
==========

Revision B changes only the top's layout. The north row of lanes moves 10 um south, and the die loses the north
10 um. The pins ``ring_clk``, ``ring_rst_n``, ``ring_in[7:0]`` and ``ring_out[7:0]`` move 10 um south at unchanged
x positions. Every west, east and south pin keeps its coordinates, and a script compares them with revision A. The
views, port budgets and timing environment are the same as in revision A.

Revision B is made from revision A's final database rather than from the RTL, so that a rebuild of revision A is
left unchanged by it. Its sign-off configuration holds the same limits, modes, macros and crossings as revision A's,
and compares its final layout with revision A's: the ports, the logic up to buffers and cell sizes, and the edge
and order of every pin must be unchanged.

.. list-table:: Differences between the revisions
   :header-rows: 1
   :widths: 24 38 38

   * - Item
     - Revision A
     - Revision B
   * - die
     - as floorplanned
     - the same width, 10 um lower
   * - south row of lanes
     - as floorplanned
     - unchanged
   * - north row of lanes
     - as floorplanned
     - 10 um south, at unchanged x
   * - spine between the rows
     - as floorplanned
     - 10 um narrower
   * - ring pins
     - north edge
     - 10 um south, at unchanged x
   * - west, east and south pins
     - as placed
     - unchanged
   * - lane database
     - frozen
     - the same
   * - top netlist
     - synthesized, scan stitched
     - the same logic, buffers and sizes changed by repair
   * - top placement and routing
     - full flow
     - cells placed again in the narrower spine, routed again
   * - clock tree
     - built at the top's clock tree stage
     - the same tree, its nets buffered again where placement stretched them
   * - power grid
     - built on the outline
     - built again on the new outline, with the same layers and pitches
   * - sign-off configuration
     - ``signoff/qse_top.toml``
     - ``signoff/qse_top_revb.toml``, with a ``[frozen]`` table
   * - layout and views
     - ``build/qse_top``, ``build/views``
     - ``build/qse_top_revb``, ``build/views_revb``


The 1,100 MHz grade
===================

``qse_top_1100`` is revision A with ECO 1 built again at 1,100 MHz, with eight ``qse_lane_1100`` lanes. Its outline,
pins, layers, supplies, scan ports and ring are those of revision A, and the pin check finds its pins and the
lane's equal to the 1,000 MHz layouts'. Only the figures below differ.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1,000 MHz (revision A with ECO 1)
     - 1,100 MHz
   * - ``clk`` period
     - 1.0 ns
     - 0.909 ns
   * - west input and ``prc_ready`` budget
     - 650 ps
     - 591 ps
   * - east budget
     - 450 ps
     - 410 ps
   * - monitor and test ports
     - 400 ps
     - 364 ps
   * - ring ports
     - 2.0 ns at 250 MHz
     - 2.0 ns at 250 MHz
   * - clock reference at ``clk``, SS and FF
     - 416 ps and 270 ps
     - 417 ps and 267 ps
   * - lane insertion from its pin, SS
     - about 212 ps
     - 199 to 215 ps by the pin's slew (0 to 80 ps)
   * - SLVT cells, top and lane
     - none
     - 18.4% and 7.9% of the logic cells, 9.2% over the chip
   * - workload power, top with its lanes
     - 276.75 mW
     - 305.41 mW
   * - static IR drop, lane and top added
     - VDD 1.17%, VSS 1.36%
     - VDD 1.29%, VSS 1.50%

The clock reference is the mean insertion over every register of the domain, as for revision A, and every group of
the grade sits within 6.1 ps of it at SS and 3.7 ps at FF (flat timing of release 1.10, runs/r38). The 1,000 MHz
column is release 1.4's (runs/r23). The 1,100 MHz column is release 1.10's (runs/r38), but for the lane insertion,
which is release 1.4's lane views' (runs/r23). The ports' budgets count from the reference. Inside the block, the
lane's own port budgets are derived again for the grade (BENUE-QSE Specification, section Lane budgets); they concern only the lane's hand-off views. Each SRAM is taken at 2.2 mW at
1,100 MHz. The power is the workload's at 909 ps, with the
memories at that figure, and rests on their typical-only Liberty, so it is an estimate. The grade's views are in
``build/views_1100`` (``make views-1100``), with the pin and timing summary in ``doc/pins_timing_1100.rst``.

The grade's views keep the names of the 1,000 MHz views. Its lane is the cell ``qse_lane`` and its top the cell
``qse_top`` in every view (LEF macro, Liberty cell, netlist module and GDS structure). The grade is built from the
same RTL, and a lane of another name would change the netlist, DEF and sign-off of its top. The 1,000 MHz lane is in
``build/views``, ``build/views_revb``, ``build/views_eco1`` and ``build/views_revb_eco1``, and inside each
``qse_top.gds`` there. The grade's lane is in ``build/views_1100`` and inside its ``qse_top.gds``. The views of the
two grades must not be read into one library or merged into one GDS stream. Two cells of one name with different
layouts and timing would collide there, and the one read later silently replaces the other, so a top could be timed
or streamed with the wrong lane.

ECO 2 and the spare cells
=========================

ECO 2 lets the risk gate pause the engine's quotes at the east port, for an exchange halt, without taking
``gw_ready`` from the gateway. A write of 1 to top register 0x06 sets the hold, and a write of 0 clears it. While it
is set, no new quote is offered. A quote already offered stays until it is transferred, and the quotes behind it
wait in the engine as behind a stalled port, to leave in the same order and with the same content once the hold is
cleared. A read of 0x06 returns the hold in bit 0 and, in bit 1, whether the port is quiet (the hold set and
``gw_valid`` low), so the risk gate knows when the gateway holds every quote that the engine offered. ``rst_n``
clears the hold, and ``ring_rst_n`` alone keeps it. The cycles are given in BENUE-QSE Interface, section Quote hold.
Register 0x00 reads version 16'h0003 in an ECO 2 part.

``qse_top_spares`` carries a pool of 787 spare cells in 25 clusters along the spine and in the ring head's region, for
the next change in metal alone (BENUE-QSE Specification, section Spare cells and ECO 2). Their inputs are tied low
and their outputs open, and the 32 spare flops are clocked and on the scan chains. ECO 2 uses 87 of them. The table
gives each cluster's place and what it has left after ECO 2 (``scripts/spare_use.py`` on the two final layouts of
runs/r37; the left counts leave out the input ties).

.. list-table::
   :header-rows: 1
   :widths: 12 22 14 52

   * - Cluster
     - Centre (x, y in um)
     - Left after ECO 2
     - Kinds used by ECO 2
   * - w0 to w3
     - 20 to 140, y = 108 and 135
     - 30 each
     - none
   * - c0, c1, c2
     - (180, 108), (215, 135), (245, 108)
     - 29 each
     - one INVx3 each
   * - c3, c5, c4
     - (250, 135), (270, 118), (280, 135)
     - 17, 11, 10
     - NAND2 (3), NAND3, NOR2 (2) and an inverter in c3; in c5 and c4 every NAND2, NAND3, NOR2, NOR3, AOI21,
       OAI21 and INVx1, and the OAI22 of c4
   * - r0, r1
     - (263, 175), (263, 238)
     - 30 each
     - none
   * - a0, m0
     - (300, 108), (320, 104)
     - 15, 24
     - both scan flops and 13 gates in a0; none in m0
   * - a2, a3
     - (335, 135), (345, 108)
     - 29, 24
     - one INVx3 (a2)
   * - g0, g1, g2
     - (297.4, 134.5), (306.8, 118.0), (313.6, 118.1)
     - 10, 13, 15
     - in g0 and g1 every NAND2, NOR3, AOI21, OAI21, OAI22 and INVx1, g0's NAND3 and NOR2 and one NOR2 of g1; in g2
       the AND2 in front of the output gate's enable, the AOI21, OAI21, NAND3, INVx1, a NAND2 and a NOR2
   * - e0 to e5
     - 375 to 515
     - 30 each (e4 24)
     - none

Every full cluster has its two scan flops, hold delay cells and buffers left, except a0, whose flops ECO 2 took.
Of every kind at least 11 are left, and of the flops 30. The next change at the ring master or the merge finds its
NAND, NOR and inverters in c0 to c3, r0, r1, a2 and a3, some 20 to 50 um further than ECO 2's were. g1's NAND3,
which ECO 2 passed by, is left.

Six-lane derivative
===================

``qse_top6`` serves a chip that needs three quarters of the engine: six lanes of 256 strikes, strikes 0 to 1,535,
and at most six strikes requoted a cycle. A 256-strike class is requoted in 43 cycles (43 ns) where the eight-lane
block takes 32. Every port, register and rule of BENUE-QSE Interface holds with ``LANES`` = 6, and register 0x00
reads {8'd0, 8'd6, 16'h0003} (BENUE-QSE Interface, section Registers). The block cedes no north strip.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - ``qse_top6``
     - revision A
   * - outline
     - 397.44 x 260.82 um, 103,660 um\ :sup:`2`, 1.52:1
     - 526.608 x 244.08 um, 128,535 um\ :sup:`2`
   * - lanes and SRAMs
     - 6 and 30
     - 8 and 40
   * - west pins
     - the same coordinates
     -
   * - east pins
     - the same heights, on the east edge at x = 397.44 um
     - x = 526.608 um
   * - ring pins
     - the same order and pitch, 64.8 um west and 16.74 um north of revision A's, at the middle of the north edge
     -
   * - ``clk`` reference, SS and FF
     - 390 ps and 248 ps
     - 416 ps and 270 ps
   * - ``ring_clk`` insertion, SS and FF
     - 85 ps and 49 ps
     - 97 ps and 57 ps
   * - workload power at TT (estimate)
     - 208.3 mW, of which 204.9 mW in the lanes
     - 276.6 mW
   * - static drop, top and with the lane
     - VDD 0.530% and 1.172%, VSS 0.826% and 1.496%
     - VDD 0.530% and 1.172%, VSS 0.695% and 1.365%

The pins are those of revision A, with the same names, layers and sizes. The west pins keep revision A's
coordinates, the east pins their heights, and the ring pins their order and pitch, so a pricing block and a
gateway laid out for revision A connect unchanged, and the risk gate's ring moves as one group. The pin plan is
``flow/qse_top6.pins.def``, and the full pin list is in ``doc/pins_timing_top6.rst``.

The clock is built as in revision A, with its own reference. The chip's tree must deliver ``clk`` so that the
block's register mean, 390 ps after the pin at SS and 248 ps at FF, meets the chip's own mean, and the port budgets
count from it. The port registers lie within 5 ps of it at both corners. The grid and its supply pins are those of
revision A on the smaller die, and each lane is taken at its own 34.15 mW. The 16 scan chains on ``clk`` are
3,035 or 3,036 flops where they hold a lane (chains 0 to 2, 4 to 6, 8 to 10 and 12 to 14) and about 1,260
where they hold the top's flops (chains 3, 7, 11 and 15), 30.4 us a load at 100 MHz. The chain on ``ring_clk``
holds 140 flops.

The spare pool has 618 cells in 15 full and 4 logic clusters, with 30 spare flops on chains 3, 7, 11 and 15, for
a change in metal alone (BENUE-QSE Specification, section Six-lane derivative). None is used.

Rebuilding the views
====================

The views are built from the final databases and are never committed. ``make views`` builds both revisions, and
runs the flow of either revision first where its inputs have changed. Each Liberty model and its
SPEF are written in a session of their own, with only that corner loaded, so that each model carries its own
corner's clock-to-output. The models are written from the functional constraints without their driving cells and
case analysis, so that the clock port's driver is not counted into every arc and the scan pins keep their arcs.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - Builds
   * - ``make top-finish``
     - revision A's layout and GDS in ``build/qse_top``
   * - ``make revb``
     - revision B's layout and GDS in ``build/qse_top_revb``, then its pin and floorplan checks
   * - ``make views``
     - the views of both revisions in ``build/views`` and ``build/views_revb``, of both ECO revisions, and of the
       1,100 MHz grade in ``build/views_1100``
   * - ``make grade1100``
     - the grade's lane and top in ``build/qse_lane_1100`` and ``build/qse_top_1100``
   * - ``make top6``, ``make views-top6``, ``make summary-top6``
     - the six-lane derivative's layout and GDS in ``build/qse_top6``, its views in ``build/views_top6``, and its
       pin and timing summary
   * - ``make signoff-top``, ``make signoff-revb``, ``make signoff-top6-design``
     - the sign-off run of each revision and of the derivative
   * - ``make check-pins``
     - the comparison of revision B's pins with revision A's
   * - ``make summary``
     - the pin and timing summary of each revision, from its final layout and its sign-off run

Each views folder holds the files below. The lane's views are the same in both revisions.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - File
     - Contents
   * - ``qse_top.gds``, ``qse_lane.gds``
     - layout
   * - ``qse_top.lef``, ``qse_lane.lef``
     - abstract, written from the slow corner's session
   * - ``qse_top_CORNER.lib``, ``qse_lane_CORNER.lib``
     - timing model at the slow, typical and fast corner
   * - ``qse_top_CORNER.spef``, ``qse_lane_CORNER.spef``
     - parasitics extracted from the final layout, one file a corner
   * - ``qse_top.v``, ``qse_lane.v``
     - netlist without the physical cells (taps, fillers, decaps)
   * - ``qse_top.MODE.sdc``, ``qse_lane.MODE.sdc``
     - constraints of ``func`` and ``shift``, with the clocks propagated
