=========================
r17: release 1.2 sign-off
=========================

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit e897670, with a fresh build folder and the
flow's defaults (8 threads). It rebuilt the lane, the top and revision B to GDS, ran the sign-off command on
``qse_lane``, ``qse_top`` and ``qse_top_revb``, and then the own checks on both revisions. It took 59 minutes.
The figures it recorded are in ``runs/signoff.csv``. ``make views summary`` on the same build wrote the hand-off
views and ``doc/pins_timing_reva.rst`` and ``doc/pins_timing_revb.rst``, and the pictures in ``doc/images`` are
the run's ``9_final.png``. ``make hold-census``, ``make port-margins`` and ``make rc-path`` on the same build
gave the figures of runs/r16.

A first release run, of commit 53a3b66, passed at all three designs and every own check. Its top kept no buffer
at ``gw_ready`` that repair could not remove, and revision B's ECO stopped on a taken pad name when the top was
rebuilt with that mended. Commit e897670 mends both (runs/r16). The lane of both runs is the same, byte for
byte.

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
it; ``signoff lock`` passes in the project's own folder and in CI. Record is not applicable in a run that writes
it. The pending list is empty.

Own checks
==========

::

   scan chains qse_lane: 2, longest 3036 flops, 30.36 us a load at 100 MHz
   scan shift qse_lane: PASS, 2 chains
   scan chains qse_top: 17, longest 3355 flops, 33.55 us a load at 100 MHz
   scan shift qse_top: PASS, 17 chains
   xprop: PASS (simulator exit 0, log build/checks/xprop/xprop.log)
   check-flat: 0 of 2 x 2 sessions failed
   density: final cells and macros 60.6% of the core
   utilization: synthesized cells 2856.5 um2 and macros 2907.9 um2 are 54.3% of the core
   check_floorplan: build/qse_lane/9_final.def: PASS, 0 faults
   check_floorplan: build/qse_top/9_final.def: PASS, 0 faults
   ir VDD: lane 0.642 % + top 0.530 % = 1.172 % (pass, at most 3.0)
   ir VSS: lane 0.670 % + top 0.695 % = 1.364 % (pass, at most 3.0)
   check_pins: build/qse_top_revb/9_final.def against build/qse_top/9_final.def: PASS, 0 faults
   check_floorplan: build/qse_top_revb/9_final.def: PASS, 0 faults
   check-flat: 0 of 2 x 2 sessions failed

The flat runs, with sign-off's extraction of the lane, put every group within 6.0 ps of the block's mean at SS
and 1.8 ps at FF in revision A (port paths +48.6 ps setup at SS, +10.5 ps hold at FF), and within 4.9 and 2.0 ps
in revision B (+33.8 and +15.3 ps).

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Top, revision A
     - Revision B
   * - setup slack, SS
     - +53.3 ps (+57.1 at 1.1)
     - +47.2 ps (+36.0)
     - +25.0 ps (+13.2)
   * - hold slack, FF
     - +10.6 ps (+8.6)
     - +8.3 ps (+8.2)
     - +12.6 ps (+12.1)
   * - static IR drop, VDD / VSS
     - 0.642% / 0.670%
     - 0.530% / 0.695%
     - 0.695% on the worse rail
   * - power, workload
     - 34.15 mW (34.32)
     - 276.64 mW (278.20)
     - 276.72 mW (278.28)
   * - mutants caught, all / control
     - 29 of 30 / 18 of 20
     - 27 of 30 / 19 of 20
     - 27 of 30 / 19 of 20
   * - coverage, lines / branches
     - 99.5% / 97.6%
     - 99.8% / 98.0%
     - 99.8% / 98.0%
   * - placed cells
     - 20,098 (23,020)
     - 21,834, 182,618 with the lanes (210,557)
     - 22,684 (27,384)
   * - hold cells, FF census
     - 452 (2,946)
     - 906 (5,856)
     - not counted
   * - clock latency, mean over the level's registers
     - 210 ps (205)
     - 428 ps (429)
     - 429 ps (432)

Every slack rests on the typical-only SRAM Liberty and is an estimate. The lane's setup slack fell by 3.8 ps; no
sign-off slack fell by more than 10 ps. The top's setup slack rose by 11.2 ps and revision B's by 11.8 ps, at the
west inputs, whose hold cells the ECO now sizes to their margin. The workload figures (requote span 32,
fill to quote 26, first east quote 116 cycles on the sign-off seed) are unchanged, the RTL and bench being
unchanged; ``make workload-seeds`` was not run again.

CI
==

``make ci`` (``.ci/run`` with an empty environment) on a clean clone of commit 9465c80, the records of this
release: 10 passed, 0 failed, in 13 minutes. Between e897670 and 9465c80 lie records, documents and generated
summaries only.

After the two refactors that follow the release (49c72b0, 40a74e6), whose rebuild equals this run's layouts and
views byte for byte, ``make ci`` on a clean clone of c3203cc: 10 passed, 0 failed, in 12 minutes.
