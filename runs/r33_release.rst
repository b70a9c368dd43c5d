==================
r33: release 1.6
==================

Release 1.6 closes ECO 2 in the masks that its plan changes. The release run is split in three, as in release 1.5:
``make signoff-1000``, ``make signoff-1100`` and ``make signoff-eco2 SIGNOFF_FLAGS=--record``, each on its own
clean checkout of 1d6cfc5 with a fresh build folder, placed where the lock check applies, side by side on 15
cores. Each rebuilt its designs from the RTL, ran the sign-off command on each and then every own check on each
top. Later commits change records, documents, the pictures, ECO 2's generated summary, and the change picture's
script and make target, none of which a design's build reads. Three refactors follow (a1e7413, 7feaaee, 79d0c10:
one LEF block walker and helpers in the ECO 2 splice, the pictures' shared view and PNG writer, and the open
extraction as a source of flat timing). On the work build ECO 2 rebuilt to the same final DEF, the finish stages
that reran kept their DEFs and pictures byte for byte, flat timing of ECO 2 printed the same figures, and
``eco2-keep-bad``, ``bad-missing`` and ``bad-flat-link`` still refuse.

Verdicts
========

::

   SIGNOFF PASS qse_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS qse_top_spares: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS qse_top_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record
   signoff steps failed: none

The other seven designs, in the runs of ``make signoff-1000`` (151 minutes) and ``make signoff-1100`` (87
minutes), beside the ECO 2 run (118 minutes):

::

   SIGNOFF PASS qse_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS qse_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS qse_top_revb: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS qse_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS qse_top_revb_eco1: 31 passed; not applicable: antenna, rebuilt, faults
   signoff steps failed: none

::

   SIGNOFF PASS qse_lane_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS qse_top_1100: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff steps failed: none

Their slacks and power equal release 1.5's (runs/r29). The lock check passed in every run, and every own check
passed. Every final DEF of the seven designs of release
1.4 and of the spare base equals release 1.5's byte for byte (``cmp`` against the final DEFs of runs/r29's three
builds), so ``make`` still builds them as released. ECO 2's final DEF equals that of the work build of r32.

ECO 2 before and after
======================

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - ``qse_top_eco2``
     - Release 1.5 (runs/r29)
     - Release 1.6
   * - sign-off
     - OPEN on ``[frozen]``
     - PASS, 30 checks
   * - masks that differ from the base's GDS
     - V1 (503 vias) to V4, M2 to M5, V5 (2 vias), M6 (3 shapes), V6 (1 via), M7 (1 shape)
     - V1 (338 vias), V2 (730), V3 (711), V4 (493), M2 (514 shapes), M3 (730), M4 (594), M5 (249)
   * - ``[frozen]`` items
     - 8 of 12
     - 12 of 12
   * - base signal and clock nets kept with connections and routing
     - 24,839 of 24,913 (99.70%)
     - 24,839 of 24,913 (99.70%)
   * - base wiring elements kept on the changed nets that keep some
     - none
     - 1,499 of 2,095 on 73 nets (71.55%)
   * - nets routed again
     - 159, each as a whole
     - 159, new branches only
   * - setup at SS, sign-off and flow
     - +29.3 and +29.8 ps
     - +36.0 and +32.7 ps
   * - hold at FF, sign-off and flow
     - +11.3 and +11.1 ps
     - +11.3 and +11.5 ps
   * - spares used and left
     - 87 and 537
     - 87 and 537
   * - cells added, removed, resized, moved
     - 0 each
     - 0 each
   * - workload power at TT (estimate)
     - 277.04 mW
     - 277.04 mW

Every changed endpoint's setup at SS and hold at FF are those of r32, since the layout is the same: the least are
+32.7 ps of setup at ``read_pointer`` and +45.5 ps of hold at ``held``, and the output gate's enable has +42.5 ps.
The flow's worst hold is 0.2 ps above sign-off's.

::

   mask_diff: PASS, 8 layers changed (M2 M3 M4 M5 V1 V2 V3 V4), all among M1 M2 M3 M4 M5 V1 V2 V3 V4
   mask_diff: unchanged layers with shapes: Active BOUNDARY GCut Gate LIG LISD LVT M1 M6 M7 Nselect P_SUB Pselect SDT V0 V5 V6 fin well
   nets: 24839 of the start's 24913 signal and clock nets kept with their connections and routing (99.70%), 74 changed, 85 new; 47 of the start's were unrouted
   nets: 73 of the changed nets keep part of their routing (1499 of their 2095 wiring elements, 71.55%)
   eco2-keep-bad: refused, eco_splice: FAIL 5 wires and vias above M5 would be lost, on 1 nets
   check-masks-bad: refused, FAIL mask_diff: 151378 placed cells differ

Own checks of the new tops
==========================

Flat timing now reads both tops on the open extraction of their last flow stage (runs/r25), and the lane on its
sign-off extraction.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``qse_top_spares``
     - ``qse_top_eco2``
   * - flat timing, registers (setup SS, hold FF)
     - +49.0 / +10.6 ps
     - +38.1 / +10.6 ps
   * - flat timing, ports
     - +37.6 / +14.4 ps
     - +34.5 / +15.0 ps
   * - group means against the block's, SS and FF
     - within 4.2 and 3.5 ps
     - within 4.2 and 3.4 ps
   * - clock reference, SS and FF
     - 420.3 and 270.9 ps
     - 420.5 and 271.0 ps
   * - scan shift
     - 17 chains
     - 17 chains, the two used spare flops among them
   * - static IR drop, lane and top added
     - VDD 1.172%, VSS 1.364%
     - VDD 1.172%, VSS 1.364%
   * - pins against revision A, and against the base
     - 0 faults
     - 0 faults, 0 faults

The clock reference reads 8 ps later at SS than release 1.5's flat timing did on the router's extraction. ECO 2's four-state reset simulation, its twin test (16 of 16 episodes of kinds 0 to 3 the same) and the
refusals of the twin's open form and the stuck hold pass as in release 1.5. Its mutants are 26 of 30 (at the bar of
85%) and 19 of 20 in control, with lines 100% and branches 98.1% covered. The survivors are mutants 19, 23 and 26
(memory enables held at 1), 20 (a bit of the theo count's saturation compare) and, in control, 91 (a lane's reset
as the condition of its range write).

Hand-off and what was not done
==============================

``make views-eco2`` and ``make summary-eco2`` ran on the ECO 2 checkout after its run, and
``doc/pins_timing_reva_eco2.rst`` is its summary. The change picture (``make eco2-picture``) was drawn from the
work build of r32, whose final DEF equals this run's. The twin test's bench still repeats parts of the bench, and
ECO 2's mutant score sits at its bar. Every slack and power figure rests on the typical-only SRAM models and is an
estimate.
