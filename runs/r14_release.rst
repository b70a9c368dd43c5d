=========================
r14: release 1.1 sign-off
=========================

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit 64c9fc4, with a fresh build folder and the
flow's defaults (8 threads). It rebuilt the lane, the top and revision B to GDS, ran the sign-off command on
``qse_lane``, ``qse_top`` and ``qse_top_revb``, and then the own checks on both revisions. It took 50 minutes.
The figures it recorded are in ``runs/signoff.csv``. ``make views summary`` on the same build wrote the hand-off
views and ``doc/pins_timing_reva.rst`` and ``doc/pins_timing_revb.rst``; the pictures in ``doc/images`` are the
run's ``9_final.png``.

A first clean run, of commit cf3c3ba, passed the lane and the top but failed revision B's electrical check
(``gw_ready`` had lost its port buffer) and the flat check (east port registers +10.8 ps at SS). Commits 40be78a
and 64c9fc4 mend both (runs/r13_clock_insertion).

Verdicts
========

::

   == signoff-lane
   SIGNOFF PASS qse_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   == signoff-top
   SIGNOFF PASS qse_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   == signoff-revb
   SIGNOFF PASS qse_top_revb: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   signoff steps failed: none

The lock check is not applicable in a checkout outside the project's folder, since the locked files lie beside
it; ``signoff lock`` passes in the project's own folder, with ``tb/`` under the lock. Record is not applicable in
a run that writes it. The pending list is empty.

Own checks
==========

::

   scan chains qse_lane: 2, longest 3036 flops, 30.36 us a load at 100 MHz
   scan shift qse_lane: PASS, 2 chains
   scan chains qse_top: 17, longest 3355 flops, 33.55 us a load at 100 MHz
   scan shift qse_top: PASS, 17 chains
   xprop: PASS (simulator exit 0, log build/checks/xprop/xprop.log)
   check-flat: 0 of 2 x 2 sessions failed
   utilization: synthesized cells 2856.5 um2 and macros 2907.9 um2 are 54.3% of the core
   check_floorplan: build/qse_lane/9_final.def: PASS, 0 faults
   check_floorplan: build/qse_top/9_final.def: PASS, 0 faults
   ir VDD: lane 0.642 % + top 0.533 % = 1.175 % (pass, at most 3.0)
   ir VSS: lane 0.670 % + top 0.698 % = 1.368 % (pass, at most 3.0)
   check_pins: build/qse_top_revb/9_final.def against build/qse_top/9_final.def: PASS, 0 faults
   check_floorplan: build/qse_top_revb/9_final.def: PASS, 0 faults
   check-flat: 0 of 2 x 2 sessions failed

The flat runs, with sign-off's extraction of the lane, put every group within 4.6 ps of the block's mean at SS
and 2.7 ps at FF in revision A (port paths +29.3 ps setup at SS, +10.5 ps hold at FF), and within 6.6 and 6.2 ps
in revision B (+13.3 and +11.9 ps).

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Top, revision A
     - Revision B
   * - setup slack, SS
     - +57.1 ps (+53.7 at 1.0)
     - +36.0 ps (+9.5)
     - +13.2 ps (+11.1)
   * - hold slack, FF
     - +8.6 ps (+8.0)
     - +8.2 ps (+8.7)
     - +12.1 ps (+4.8)
   * - static IR drop, VDD / VSS
     - 0.642% / 0.670%
     - 0.533% / 0.698%
     - 0.533% / 0.698%
   * - power, workload
     - 34.3 mW
     - 278.2 mW
     - 278.3 mW
   * - mutants caught, all / control
     - 29 of 30 / 18 of 20
     - 27 of 30 / 19 of 20
     - 27 of 30 / 19 of 20
   * - coverage, lines / branches
     - 99.5% / 97.6%
     - 99.8% / 98.0%
     - 99.8% / 98.0%
   * - placed cells
     - 23,020 (21,118)
     - 26,397, 210,557 with the lanes (195,823)
     - 27,384
   * - synthesized cells over the frozen core
     - 54.3% (56.1%)
     - n/a
     - n/a
   * - clock latency, mean over the level's registers
     - 205 ps (191)
     - 429 ps (584)
     - 432 ps (595)

Every slack rests on the typical-only SRAM Liberty and is an estimate. The workload figures (requote span 32,
fill to quote 26, first east quote 116 cycles on the sign-off seed) are those of release 1.0, the RTL and bench
being unchanged; ``make workload-seeds`` was not run again.

CI and later commits
====================

``make ci`` (``.ci/run`` with an empty environment) on a clean clone of commit 79e46ce: 10 passed, 0 failed, in
10 minutes. Between the release commit and 79e46ce lie records, documents, generated summaries, the tools' notes
and one refactor of the layout scripts (commit 79e46ce: a shared procedure for the registers' clock pins, and the
lanes' insertion table read once a corner). Rebuilt after it, the lane's final DEF, views, insertion tables and
tree report, the top's and revision B's final DEFs equal this run's files byte for byte.
