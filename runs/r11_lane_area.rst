================================
r11: the lane's synthesized area
================================

The lane's outline was frozen with the RTL at commit 6973605 and sized for 54.0% of the core (119.232 x 89.1 um,
10,623.6 um2): 2,827.7 um2 of synthesized cells and 2,907.9 um2 of memories. At release 1.0 (commit 9166834) the
final floorplan check reads 56.1%, outside the band of 53 to 55% that ``flow/qse_lane.final.json`` sets. This run
finds where the area went and brings the synthesized figure back into the band with the outline unchanged. The
band holds a synthesized cell area between 2,722.6 and 2,935.1 um2.

Breakdown
=========

Both netlists come from ``tools/synth.tcl`` with ``constraints/qse_lane.func.sdc`` as they stand at 1.0. The
freeze build reads the RTL of 6973605, written out of git into a scratch folder of the build. Its netlist holds
no ``mon_*`` ports, so the one SDC line that names them matches nothing there and is skipped with a warning.

The netlist is flat, so the area is summed by instance path (``scripts/lane_area.py``). Registers, clock gates
and memory wrapper registers carry the path of their module. The unnamed logic cells go to the units whose
registers or output ports they feed, traced forward through other logic cells, and a cell that feeds several
units is split evenly among them. Areas are LEF outlines, as the floorplan check counts them. The rounding unit
is the tick rounding of the requote pipe (``round4`` to ``round7``, ``quote8`` and the logic in front of
``quote8``). The R14/R15 row holds the registers that the priority queue, the head-lane bit and the monitor
port added (the queue's entries 1 to 8, its pointers and removal index, ``fresh``, ``first_due``, the head bit
of the range table, ``prio_credit``, ``unmoved_return``, ``pass_at_first`` and the monitor stages) with the logic
that feeds them.

.. list-table::
   :header-rows: 1

   * - Unit
     - Freeze cells
     - Freeze um2
     - 1.0 cells
     - 1.0 um2
     - Change um2
   * - exposure update
     - 4,009
     - 602.3
     - 4,002
     - 602.6
     - +0.3
   * - requote scheduler
     - 2,799
     - 642.5
     - 2,689
     - 630.0
     - -12.5
   * - requote pipe
     - 2,921
     - 435.8
     - 2,918
     - 435.3
     - -0.5
   * - rounding
     - 295
     - 39.4
     - 295
     - 39.1
     - -0.3
   * - output fifo
     - 3,225
     - 663.9
     - 3,295
     - 682.0
     - +18.1
   * - ring node
     - 1,341
     - 201.7
     - 1,271
     - 197.0
     - -4.7
   * - R14/R15 additions
     - 0
     - 0.0
     - 1,180
     - 217.0
     - +217.0
   * - memory wrappers
     - 1,567
     - 211.3
     - 1,555
     - 211.0
     - -0.3
   * - clock gates
     - 97
     - 25.5
     - 106
     - 27.8
     - +2.3
   * - walker and lane top
     - 40
     - 5.4
     - 39
     - 5.4
     - 0.0
   * - total
     - 16,295
     - 2,827.7
     - 17,350
     - 3,047.2
     - +219.5

The freeze build gives the frozen figure exactly. Nearly all of the growth is the R14/R15 additions: 505
registers (147.3 um2, of which 105.0 um2 are the eight new queue entries of 45 bits) and 69.7 um2 of logic. The
output fifo gained 18 um2 for the nine-way read of the queue in front of the ``qt_*`` registers, and the nine
queue clock gates add 2.3 um2. The scheduler's older control lost 12.5 um2 where the R14 rework replaced it.
The floorplan check counts 3,047.0 um2 for 1.0 because its netlist reading skips the one register whose name
holds a ``$`` without an escape (``reset$_DFF_P_``, 0.29 um2).

Registers take 1,770.4 um2 of the 1.0 netlist and logic 1,276.8 um2. The registers are kept as the RTL writes
them, so only the logic can give area back.

Placed additions of 1.0
=======================

The final DEF of the release build (``build/qse_lane/9_final.def``) compared cell by cell with its synthesized
netlist, by ``scripts/lane_area.py --placed``. A synthesized cell that changed from ``DFFHQN`` to ``SDFH`` counts
as the scan swap, other changed masters as resized by repair. New cells are sorted by the names that the stages
give them (``clkbuf_*`` clock tree, ``hold*`` hold repair, ``rebuffer*``, ``input*``, ``output*`` and
``load_slew*`` repair buffers, ``remap*`` repair remapping). Taps and fill are outside the placed area.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
     - Area (um2)
   * - synthesized
     - 17,350
     - 3,047.2
   * - scan swap, ``DFFHQN`` to ``SDFH``
     - 6,071 swapped
     - +446.0
   * - resized by repair
     - 1,656 resized
     - +9.1
   * - removed by repair
     - -144
     - -13.4
   * - clock tree
     - +465
     - +85.7
   * - hold cells
     - +2,121
     - +178.4
   * - repair buffers
     - +1,092
     - +98.9
   * - repair remapping
     - +197
     - +20.7
   * - ties
     - +37
     - +1.6
   * - placed
     - 21,118
     - 3,874.2
   * - taps and edge cells, excluded
     - 1,085
     - 31.6
   * - fill and decaps, excluded
     - 25,007
     - 3,325.7

By stage the placed area is 3,489.8 um2 after the scan swap (``2_scan.def``), 3,568.2 after global placement,
3,606.3 after detailed placement, 3,823.6 after the clock tree and 3,874.2 after global routing, where it stays.
The scan swap alone is 442.6 um2, and the 3.4 um2 more of the table come from flops that repair later sized up.

Recovery
========

Each attempt changes ``tools/synth.tcl`` alone and runs ``make lane-cts THREADS=4`` from synthesis. The placed
figures are those of ``6_cts.def`` (taps excluded), the slacks those of ``reports/cts_wns.rpt`` (setup at the slow
corner, hold at the fast one).

.. list-table::
   :header-rows: 1

   * - Attempt
     - Synthesis settings
     - Synthesized um2
     - Core
     - Placed cells
     - Placed um2
     - Setup / hold (ps)
   * - 0, release
     - as at 1.0
     - 3,047.2
     - 56.1%
     - 20,582
     - 3,823.6
     - +30.8 / +9.9
   * - 1
     - high effort, hand-written arithmetic and logic rebuilt
     - 3,030.2
     - 55.9%
     - 20,494
     - 3,809.0
     - +40.6 / +9.6
   * - 2
     - as 1, with the area goal at the highest effort
     - 3,023.2
     - 55.8%
     - 20,139
     - 3,813.2
     - +44.5 / +10.0
   * - 3
     - as 2, with the half-size cells allowed in the lane
     - 2,829.1
     - 54.0%
     - 21,633
     - 3,686.0
     - +50.9 / +9.7
   * - 4
     - as 3, without the rebuild
     - 2,856.8
     - 54.3%
     - 22,662
     - 3,740.4
     - +53.4 / +10.0

Attempts 1 and 2 miss the band. Further synthesis-only builds show why no setting of this kind can reach it. With
the clock taken away, under the area goal and at high effort, the synthesized cells still come to 2,967.7 um2
(55.3%), because the registers stay as written and the flow keeps the half-size cells out. Letting synthesis join or
drop the 93 registers that are equal or constant (the fee memory's input registers, which repeat the curve memory's,
the register files' read addresses, and constant bits of the multipliers and of the requote pipe) gives 2,994.9 um2
at the clock and 2,937.6 um2 without one, still above the band, and the register-by-register sign-off checks need
those registers. Keeping units apart in synthesis gave the same area as the flat build. Per-unit area settings are
not offered by the synthesis tool, and no RTL change was made, since the growth is registers that carry the R14/R15
function.

Attempt 3 takes the half-size cells (``*xp*``) into the lane's synthesis. They are kept out of the flow because they
crowd the pins, so the layout was taken through routing to judge that. Half-size cells stay barred in repair and at
the top, and the area build and the rebuild of attempts 2 and 3 apply to the lane alone, so the top's synthesis is
as at 1.0. The logic of every unit shrinks, the exposure update most (402.8 to 338.9 um2 of logic and gates), while
the registers stay as they were.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release
     - Attempt 3
   * - synthesized cells, floorplan check
     - 3,047.0 um2, 56.1%
     - 2,828.8 um2, 54.0%
   * - placed cells after routing
     - 21,118
     - 22,244
   * - placed area after routing
     - 3,874.2 um2
     - 3,735.2 um2
   * - final cells and macros over the core
     - 63.8%
     - 62.5%
   * - hold cells after routing
     - 2,121, 178.4 um2
     - 2,838, 225.2 um2
   * - setup / hold slack, flow's final report
     - +43.2 / +8.7 ps
     - +54.7 / +9.4 ps
   * - global routing congestion, edges over capacity
     - 25
     - 26
   * - detailed routing violations
     - 0
     - 0
   * - low-threshold share of the cells
     - 11.9%
     - 8.6%

The placed area falls by 139 um2, but the lane holds 1,126 more cells, most of them hold cells: hold repair adds 717
cells more than at 1.0.

``make lane-finish THREADS=4`` routed the lane with no violations and a wire length of 168,879 um against
172,177. The floorplan check of ``flow/qse_lane.final.json`` passes on the routed lane::

   density: final cells and macros 62.5% of the core
   utilization: synthesized cells 2828.8 um2 and macros 2907.9 um2 are 54.0% of the core
   check_floorplan: build/qse_lane/9_final.def: PASS, 0 faults

The row ``check_final_lane_utilization`` of ``signoff/pending`` no longer fails with this lane. The top's part of
``make check-final`` was not run, since the top was not rebuilt.

``make lane-equiv THREADS=4`` proves the placed netlist of attempt 3, with its scan chains, equal to the RTL
(exit 0). The sign-off command's slack and electrical checks pass on the routed lane and its views::

   PASS  electrical   13 of 13 items passed, 128 s
   PASS  slack        36 of 36 items passed, 128 s
   figures: period_ns=1 setup_slack_ns=0.066911 hold_slack_ns=0.004587

The sign-off setup slack at the slow corner rises from +53.7 to +66.9 ps, and the hold slack at the fast corner
falls from +8.0 to +4.6 ps.

Attempt 4 leaves the hand-written arithmetic as written, at 27.7 um2 more synthesized area and 54.4 um2 more placed
area after the clock tree.

Taken into the flow
===================

The flow takes attempt 4: the lane's synthesis maps for area with the half-size cells (``LANE_SYNTH`` in
``flow/qse_lane.mk``), and the hand-written arithmetic stays as written, so that the sign-off command's
register-by-register checks and the equivalence job keep proving the multipliers as before. With the wire values
of the correlation run (runs/r12_rc_correlation) the rebuilt lane reads, in ``make check-final``::

   vt level: 23020 cells, SL 0.0%, L 10.7%, R 89.3%
   density: final cells and macros 62.9% of the core
   utilization: synthesized cells 2856.5 um2 and macros 2907.9 um2 are 54.3% of the core

The release 1.1 run (runs/r14_release) signs the lane off with these figures: setup +57.1 ps at SS (+53.7 at
1.0), hold +8.6 ps at FF (+8.0), mutants 29 of 30 and 18 of 20, and ``make check-final`` passes. Synthesis gives
18,229 cells (17,350 at 1.0) and the routed lane holds 23,020 placed cells (21,118 at 1.0). The
placed density falls from 63.8% to 62.9%, while the count of cells rises by 1,902, most of them hold buffers in
front of the faster half-size cells. The block's placed count is 210,276, against the planned 188,000 (195,823 at
1.0); the lane count stays at eight, which the requote span target and the architecture's partitioning name.

Placed additions of the release 1.1 lane, by ``scripts/lane_area.py --placed`` on its ``9_final.def``::

   synthesized cells 18,229, 2,856.8 um2
   scan swap              +6,071 cells     +444.2 um2
   resized by repair      +2,064 cells      +17.2 um2
   removed by repair        -100 cells       -9.2 um2
   ties                      +37 cells       +1.6 um2
   clock tree               +422 cells      +83.4 um2
   hold cells             +2,946 cells     +244.8 um2
   repair buffers         +1,118 cells      +97.6 um2
   repair remapping         +368 cells      +34.3 um2
   final cells 23,020, 3,770.8 um2

The placed cells cover 103 um2 less than at 1.0 (3,874.2 um2); hold cells take 825 cells and 66 um2 more.

Open
====

- The lane holds more hold buffers than at 1.0 for less area; their leakage was not compared.
- The flow's list of barred cells still bars half-size cells in repair and at the top; only the lane's synthesis
  takes them.
