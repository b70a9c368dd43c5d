Top routing, GDS and sign-off
=============================

The top (11,560 synthesized cells, 8 lanes from their routed views) was taken from placement through the tree of
``r03_top_clock.rst``, global and detailed routing on M2 to M7, fill, extraction and the GDS, and through whole
sign-off runs. The lanes' abstracts close M1 to M5 over each lane, so the top's wires cross the lanes on M6 and
M7 only; the top's grid lands its M6 straps on the lanes' M5 supply pins.

First run (commit 30e5c8d)
--------------------------

Detailed routing first left four markers: two north pins, ``ring_in[1]`` and ``ring_in[6]``, stood on M5 under a
VSS strap of the top's grid, which reaches the die's edge. The grid stage now moves a pin that a strap covers
along the edge to the nearest free track (0.288 um for both), and the route closed with no marker.

Sign-off then failed DRC and LVS on the same cause: the GDS placed the four north lanes (orientation MX) 90.18 um
too low, over the spine. The GDS writer reads LEF paths relative to the DEF's folder, missed the lane's abstract,
made an empty macro of it and flipped that about its own origin. It now takes absolute paths. Timing passed
(+15.4 ps setup at SS, +4.5 ps hold at FF) while the flow's own extraction read -7.1 ps at four west inputs.

.. code-block:: text

   fail gds/cells: 8 cells differ between the GDS and the database: g_lane[4].u_lane (qse_lane) is not at its
   place in the GDS, ... only the GDS has a qse_lane at 397.440 138.780 um and 3 more

Second run (commit 6973605)
---------------------------

The class broadcast now carries the 12 bits that the lanes read, and the lane passed sign-off on it. The top's
reserved port bits (``prc_data[108:80]``, ``prc_data[31:16]``, ``gw_data[45:0]``) and the strike field's top
bit are listed under ``[[allow]]`` with the interface's reasons, and the scan inputs of the lanes are held at
their RTL value for the equivalence checks, since in functional mode they reach only scan inputs of flops. The
crossing entry for the resets in shift mode matched no crossing and was dropped. Sign-off read +19.2 ps of setup
and +8.9 ps of hold, and passed DRC, LVS and levels.

Third run: the top's drop
-------------------------

Sign-off's own IR check cannot run at the top (below), so ``scripts/top_ir.tcl`` (``make ir-top``) stands in:
OpenROAD's analysis of the final DEF, fed along the M7 straps, with each lane drawing the 34.0 mW of its own
sign-off run at its supply pins. It read 2.02% against the top's 1.8%: each lane's current met its M5 pins at one
point, and the mesh's M6 straps, 10.8 um apart, left it a long way along one 0.12 um M5 strap. M6 straps at
2.7 um over each lane (a macro grid that also joins them to the M7 mesh) brought the drop to 1.00% (VDD) and
0.94% (VSS). The placement changed with the grid, and the rerun from the grid stage on is the one signed.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - Markers
   * - placement (ideal clock)
     - +100.2
     - 0
     - +1.9
     -
     -
   * - clock tree
     - +25.2
     - 0
     - +10.0
     -
     -
   * - global route
     - +31.8
     - 0
     - +10.3
     - 0 (4 edges over the adjusted capacity)
     -
   * - routed, own extraction
     - +46.3
     - 0
     - +9.4
     -
     - 0
   * - sign-off (SS / FF)
     - +51.7
     - 0
     - +9.2
     - 0
     - 0 outside the stock rules

Hold repair added about 4,800 cells over the tree and global-route stages (2,237 and 2,516), most of them
narrow paddings below the 10 ps margin; the cell area grew by 890 um2 from placement to routing. Each stage
took seconds: clock tree 21 s, global route 10 s, detailed route 6 s, finishing 34 s. A whole sign-off run took
about 25 minutes, most of it the DRC deck.

Sign-off's power and IR checks could not run: the locked limits give memory power (``[power.macro_mw]``) at
the top, where the memories are no macros of the layout but lie inside the lanes, and sign-off refuses that.
``make ir-top`` stands in for the IR check, and a pending row gives its figures. Sign-off ends OPEN on power,
IR and the two goals, all in ``signoff/pending``; the other 26 checks pass, among them DRC and LVS on the merged
GDS, clocks (the east port registers at 312 ps at SS, 11 ps from the mean; the west ones listed as offset) and
levels. The two workload goals (``requote_cycles`` 44 against 32, ``fill_to_quote_cycles`` 31 against 28) are
the RTL's.
