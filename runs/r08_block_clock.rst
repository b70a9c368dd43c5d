=====================================
r08: one balanced clock for the block
=====================================

Commits ddb7fce to 69821ff, with the RTL of aaf51d8 for the last rows. Layouts built with the flow's defaults
(8 threads), flat timing by ``make check-flat``.

Cause
=====

Port budgets count from the mean clock arrival at the registers. The west port registers sat on a short tap,
150 ps ahead of the top's mean, which cost about 4,800 hold cells at the top (r04), and in the flat run the
lanes' registers, 105 ps later than the top's own, moved the mean so that port paths missed (r06)::

   flat func slow: setup ports WNS -53.7 ps TNS -3081.0 ps (84 endpoints)
   flat func slow: hold ports WNS -45.0 ps TNS -584.0 ps (17 endpoints)
   west port registers        85    137.0    139.5    141.9
   top core registers       4951    287.7    300.7    313.9
   g_lane_0__u_lane         5567    402.8    410.0    417.5

Fix
===

* The top's registers, port registers included, hang on one tree from the clock port, and the lanes' clock pins
  on a second tree, buffered every 40 um because its long M6 and M7 wires otherwise scale less from the slow to
  the fast corner than the core's cells (a 22 ps swing between corners before, 7 ps after).
* The lane pins are padded to within a few ps on global-route parasitics; the placement estimate had put them
  within 8 ps, but after routing lanes 0 and 7 came 20 ps early.
* Delay cells at the core tree's root bring the top's mean to the lanes' registers (pin arrival plus the lane's
  insertion from its pin, 189.6 ps slow and 112.0 ps fast in the flat run).
* An ECO on the routed top puts pad cells in front of the four leaf buffers of the west port registers, chosen
  on extracted wires. The flow's estimates put the long trees about 25 ps later than extraction does, so a
  choice made at the tree stage came out 16 ps wrong.
* Flat timing now fails on any port path and on a group whose mean lies more than 10 ps from the mean over every
  register, and refuses a late ``prc_ready`` budget and a slowed lane (bad inputs).

Tried and dropped: a core tree bounded to 25 ps of skew (core +15.5 ps after routing), and a separate west tap
delayed to the core's mean (its cells left the group 25 ps apart between the corners).

Result
======

Group means against the mean over every register (577.1 ps slow, 347.8 ps fast)::

   clock: west port registers mean +6.1 ps from the mean over every register at slow
   clock: east port registers mean +6.8 ps from the mean over every register at slow
   clock: top core registers mean +3.2 ps from the mean over every register at slow
   clock: g_lane_3__u_lane mean -7.7 ps from the mean over every register at slow
   clock: top core registers mean -6.3 ps from the mean over every register at fast
   flat func slow: setup registers WNS 43.1 ps, setup ports WNS 9.9 ps, hold registers WNS 31.0 ps, hold ports WNS 51.2 ps
   flat func fast: hold registers WNS 9.2 ps, hold ports WNS 15.5 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (r06)
     - After
   * - west port registers, mean from the block's mean (slow / fast)
     - -260.8 / -165.3 ps
     - +6.1 / -0.5 ps
   * - top core registers (slow / fast)
     - -99.6 / -65.1 ps
     - +3.2 / -6.3 ps
   * - lanes, widest (slow / fast)
     - +15.4 / +12.6 ps
     - -7.8 / +3.8 ps
   * - flat port paths, setup slow / hold fast
     - -53.7 / -44.8 ps
     - +9.9 / +15.5 ps
   * - flat register paths, setup slow / hold fast
     - +43.1 / +9.4 ps
     - +43.1 / +9.2 ps
   * - hold cells added at the top (tree stage)
     - about 4,800 (r04)
     - 1,363
   * - hold margin in the lane (its own sign-off)
     - +10.0 ps
     - +8.0 ps
   * - clock insertion at the registers, slow
     - 139 to 410 ps
     - 577 ps for every group

The insertion delay rose by about 170 ps at the slow corner, the cost of bringing the spine to the far lanes.
Revision B on the same plan reads the top's groups 10.1 to 12.4 ps after the block's mean at the slow corner
(r09), which its core root trim did not mend; that row stays open.
