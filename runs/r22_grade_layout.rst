===================================
r22: layouts of the 1,100 MHz grade
===================================

The grade's lane and top were laid out six and four times in the work build (commits 89b4210 to 4953860). Every
lane run took about three minutes and every top run about four. The figures below are the flow's own at the
slow corner for setup and the fast corner for hold, after its 10 ps margins, unless the row names sign-off. Each run's build replaced the last, and the lane's final figures of runs 4 and 5
were not kept.

.. list-table::
   :header-rows: 1
   :widths: 10 46 22 22

   * - Run
     - Change
     - Lane setup / hold
     - Top setup / hold
   * - 1
     - the lane at 909 ps with the 1,000 MHz settings, LVT and RVT only
     - +26.7 / +12.2 ps at global route
     -
   * - 2
     - SLVT free for placement and repair
     - +19.8 / +10.6 ps
     - +13.3 / +6.2 ps (pins placed anew)
   * - 3
     - SLVT in synthesis, pins as the 1,000 MHz layouts have them
     - +30.2 / +9.4 ps
     -
   * - 4
     - first lane budgets (500 to 600 ps)
     - met, figure not kept
     - +12.7 / +11.3 ps
   * - 5
     - budgets between the top's side and the lane's
     - met, figure not kept
     - +3.6 / +11.2 ps
   * - 6
     - ``exp_*`` at 715 ps
     - +23.7 / +10.3 ps
     - +8.0 / +10.8 ps

Run 2 stopped in detailed routing on ``DPL-0050`` (no filler for the SLVT implant): a filler must match the
implant of its neighbours, so the grade fills with cells of each threshold. Its lane passed every sign-off check
but two. The power check refused a workload at 1 ns for a design signed off at 0.909 ns, so the grade's sign-off
runs the workload with ``+period_ns=0.909``. The floorplan check found the synthesized cells at 55.9% of the frozen
core against the 53 to 55% that sized it (3,027.9 um\ :sup:`2` against 2,827.7 at 1,000 MHz): mapped at 909 ps
with LVT and RVT, synthesis upsized the critical cones. With SLVT in synthesis (run 3) the same RTL maps to
2,840.3 um\ :sup:`2` (54.1%) with 5.6% of its cells SLVT. Run 2's pins, placed anew by the floorplan, differed from
the 1,000 MHz lane at 233 of 287 pins, and the top's at most of its pins, so each floorplan now copies its level's
1,000 MHz pins.

The first measurement of the lane budgets read only 136 of the lane's pins, and ``find_timing_paths`` found no path
to most of them: the script had loaded the LVT and RVT views alone, so every SLVT cell was untimed. The loader now
stops on any cell without a timing view (``bad-vt-list-1100`` shows it). Measured again, the top's side of the
first budgets was over at 117 pins (up to 612 ps on ``cls_*`` against 525). The budgets were then set between the
top's side and the lane's own (run 5), where six ``exp_*`` pins still came over 675 ps by up to 25.8 ps, with the
lane's side at 148 ps. At 715 ps (run 6) every pin is within its budget, the least margin 7.4 ps on ``mon_*``.

Run 6, lane and top, in the work build:

.. code-block:: text

   check_lane_budgets: 218 lane ports ... against signoff/qse_lane_1100.toml: PASS, 0 faults
   vt level: 21110 cells, SL 6.5%, L 12.6%, R 81.0%                          (lane)
   utilization: synthesized cells 2906.6 um2 and macros 2907.9 um2 are 54.7% of the core
   vt level: 22927 cells, SL 17.9%, L 10.5%, R 71.5%                         (top)
   vt with blocks: 191807 cells, SL 7.8%, L 12.3%, R 79.8%
   check_pins: build/qse_lane_1100/9_final.def against build/qse_lane/9_final.def: PASS, 0 faults
   check_pins: build/qse_top_1100/9_final.def against build/qse_top/9_final.def: PASS, 0 faults
   flat func slow: setup registers WNS 38.6 ps, setup ports WNS 14.1 ps, hold registers WNS 24.9 ps
   flat func fast: hold registers WNS 10.3 ps, hold ports WNS 10.4 ps

Slack by class at the slow corner on the trial sign-off's extraction (``make path-classes-1100``), against release
1.3 re-timed at 909 ps (BENUE-QSE Specification, section Period budget). A first reading of the top's classes
while the trial ran gave 12 to 13 ps less on its register classes; it was taken again on the finished extraction:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Class
     - Release 1.3 at 909 ps
     - Run 6
   * - lane, exposure multipliers
     - -22.7 ps
     - +38.6 ps
   * - lane, requote scheduler
     - -22.6 ps
     - +41.7 ps
   * - lane, curve RAM into the requote pipe
     - -31.7 ps
     - +46.0 ps
   * - lane, requote pipe
     - -11.0 ps
     - +50.1 ps
   * - top, class accumulate loop
     - -36.6 ps
     - +55.7 ps
   * - top, ECO 1's quote count
     - -36.5 ps
     - +89.1 ps
   * - top, quote merge
     - -34.0 ps
     - +88.0 ps
   * - top, west inputs
     - +17.6 ps
     - +21.6 ps

The lane's worst classes are now its ports (``exp_delta`` out +20.9 ps, ``upd_data`` in +30.0 ps), which the
budgets made tight on purpose. Cells by kind (``scripts/vt_mix.py``): the lane holds 21,110 cells (20,098 at
1,000 MHz), 516 of them hold cells (452), and the top 22,927 (22,736 with ECO 1), 1,234 of them hold cells (912).
Over the chip 191,807 cells, 5% more than the 1,000 MHz designs' 182,618, of which 7.8% SLVT. SLVT sits in the
lane's exposure, scheduler and requote pipe (6 to 9% of their cells) and its port buffers, and in the top's
accumulator (19%), broadcast (36%) and the buffers that reach the lane pins (44%).

A trial sign-off of run 6 passed every check of the lane and all of the top's but the bench, which found ring_clk at
3.63 to 3.65 ns: the bench makes ring_clk four core periods long, so at 0.909 ns it ran 10% fast. The grade's design
descriptions now give every bench run the ring offset that keeps ring_clk at the 1,000 MHz runs' 4.0 ns (with their
own offsets of +3,100 and -1,700 ppm in ``ring_reset`` and ``random``).

Hold cells rose in the top by 35%, where the plan expected at most some 10%: the repair at 909 ps has less setup
room on the paths that take both. Unchecked here: the top's bench at the new ring offsets, which the release run
covers.
