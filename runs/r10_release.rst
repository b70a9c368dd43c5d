=========================
r10: release 1.0 sign-off
=========================

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit 322cbf6, with a fresh build folder and the
flow's defaults (8 threads). It rebuilt the lane, the top and revision B to GDS, ran the sign-off command on
``qse_lane``, ``qse_top`` and ``qse_top_revb``, and then the own checks on both revisions. It took 70 minutes. The
figures it recorded are in ``runs/signoff.csv``, and the pin and timing summaries (``doc/pins_timing_reva.rst``,
``doc/pins_timing_revb.rst``) were generated from its layouts and reports by ``make summary``.

Verdicts
========

::

   == signoff-lane
   SIGNOFF PASS qse_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   == signoff-top
   SIGNOFF PASS qse_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   == signoff-revb
   SIGNOFF PASS qse_top_revb: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   signoff steps failed: check-final check-flat-revb

The lock check is not applicable in a checkout outside the project's folder, since the locked files lie beside
it; ``signoff lock`` passes in the project's own folder. Record is not applicable in a run that writes it.

Own checks
==========

::

   scan shift qse_lane: PASS, 2 chains
   scan shift qse_top: PASS, 17 chains
   xprop: PASS (simulator exit 0, log build/checks/xprop/xprop.log)
   check-flat: 0 of 2 x 2 sessions failed
   FAIL utilization: 56.1% of the core lies outside 53 to 55%
   check_floorplan: build/qse_top/9_final.def: PASS, 0 faults
   ir VDD: lane 0.642 % + top 0.532 % = 1.174 % (pass, at most 3.0)
   ir VSS: lane 0.670 % + top 0.697 % = 1.366 % (pass, at most 3.0)
   check_pins: build/qse_top_revb/9_final.def against build/qse_top/9_final.def: PASS, 0 faults
   check_floorplan: build/qse_top_revb/9_final.def: PASS, 0 faults
   FAIL clock: east port registers mean +12.0 ps from the mean over every register at slow, beyond 10 ps

The two failures are the rows ``check_final_lane_utilization`` and ``flat_timing_revb`` of ``signoff/pending``.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Top, revision A
     - Revision B
   * - setup slack, SS
     - +53.7 ps
     - +9.5 ps
     - +11.1 ps
   * - hold slack, FF
     - +8.0 ps
     - +8.7 ps
     - +4.8 ps
   * - static IR drop, VDD / VSS
     - 0.642% / 0.670%
     - 0.532% / 0.697%
     - 0.532% / 0.697%
   * - power, workload
     - 34.2 mW
     - 277.8 mW
     - 277.9 mW
   * - mutants caught, all / control
     - 29 of 30 / 18 of 20
     - 26 of 30 / 19 of 20
     - 26 of 30 / 19 of 20
   * - coverage, lines / branches
     - 99.5% / 97.6%
     - 99.8% / 98.0%
     - 99.8% / 98.0%
   * - placed cells
     - 21,118
     - 26,879, 195,823 with the lanes
     - 28,245
   * - die
     - 119.232 x 90.18 um
     - 526.608 x 244.08 um
     - 526.608 x 234.08 um
   * - clock latency, mean over the level's registers
     - 191 ps
     - 584 ps
     - 595 ps

The lane's and the top's figures equal those of the working-build runs of r09, the layouts being rebuilt from the
same inputs. Every slack rests on the typical-only SRAM Liberty and is an estimate.

Workload seeds
==============

``make workload-seeds`` (``tests/workload_seeds.sh``) on commit 92f64ef, whose RTL and workload are the release's:

.. list-table::
   :header-rows: 1

   * - Seed
     - ``requote_span_cycles``
     - ``fill_to_quote_cycles``
     - ``east_first_quote_cycles``
   * - 1
     - 32
     - 26
     - 116
   * - 2
     - 32
     - 26
     - 133
   * - 3
     - 32
     - 26
     - 267
   * - 4
     - 32
     - 26
     - 102
   * - 5
     - 32
     - 26
     - 104

Each run checks every first quote at the east port against the specification's bound under load, so the spread
of ``east_first_quote_cycles`` follows the queues ahead of it and breaks no bound.

Revision B's scan chains were traced after the release run by ``make check-scan-revb`` on the same layout: 17
chains, the longest 3,355 flops, every bit intact.

After the release run
=====================

Later commits changed no RTL or constraint. The clock balancing procedures of the tree stage and the ECO were
merged into ``flow/load.tcl`` (commit after fc47b4b); rebuilt, the top and revision B are the same layouts line for
line but for the root delay nets' names and the order of nets. The preempt run gained a phase that catches lane 3's
``first_due[11]`` held at 1, a top survivor of this run; the CI run of commit c1591df reads the top's mutants as 27
of 30 and 19 of 20 with it. The lane's equivalence job in CI lets an x of the reference take any value (the queue's
read past its end), which the sign-off command's own equivalence checks did not need. The survivors left at the top
are three memory enables held at 1, which ``make bench-probes`` refuses outside the command, and a lane reset held
at 0 in the ring node's range write enable, which reaches no port because the lane's reset lasts 16 cycles.
