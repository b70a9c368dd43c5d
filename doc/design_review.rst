=======================
BENUE-QSE Design Review
=======================

The plan was reviewed before design work, from the requirements and the plan alone, by working concrete cases
through it and recomputing its budgets. Rows R1 to R11 are the faults found then. A second review of the revised
plan found the faults in rows V1 to V5. The first full pass through sign-off showed the faults in rows R10a to
R16, which correct the plan's clocking, figures, power limits and outline. Rows E1 to E12 are the review of ECO 1,
rows G1 to G9 the review of the 1,100 MHz grade, rows S1 to S8 the review of the spare base and ECO 2, and rows
D1 to D12 the review of the six-lane derivative.
Every fix is part of BENUE-QSE Specification and BENUE-QSE Interface.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 35 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A theo update to lane 0 is followed by fills to lanes 0 and 1 in the next two cycles. The theo update holds
       the lane 0 theo RAM for two cycles, so both fills' exposure changes reach the accumulator in one cycle and
       one of them is lost.
     - high
     - The lane update port has no ready and a fixed six-cycle latency. The steering holds the next transaction
       for a lane for one cycle after a theo update to it, so changes arrive in steering order, one per cycle.
     - ``r1_busy``
   * - R2
     - Back-to-back fills on a 16-strike class issue a strike again before its previous quote is written, so the
       compare uses a stale quote and either drops a move or repeats a quote.
     - high
     - The compare takes the newest quote of the strike still in the pipe ahead of the register file.
     - ``small_class``
   * - R3
     - With newest-first preemption, a stream of theo updates on class A keeps preempting, and a fill on class C
       gets one strike per lane requoted for about 290 cycles.
     - high
     - Pending classes are served round-robin with one full pass each, and a broadcast preempts with the class's
       first strike only.
     - ``preempt``, ``workload``
   * - R4
     - One class update moves 256 quotes while the east port sends one per cycle. The 16-entry lane FIFOs fill, a
       later fill's first quote waits about 150 cycles, and the 32-cycle requote fails.
     - high
     - Lane FIFOs of 32 entries and a priority entry per lane, served first with the per-strike order kept. The
       28-cycle limit applies at the compare stage. The testbench bounds it from above by measuring at the east
       port and subtracting the fixed cycles from the compare stage to ``gw_valid``, and the east-port latency is
       bounded on an idle engine.
     - ``workload``, with its idle-engine east latency
   * - R5
     - Class A is preempted by class B. When A resumes, the lane holds only B's exposure, so A's remaining strikes
       get B's skew and width.
     - medium
     - Each lane keeps a 32-entry class exposure table, written by every broadcast.
     - ``preempt``
   * - R6
     - ``rst_n`` in mid-traffic clears the accumulators but keeps every position, so exposure no longer matches
       the positions. After power-up the first fill reads an undefined position.
     - high
     - After ``rst_n`` a walker in each lane clears the theo rows and positions and invalidates the last quotes,
       and ``prc_ready`` stays low until it has finished.
     - ``core_reset``
   * - R7
     - ``ring_rst_n`` alone while the ring FIFO holds entries makes its write pointer jump. The core side sees
       eleven phantom entries and can write a stale row into a curve or fee RAM.
     - high
     - Both resets are synchronized into both domains of the ring head, and either one clears both FIFOs and holds
       both sides idle until both have ended.
     - ``ring_reset``
   * - R8
     - At ``LANES`` = 6, lane selection by ``strike[2:0]`` sends a quarter of the strikes to lanes that do not
       exist.
     - medium
     - The lane is strike mod ``LANES`` and the index strike div ``LANES``. Strikes at or above 256 x ``LANES``
       are refused and counted. Rows of three or four lanes are used at 6 or 7 lanes.
     - ``refuse``, the ``LANES`` = 6 and 7 runs
   * - R9
     - The curve RAM is addressed by class and expiry, but the expiry comes from the theo RAM, so the curve read
       waits two cycles and the latency reserve shrinks.
     - medium
     - The strikes of a class are numbered in expiry order and the class range table holds the split, so the theo
       and curve reads issue together.
     - ``workload``
   * - R10
     - ``prc_ready`` has 320 ps inside the block. A clock tree balanced to the far lanes gives over 300 ps of
       latency before the clock-to-output delay and misses by about 100 ps.
     - medium
     - The west port flops sit on a short clock tap (at most 150 ps at the slow corner), the east port flops below
       380 ps, with a hold budget at the fast corner.
     - sign-off timing of the port paths in every mode at both corners, and the flat timing run
   * - R11
     - Four 114 um lanes and three 10 um channels in a 512 um die leave 13 um end strips. They pass in revision A
       but fail the 10 um limit of revision B, whose die width cannot change.
     - medium
     - Every channel and end strip is at most 10 um in revision A, and the die width is derived from the lane
       width.
     - the floorplan check script on both revisions
   * - V1
     - Classes broadcast in a row each produce a moved first quote while the lane's single priority entry is
       still occupied. The plan has no place for the later quotes, so the pipe stalls or a quote is lost.
     - high
     - A moved first quote is kept when the priority entry is empty, and one cycle later it removes every older
       quote of its strike from the FIFO. A removed entry is skipped at the head and returns its credit then. When
       the priority entry is occupied, the first quote is dropped before it writes the quote file or enters the
       in-flight compare, and its class is set pending again, so that a pass sends the quote with a credit.
     - ``priority_overflow``
   * - V2
     - A class updated more often than its pass lasts keeps moving its pass end to the current strike, so the pass
       never ends and other pending classes are never served.
     - high
     - A broadcast for the class in progress leaves the pass end unchanged and sets the class pending again, so
       the class gets another full pass in its turn.
     - ``preempt``
   * - V3
     - A second fill on a class that is already pending issues no first strike, because only a class that was not
       pending preempted. Its first requote waits for the class's turn and misses the 28-cycle bound.
     - high
     - Every broadcast issues the class's first strike at once, without a FIFO credit, so the strike leaves the
       compare stage 18 cycles after its transaction entered the spine register, by cycle 26.
     - ``preempt``, ``lane_burst``
   * - V4
     - Back-to-back fills to one lane keep its theo RAM busy with update accesses, so the preempting read of an
       earlier broadcast finds no free cycle and misses the 28-cycle bound.
     - high
     - The preempting read has a fixed cycle, and the steering holds any transaction whose theo RAM access would
       fall in a reserved cycle. ``prc_ready`` is withheld ahead of these holds, so every accepted transaction
       enters the spine register by cycle 8.
     - ``lane_burst``
   * - V5
     - ``ring_rst_n`` alone clears the ring head but leaves partial frames in the lane ring nodes, which then take
       bytes of the next frame as their own.
     - high
     - After the ring reset the master sends one abort around the lane ring before any frame. Nodes drop partial
       frames on it, and the master drops returning bytes until it comes back. A cut frame is lost, and the risk
       gate resends it.
     - ``ring_reset``

Corrections after the first full pass
=====================================

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 35 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R10a
     - R10's short west tap assumed that port budgets count from the clock source. They count from the mean
       clock arrival at the registers, so the west port registers 150 ps ahead of the top's mean needed about
       4,800 hold cells at the top, and in the flat run, whose mean takes in the lanes' registers 105 ps later,
       the port paths missed by 50.9 ps setup and 44.8 ps hold.
     - high
     - One balanced tree for the block. The top's registers, the port registers among them, hang on one tree
       delayed at its root, and the lanes' clock pins on another, so that the lanes' registers and the top's
       share one mean arrival. The west port registers sit at that mean, at the pins.
     - flat timing (``check-flat``), which judges port paths against the mean over every register; the top's
       sign-off with no timing offset; runs/r08
   * - R10b
     - A tree with the lanes as sinks at their modelled insertion delay left the spine 60 to 100 ps after the
       lanes.
     - medium
     - The lanes' pins have a tree of their own, built first and padded to within a few ps. The core's tree takes
       its extra delay at its root until its mean meets the lanes' registers, whose insertion from the pin is the
       one the flat run measures.
     - group means in the flat run's clocks report, each within 10 ps of the block's mean at both corners;
       runs/r08
   * - R12
     - The locked ``requote_cycles`` counted the 11-cycle latency from the broadcast into a throughput target, so
       one strike per lane per cycle read 44 against 32.
     - medium
     - The figure is ``requote_span_cycles``, the span of one full pass at the compare stage, and the goal is
       ``requote_span_at_8_lanes``.
     - ``workload`` (``FIGURE requote_span_cycles``) against the goal
   * - R12a
     - Counted from the pass's own first strike, the span leaves out the preempting strike and the bubble after
       it, 34 cycles in all while the figure read 32. At 6 or 7 lanes a lane holds 43 or 37 strikes, so 32 x 8 /
       ``LANES`` fails a correct design.
     - medium
     - The span counts from the preempting strike to the pass's last strike, the pass skips a strike that the
       preempting read already priced with the newest exposure, and the goal allows ceil(256 / ``LANES``)
       strikes per lane.
     - ``workload`` at 8 lanes; the 6- and 7-lane benches (``make bench-lanes``)
   * - R13
     - The top's limits gave memory power to macros that lie inside the lanes, so sign-off could not run power
       or IR at the top.
     - medium
     - The top's limits carry no memory power, and each lane counts with its own sign-off run's power.
     - the top's sign-off power and IR checks; ``make ir-top`` for the two levels' drops added
   * - R14
     - At the west port's sustained rate (8 fills in 17 cycles) every broadcast offered a first quote in each of
       eight lanes, 3.8 per cycle against one sent. Priority entries stayed full, first quotes were discarded,
       and a class's quote waited for its pass, 256 cycles or more, while the compare-stage figure read 26.
     - high
     - Only the lane that holds the class's first strike sends a priority quote, a moved first quote is never
       discarded, and ``fill_to_quote_cycles`` counts only kept requotes. The workload has a full-rate phase.
     - ``workload`` (``FIGURE fill_to_quote_cycles``); ``tests/workload_seeds.sh`` on five seeds
   * - R15
     - The testbench cannot see the compare stage from the ports. A requote that moves nothing never reaches a
       port, and the distance from the compare stage to ``gw_valid`` is not fixed.
     - medium
     - Probes at named points, bound to the lane's ports and to the memories' pins, which every simulation of
       the sign-off bench can see, the lane's netlist included. BENUE-QSE Interface names them.
     - the bench on RTL and on the netlists (sign-off's gate-level runs)
   * - R16
     - The die width is fixed at 526.6 um by the lanes and the kept west and east pins. At 237 um revision A was
       2.22:1 and revision B 2.32:1, outside the floorplan check's band of 2.1 to 2.3.
     - medium
     - Revision A is 244.08 um high (spine 47.52 um), 2.16:1, so that revision B is 2.25:1.
     - the floorplan check on both revisions (``check-final``)


ECO 1
=====

The plan of ECO 1 (BENUE-QSE Specification, section ECO 1, reconciliation counts, and BENUE-QSE Interface, section
Counts) was reviewed from the requirements, the requested change and the plan alone. The review found no fault of
the counting function. It checked as sound the register map and the version select, the cycles of a fill, a theo
update and a quote from the port to a read, the impossibility of a read and a clear in one cycle, a count at
32'hFFFFFFFE with two events and a clear, a core reset in mid-traffic, the first access after each reset, the
clear path's budget, the scan arithmetic and balance, the ``prc_*`` hazard and the ECO's targets. Rows E1 to E12
are the faults that it showed.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 35 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The plan puts ``ready_seen`` on the ``gw_ready`` net without showing that no existing register holds
       ``gw_ready``, and says both that no logic is added to a port net and that this D pin is.
     - medium
     - The plan states why a new register is needed: ``gw_ready`` reaches the merge's registers only through the
       output gate's enable and the next-state logic of ``gw_valid``, ``read_pointer`` and ``entry_valid``, so none
       holds it alone. ``ready_seen`` is the one register input that the change allows, and the contradicting
       sentence is gone.
     - sign-off slack and port budgets on both ECO revisions; the bench's quote count checks
   * - E2
     - ``valid_seen`` loads the net of the ``gw_valid`` register, whose output path is the east port's, and the
       plan gives no figure for the cost.
     - medium
     - ``valid_seen`` takes the register's own output, and the ECO's run record gives the ``gw_valid`` output
       path's slack before and after.
     - sign-off slack at the slow corner; the ECO run record
   * - E3
     - A gate's tap is chosen against its partner register's arrival, which proves nothing about the block's mean.
       Tapping a net higher in the tree loads every sink below it. The plan checks slew at the new flops only,
       gates the quote count whose event can come every cycle, and sizes a gate that the RTL rules fix at
       ``ICGx1_ASAP7_75t_R``.
     - medium
     - The ECO reports each new group's mean against the mean over the top's registers, and the clock and flat
       timing checks judge every group, on the layout with the added loads, against the block's mean. Slew at
       every pin is judged at the slow corner by the electrical check. The gate keeps ``ICGx1_ASAP7_75t_R``, and a
       clock buffer behind it drives the flops. The quote count stays gated, since quotes leave in a share of the
       cycles that the workload gives, and the gate then saves its 32 flops' clock in every other cycle.
     - ``make eco1``'s log; sign-off clocks and electrical checks; ``check-flat-eco1-a`` and ``-b``
   * - E4
     - Section Sizes and margins and section Revision B gave a spine of 41 um and a die 526.93 um wide, while the
       ECO section and the frozen layout give 47.52 um and 526.608 um, so the share of spine tracks read 79.5%
       against the claimed 66%.
     - medium
     - Both sections and the integration notes take their figures from the frozen scripts and layouts: 526.608 x
       244.08 um (234.08 in revision B), spine 47.52 um (37.52), spine tracks 46% (59%).
     - the floorplan check on all four layouts (``check-final``, ``check-final-eco1-a`` and ``-b``)
   * - E5
     - No run reaches 32'hFFFFFFFF (2^32 events), and the plan named no test for the new registers.
     - medium
     - The patched testbench checks every count and its cycles, and an own test outside the sign-off command
       loads a count near its top and checks saturation, the held value and the clear.
     - the patched bench (``signoff run`` on ``qse_top_eco1``); the saturation test
   * - E6
     - The 32-bit saturating increments break the rule of no adder wider than 24 bits, and the 500 ps synthesis of
       the change was not explained.
     - medium
     - The specification states the exception: an increment is a 32-bit AND prefix, an XOR and the saturating
       select, about eight gate levels. The run record gives the path that missed setup when the change was
       synthesized for 1,000 ps, and the SLVT share of each ECO revision.
     - sign-off slack on both ECO revisions; ``check-final-eco1-a`` and ``-b`` (threshold shares)
   * - E7
     - "The registered issue of the steering head" could be read to include refused transactions, which take the
       head too, and a refused op 2 would then count in 0x01 and in 0x03.
     - low
     - The plan defines the source as high only in the spine cycle of a transaction that entered the spine
       register, which a refused transaction never does.
     - ``refuse`` with the counts read
   * - E8
     - The repair estimate of some 150 buffers was too low for 96 count bits that cross half the spine.
     - low
     - The plan gives the cells that the ECO added at each revision.
     - the ECO run record
   * - E9
     - The read path's budget left out the 5% derates and the skew between single flops.
     - low
     - The budget adds them, and the routed slack is given.
     - sign-off slack at the slow corner
   * - E10
     - "Few chains pass the west end of the spine" contradicts the 16 chains that all enter at west pins.
     - low
     - The plan gives the reason: near the steering, few steps between two top flops keep the tree's order around
       the new segments' clock.
     - the ECO's log; ``check-scan-eco1-a`` and ``-b``
   * - E11
     - A clear whose last data byte returns in cycle *L*, with the ring head's reset from *L* + 1, still clears its
       count at the edge that ends *L* + 1, although the interface said that a ring reset stops clears.
     - low
     - The interface states that cycle, and that the resent frame's second clear drops the events since the first.
     - ``ring_reset`` with the counts read
   * - E12
     - The sentence that every accepted transaction is counted in exactly one of 0x01, 0x03 and 0x04 left out a
       core reset before the counting edge.
     - low
     - The sentence names the reset.
     - ``core_reset`` with the counts read
   * - G1
     - The lane's spine ports keep 250 ps as the top's side of each path, but the merge at the east end reaches
       the farthest lane's ``qt_ready`` over some 350 um, and the lanes at the ends send ``exp_*`` 134 to 253 um to
       the accumulator. A top's side of 250 ps can't give the slack the plan lists for those paths, so the lane
       would be signed off against arrivals that the top does not keep.
     - high
     - Each lane budget is derived from the grade's top: the top's side measured at every lane pin and the lane's
       own side, with the budget between them (300 to 715 ps by port). The grade's lane is signed off with them,
       and a check holds every pin of the routed top to its budget. The frozen 1,000 MHz lane keeps its figures.
     - ``lane-budgets-1100`` and ``bad-lane-budgets-1100``; flat timing
   * - G2
     - The plan said that LVT, named first, gives the flops, while only 14.6% of the chip's cells are LVT and 29%
       are flops. The change's "every cell is LVT" doesn't hold either (the RTL's gates and the hold cells are
       RVT).
     - medium
     - The mix was measured on the release 1.3 layouts by kind and unit: the flops are 98% RVT from the scan swap,
       the tree 79 to 87% LVT, the hold cells RVT. The plan states it.
     - ``scripts/vt_mix.py`` on the release and grade layouts
   * - G3
     - The quote count's figure (-36.5 ps) was timed on ECO 1's 500 ps netlist, while the grade synthesizes the
       increment at 909 ps, which already missed at 1,000 MHz.
     - medium
     - The grade synthesizes with SLVT, and the plan gives the grade layout's slack of the class (+125.3 ps by the
       flow).
     - sign-off of ``qse_top_1100``; the path class table of the grade run
   * - G4
     - The ring's half-period split leaves 29 ps for the wire and the skew between the two lanes' pins, 9 ps once
       two group means sit 10 ps apart.
     - medium
     - The ring budgets are derived as the spine's are: 475 ps in and 625 ps out, since the receiving lane decodes
       before its register.
     - ``lane-budgets-1100``; flat timing of the ring paths
   * - G5
     - ``prc_ready`` kept +114.1 ps at release 1.2, so losing 32 ps gives +82 ps, not the +51.6 ps listed. An east
       path loses 51 ps, not 50, and ``gw_valid`` and ``gw_data`` were missing.
     - low
     - The plan says that the re-timing by the flow's timer reads up to some 25 ps below sign-off on port paths
       (+110.3 ps by sign-off at release 1.3), corrects the east figure and lists the east outputs.
     - sign-off of ``qse_top_1100``
   * - G6
     - The plan cuts the top's test ports from 400 to 364 ps, which the change does not list among its changes.
     - low
     - None. The locked ports table bounds every other port at 40% of the period in both modes, so 400 ps would
       break the limit at 909 ps, and 364 ps is the 1,000 MHz rule unchanged.
     - sign-off's port budget check
   * - G7
     - The SLVT share counts logic cells only. SLVT fill and decap cells, which the fill rule puts beside SLVT
       cells, could take the share over 35% of all cells.
     - low
     - The check counts both shares, logic cells and all cells, and fails either over 35%.
     - ``check-final-1100``; ``bad-final-lane``
   * - G8
     - The plan gives no IR drop for the grade, though its current rises by at least 10%.
     - low
     - The plan gives the 1,000 MHz sum (1.2% and 1.4%) against 3%.
     - ``ir-1100``
   * - G9
     - The accumulate loop's 1,000 MHz estimate predicts about +33 ps at 909 ps, against the -36.6 ps re-timed,
       and the plan did not say what SLVT must gain there.
     - low
     - The plan gives the gain needed (some 47 ps with the 10 ps margin) and the grade layout's slack.
     - sign-off of ``qse_top_1100``

Spare base and ECO 2
====================

The plan of the spare base and ECO 2 (BENUE-QSE Specification, section Spare cells and ECO 2) was reviewed from the
requirements, the requested change and the plan alone, with the base's merge and ring master. The merge cases were
also simulated in three copies: the base with ``gw_ready`` held low, the plan's RTL form, and its netlist table. The
review found no fault in the hold written while a quote is offered with ``gw_ready`` low, a write during ``rst_n``
and the first access after it, ``ring_rst_n`` alone while the hold is set, a clear during back-pressure, a read of
0x06 while the port drains, holds set and cleared in back-to-back frames, reads of 0x00, 0x07 and 0x7F, the netlist
forms of ``gw_valid``, ``word``, ``serve``, ``word_valid`` and ``quote_hold``, the spare flops' clock and scan, and
the tie count. Rows S1 to S8 are the faults that it showed.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 35 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - With the port quiet when the hold is set, ``gw_ready`` low would still move the head quote into the port
       register and refill the entries, while the plan's hold kept the register empty. A first quote arriving
       during the hold then overtakes a waiting plain quote, and quotes leave with other sequence numbers than
       after the same cycles of ``gw_ready`` low.
     - high
     - The merge runs as with ``gw_ready`` low, and a quote that reaches the port register under the hold is held
       there unoffered (``held``) until the hold is cleared. ``take`` becomes ``(gw_ready | ~gw_valid) & ~held``.
     - the twin test (``tests/eco2_twin.sh``), which fails on the first form
   * - S2
     - The hold is a register, so the offer decided in the cycle of the write still loads ``gw_valid``, and a quote
       never offered before can be offered in the first cycle in which the hold reads 1.
     - medium
     - The interface states that the hold applies to offers from that cycle on, and that a quote loaded at the
       same edge counts as already offered.
     - bench run ``refuse,hold`` (transfers at -2 to +1 cycles from the hold)
   * - S3
     - The plan's netlist table let the hold override the synchronous reset of ``read_pointer`` and
       ``entry_valid``: after a one-cycle reset with the hold set, two stale quotes leave, and equivalence fails.
     - high
     - The core reset goes first in every select in front of an old D, as in the old logic.
     - sign-off's equivalence of ``qse_top_eco2``
   * - S4
     - The timing table did not prove setup: the path from ``gw_ready`` through ``take`` gains about 120 ps, not
       50, and the paths to ``read_pointer``, ``entry_valid`` and the output gate's enable were not listed.
     - medium
     - Every new path and every old path that gains a gate is timed on the routed layout, one corner a run on the
       open extraction, and the change takes ``take`` at its gate, with one AND2 there whose output reaches the
       output gate's enable on ``take``'s base wiring.
     - the final timing of ``qse_top_eco2`` (``reports/new_paths_*.rpt``) and sign-off
   * - S5
     - Routing the touched nets on M2 to M4 alone conflicts with freezing V4 to M7 for a touched net that the base
       routed partly above M4, and M3 runs north and south, so the long east-west runs lie on M4.
     - medium
     - The masks are chosen from the touched nets' base layers: the change may use V1 to M5, and a spare whose tie
       runs above M5 is passed by. Every other net is held as special wiring while the touched nets are routed,
       and the touched nets keep their base wiring, above M5 all of it, so that only their new branches are
       routed.
     - ``[frozen]`` layers in sign-off, the masks against the base's GDS (``check-masks-eco2``), the stop before
       routing (``eco2-keep-bad``), and the base's nets kept as routed (``check-routes-eco2``)
   * - S6
     - The pool's figures were off: a logic cluster held 25 cells, not 24, the percentage and the area were wrong,
       and "every input tied" contradicted the spare flops' scan inputs.
     - low
     - The plan takes its figures from the spares stage's report, and says that a spare flop's D alone is tied.
     - ``reports/spares.rpt`` of ``qse_top_spares``
   * - S7
     - The clusters at 245 and 300 um leave a 55 um gap, so the bound of 40 um to a full cluster is not shown
       near x = 272.
     - low
     - A logic cluster stands at the ring master (270 um), and the plan states the measured largest distance to a
       full cluster in place of the bound.
     - ``reports/spares.rpt``
   * - S8
     - The version decode's wording could be read as ``value[7]`` set, which selects 0x80 + 4c.
     - low
     - The plan writes it as ``value[7]`` 0, ``value[1:0]`` 0 and ``value`` other than 0x04.
     - sign-off's equivalence; bench reads of 0x00 and 0x80

Six-lane derivative
===================

The plan of the six-lane derivative (BENUE-QSE Specification, section Six-lane derivative) was reviewed from the
requirements and the plan alone, with the locked limits, by working concrete cases through the outline, the spine,
the pins, the ring head's fence, the clock, scan and spare plans, the port budgets, the drop and the function at
six lanes. Two cases were modelled apart from the design: the lanes' quote credits and the west port's acceptance.
The review found the outline's arithmetic, the pin shifts, the ring order, the clearance of the north edge, the
split of the lanes' clock buffers and the function's figures sound. Rows D1 to D12 are the faults that it raised.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 35 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - A lane has 32 quote credits and holds 43 strikes of a 256-strike class at six lanes. If every quote of the
       class moves and the east port takes one quote a cycle, a model of the credits gives a span of about 60
       cycles, 45 against the goal of 32.4.
     - high
     - None needed. The workload's span class gives 43 cycles on the sign-off bench and on all five seeds, so the
       credits do not bind there, and the goal reads 32.25.
     - sign-off goal ``requote_span_at_8_lanes`` of ``qse_top6``, ``make workload-seeds-top6``
   * - D2
     - At six lanes the steering divides the strike by 6, the west port's look-ahead takes it mod 6, and the east
       port forms index x 6 + lane. At eight lanes these are wires, and none of the new paths had been timed.
     - medium
     - The six-lane top is synthesized and laid out from its own RTL, and its paths are timed as every other.
     - sign-off timing and flat timing of ``qse_top6`` (runs/r34)
   * - D3
     - The spine's figures mixed layouts: the cell area came from revision A without ECO 1 and without the spare
       pool, 225 rows is odd where revision A's 176 is even, and the printed formula gave 60.61 um, not 60.58. The
       review also held that density does not limit a spine, since revision B holds the same cells in 37.52 um.
     - medium
     - The derivation takes revision A's final layout, scales its spine cells by the two syntheses of the top's own
       cells (ECO 1 and ECO 2 included), adds the spare base's pool and rounds up to an even row count: 64.26 um.
       The rule itself, revision A's density, is kept. Revision B's denser spine is margin, not a derivation.
     - ``make top6-spine``; global routing of ``qse_top6`` (runs/r34)
   * - D4
     - The customer's outline is about 2.2:1, and the plan's band of 1.5 to 1.6 was fitted to its own answer.
     - medium
     - Two rows of three lanes of the released size cannot come near 2.2:1, so the derivative's ratio is its own.
       Its band, 1.5 to 1.65, spans the derived spine and revision A's.
     - ``make check-final-top6``, ``bad-final-top6``
   * - D5
     - The plan did not say whether the derivative cedes the north strip, which its ring head's fence fills.
     - medium
     - The derivative keeps revision A's north strip and cedes nothing.
     - ``make check-final-top6`` (strips of 8.1 um)
   * - D6
     - The plan contradicted itself on where the ring runs from, and did not list the fence's contents or say how
       the clock and the crossings reach the strip across lane 4.
     - medium
     - The ring runs from the master to lane 0 and back from lane 5. The fence holds the whole ring head, the clk
       sides of both FIFOs among them, so the core tree reaches into the strip, and the master is placed freely.
     - sign-off crossings and timing, flat timing with its group means (runs/r34)
   * - D7
     - With sixteen chains, the longest (a lane chain of 3,036) lies 16.7% over the mean, against the project's
       rule of 5%, and the plan's new rule was not given a reason. The interface still said one lane chain each.
     - medium
     - The rule for the derivative is written with its reason: the lane chains cannot be split and already set the
       load time, so they must be within one flop, and the four top chains within 5% of their own mean. The
       interface gives both layouts of the chains.
     - ``make check-scan-top6``, the derivative's scan balance (``flow/qse_top6.check.json``),
       ``bad-scan-balance-top6``
   * - D8
     - The feeder is 64.6 um shorter and the register mix differs, so revision A's clock reference and margins do
       not carry over.
     - medium
     - The reference is measured on the derivative's layout and given in the integration notes, and the ports are
       timed against it.
     - ``make check-flat-top6``, sign-off port timing (runs/r34)
   * - D9
     - Twelve scan ports now run straight into or out of a lane, some 270 to 390 um long, and the ring_clk chain
       runs to the fence and back, with no top register that hold repair would see.
     - low
     - The top's repair buffers these wires and mends their hold in shift mode, as for any port path.
     - sign-off timing in shift mode, flat timing in shift mode, ``make check-scan-top6``
   * - D10
     - Lanes 1 and 4 straddle the middle, so the densest cut meets four lanes' exposures and quotes, and ECO 1's
       counts were left out: 905 wires, not 655.
     - low
     - The plan states 905 wires against 2,345 tracks (39%).
     - global routing of ``qse_top6`` without overflow (runs/r34)
   * - D11
     - The interface's six-lane figures left out the west port's acceptance rates, which a model puts at 6.99 and
       7.65 quotes per 17 cycles for random theo updates and for mixed traffic at six lanes.
     - low
     - The interface gives the six-lane figures that the bench measures, the full rate of 8 in 17 among them. The
       modelled rates were not measured.
     - ``make workload-seeds-top6``
   * - D12
     - The reach rule forces a full cluster into the ring head's strip, whose spare flops join a top chain, and the
       plan gave no cluster count or places.
     - low
     - The plan lists the clusters (15 full and 4 logic). One full cluster stands in the strip, where the core
       tree already reaches the ring head's clk flops, and its two flops join one of the four top chains.
     - ``reports/spares.rpt`` of ``qse_top6``, ``make check-scan-top6``

The runs named in the last column exist in the testbench ``tb/qse_tb.sv`` and are selected with ``+test=NAME``.
The runs ``smoke``, ``random`` and ``ring_access`` cover ordinary traffic and the ring. The ``LANES`` = 6 and 7
runs are in ``tests/``. Whether a run passes is recorded in ``runs/``, not here.
