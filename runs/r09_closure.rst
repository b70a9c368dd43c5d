======================================
r09: closure runs on the working build
======================================

Lane and top of commit 50728ce (RTL of aaf51d8), revision B of commit 38b892a's flow before the core root sizing,
all built with the flow's defaults on the working build. ``signoff run`` with ``--record`` on each, one after the
other for the lane, then the top and revision B side by side. Logs were read in full; the lines below are
excerpts.

Lane
====

::

   PASS  slack        36 of 36 items passed, 90 s
   PASS  gatesim      24 of 24 items passed, 436 s
   PASS  mutants      2 of 2 items passed, 480 s
   PASS  ir           2 of 2 items passed, 584 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS qse_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lane's IR drop is 0.642% (VDD) and 0.670% (VSS) of 1.2%, and 29 of 30 mutants (18 of 20 in control) were
caught. An earlier run the same day failed ``sdc`` on the new monitor outputs, which had no budget in
``signoff/qse_lane.toml`` (``fail output_delay/func: mon_class[0] ... no [[timing.port]] gives output_ns``), and
``record`` on the figures that the RTL changes moved. Both were mended (a ``mon_*`` budget, ``--record``).

Top, revision A
===============

::

   PASS  slack        36 of 36 items passed, 299 s
   PASS  power        4 of 4 items passed, 640 s
   PASS  ir           2 of 2 items passed, 1484 s
   PASS  clocks       16 of 16 items passed, 1528 s
   PASS  mutants      2 of 2 items passed, 2034 s
   PASS  drc          3 of 3 items passed, 2328 s
   FAIL  goals        2 of 4 items passed
         fail pending/requote_span_at_8_lanes: nothing fails under the pending row ...: remove the row
         fail pending/bench_fill_to_quote_cycles: nothing fails under the pending row ...: remove the row
   SIGNOFF FAIL qse_top (not signed off): 28 passed; failed: goals

IR reads 0.532% (VDD) and 0.697% (VSS) of 1.8%, mutants 26 of 30 caught and 19 of 20 in control. The survivors are
three memory enables held at 1 (``u_pos_rf`` and ``u_quote_rf`` read enables, ``u_theo_ram`` chip enable), which
no port shows and which ``tests/bench_probes.sh`` refuses outside the command, and lane 3's ``first_due[11]``
held at 1. The run read ``signoff/pending`` when it started, before the two goal rows were removed: both goals are met
(``requote_span_at_8_lanes`` 32 against 32.4, ``bench_fill_to_quote_cycles`` 26 against 28), and the command
refuses a pending row under which nothing fails. Every other check passed, so the next whole run is expected to
pass; the release run (r10) is that run.

Revision B
==========

::

   PASS  frozen       3 of 3 items passed, 213 s
   PASS  slack        36 of 36 items passed, 246 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS qse_top_revb: 30 passed; not applicable: antenna, rebuilt, faults, record

The frozen check compares ports, logic and pin order with revision A's final DEF.

Own checks on this build
========================

* Flat timing, revision A: 0 of 4 sessions failed, every group within 10 ps of the block's mean (r08).
* Flat timing, revision B: the top's groups read +10.1 to +12.4 ps at the slow corner. A sizing step at the core
  root (commit aeb877b) brought them to +9.7 (core), +9.9 (west) and +12.0 ps (east); sizing the east port
  registers' leaf buffers too brought them within 10 ps but left west input paths 3 ps short of setup, so it was
  dropped. The east group stays in the pending list.
* Scan shift: 17 chains on the top (16 of 3,355 flops, 139 on ``ring_clk``) and 2 in the lane (3,035 and 3,036),
  every bit intact.
* Four-state reset: ``prc_ready``, ``gw_valid``, ``mon_*`` and ``ring_out`` known after reset.
* Floorplan, revision A: the top passes; the lane's cells fill 56.1% of its frozen core, outside the 53 to 55%
  band (pending).
* Pins, revision B against A: 307 pins compared, 0 faults; revision B's floorplan check passes (2.25:1).

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Top, revision A
     - Revision B
   * - verdict
     - PASS
     - FAIL (stale pending rows only)
     - PASS
   * - setup slack, SS
     - +53.7 ps
     - +9.5 ps
     - +7.7 ps
   * - hold slack, FF
     - +8.0 ps
     - +8.7 ps
     - +5.3 ps
   * - power, workload
     - 34.2 mW
     - 277.8 mW (lanes included)
     - 277.9 mW
   * - static IR drop, worst rail
     - 0.67%
     - 0.70%
     - 0.70%
   * - placed cells
     - 21,118
     - 26,879 (195,823 with the lanes)
     - 28,245
   * - clock latency, mean
     - 191 ps
     - 584 ps
     - 593 ps

Every slack rests on the typical-only SRAM Liberty and is an estimate.
