=========================
r20: release 1.3 sign-off
=========================

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit 54e4073, with a fresh build folder and the
flow's defaults (8 threads). It rebuilt the lane, the top and revision B to GDS, made ECO 1 on both revisions'
final databases (``qse_top_eco1`` and ``qse_top_revb_eco1``), ran the sign-off command on all five designs and then
every own check on each. It took 124 minutes. The lane's, the top's and revision B's final DEFs and the lane's GDS
equal release 1.2's (runs/r17) byte for byte, and both ECO layouts equal those of the work build that runs/r19
describes. The figures it recorded are in ``runs/signoff.csv``. ``make views summary`` on the same build wrote the
hand-off views and the four pin and timing summaries, and ``make hold-census`` with every top gave the hold
figures below. A first release run of 0045094 was stopped during the lane's sign-off, when the work build's port
margins showed ``prc_ready`` 16 ps short of release 1.2; 54e4073 mends that (runs/r19).

Verdicts
========

::

   SIGNOFF PASS qse_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS qse_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS qse_top_revb: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   SIGNOFF PASS qse_top_eco1: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   SIGNOFF PASS qse_top_revb_eco1: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   signoff steps failed: none

The lock check is not applicable in a checkout outside the project's folder; ``signoff lock`` passes in the
project's own folder and in CI. Record is not applicable in a run that writes it. The pending list is empty.

Own checks
==========

The lines of the ECO revisions (those of the lane, the top and revision B are as in runs/r17)::

   xprop: PASS (simulator exit 0, log build/checks_eco1/xprop/xprop.log)
   scan chains qse_top: 17, longest 3362 flops, 33.62 us a load at 100 MHz
   scan shift qse_top: PASS, 17 chains                                    (each ECO revision)
   check-flat: 0 of 2 x 2 sessions failed                                 (each ECO revision)
   scan balance, chains 0 to 15: 3361 to 3362 flops, mean 3361.3, longest 0.02% over the mean
   check_floorplan: build/qse_top_eco1/9_final.def: PASS, 0 faults
   check_floorplan: build/qse_top_revb_eco1/9_final.def: PASS, 0 faults
   check_pins: build/qse_top_eco1/9_final.def against build/qse_top/9_final.def: PASS, 0 faults
   check_pins: build/qse_top_revb_eco1/9_final.def against build/qse_top_revb/9_final.def: PASS, 0 faults
   ir VDD: lane 0.642 % + top 0.530 % = 1.172 % (pass, at most 3.0)      (each ECO revision)
   ir VSS: lane 0.670 % + top 0.695 % = 1.364 % (pass, at most 3.0)
   cells: 902 logic and 1190 fill or decap added, 0 logic and 1431 fill or decap removed, ...
   nets: 22983 of the start's 23368 signal and clock nets kept with their connections and routing (98.35%), ...
   cells: 884 logic and 895 fill or decap added, 0 logic and 1230 fill or decap removed, ...
   nets: 23438 of the start's 24218 signal and clock nets kept with their connections and routing (96.78%), ...
   eco_routes refused revision B against revision A: FAIL eco_routes: 0.25% of the start's nets kept, below 90.0%
   eco1-counts: pass
   eco1-counts-bad: count_wrap refused, cycle 11: counts 00000000 fffffffd ffffffff, expected ffffffff ...
   eco1-counts-bad: count_compare_bit refused, cycle 163: counts fe000000 fdffffff fe000000, expected ...

The ECO's top drops read the same as the base's to the third decimal: the change adds 0.1 mW to the top's
276.7 mW.

Figures
=======

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Figure (sign-off unless named)
     - Revision A
     - A with ECO 1
     - Revision B
     - B with ECO 1
   * - setup slack at SS
     - +47.2 ps
     - +49.8 ps
     - +25.0 ps
     - +28.7 ps
   * - hold slack at FF
     - +8.3 ps
     - +6.0 ps
     - +12.6 ps
     - +12.0 ps
   * - workload power
     - 276.64 mW
     - 276.75 mW
     - 276.72 mW
     - 276.83 mW
   * - placed cells of the top
     - 21,834
     - 22,736
     - 22,684
     - 23,568
   * - cells added, moved, resized, removed (sign-off ``frozen``)
     -
     - 902, 0, 0, 0
     -
     - 884, 0, 0, 0
   * - nets routed again (``nets_rerouted``), start's nets kept as routed
     -
     - 1,285; 98.35%
     -
     - 1,663; 96.78%
   * - flat timing, registers / ports, setup at SS
     - +46.1 / +48.6 ps
     - +24.1 / +52.4 ps
     - (ports +33.8 ps)
     - +38.3 / +33.1 ps
   * - flat timing, registers / ports, hold at FF
     - +10.6 / +10.5 ps
     - +10.6 / +9.7 ps
     - (ports +15.3 ps)
     - +10.6 / +13.5 ps
   * - worst group against the block's mean, SS / FF
     - +6.0 / 1.8 ps
     - +7.0 / 1.5 ps
     - 4.9 / 2.0 ps
     - +6.9 / 2.9 ps
   * - hold cells of the top (``make hold-census``, FF)
     - 906
     - 912
     - 1,185
     - 1,190
   * - mutants, all / control (patched design for the ECO revisions)
     - 27 of 30, 19 of 20
     - 26 of 30, 19 of 20
     - 27 of 30, 19 of 20
     - 26 of 30, 19 of 20

No slack fell by more than 10 ps except flat setup at revision A, whose worst path is now one of the change's
own: ``quote_count[9]`` to ``quote_count[28]`` at +24.1 ps, a weak ``AO32x1`` driving the flop's D pin over some
80 um. The worst path of the base there, into ``u_class_acc.g_class[6].vega_total[44]``, went from +46.1 to +40.0
ps, since the taps made the core's clock 2 to 3 ps later. Hold at FF fell 2.3 ps at revision A: the worst hold path
is still the west input into ``u_west_input.port_quantity[2]``, whose register the taps on the west trunk now clock
some 2 ps later. Revision B's flat port paths are those of its west inputs, +33.1 ps against
+33.8 in release 1.2.

The change's own cells (690 named ``u_recon_counts``, ``count_clear`` or ``eco1_``, the repair's buffers aside)
take 0.077 mW, 2.2% of the top's own cells' power. In the workload the fill gate is enabled 2.1% of the cycles, the
theo gate 3.2% and the quote gate 61.3%. Revision B carries 279 more hold cells than revision A, as in release 1.2;
the ECO adds six at A and five at B, on the new scan inputs.

Not run or open
===============

- The census counts FF only.
- The workload seeds were not rerun for the base designs, whose RTL and bench are unchanged; the patched bench
  ran its twelve runs on the patched RTL, on the synthesized netlist and on both ECO revisions' final netlists
  (sign-off's bench and gate-level runs).
- Every slack and power figure rests on the typical-only SRAM models and is an estimate.

CI
==

``.ci/run`` with an empty environment on a clean clone of 266704d passed (12 passed, 0 failed, 13.5 minutes),
the patched bench on the patched RTL and the counts' saturation test included. Later commits change the README
and the records only.
