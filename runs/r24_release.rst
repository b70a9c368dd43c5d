=====================================
r24: release 1.4 in one sign-off run
=====================================

The review of release 1.3 made five findings on the flow's scripts. Commit bab3534 takes up four of them, the
fourth in part. Then one clean ``make signoff`` of all seven designs stands for the two halves of r23.

The refactor
============

- The census, the scan order and the chains' tracing read cells by one buffer test and one hold-cell test
  (``buffer_master`` and ``hold_cell`` in ``flow/load.tcl``). Before, the census, ``next_scan_element`` and the scan
  order each had a copy of their own.
- ``tree_timing`` in ``flow/load.tcl`` is the usual start of a timing session once the tree stands: the constraints
  without case analysis, propagated clocks and free test inputs. It stands where ten scripts, ``scripts/rc_clock.tcl``
  and ``scripts/rc_clock_path.tcl`` among them, had the same four lines.
- ``through_slack`` in ``flow/eco.tcl`` gives the least slack of the timer's paths through a pin
  (``find_timing_paths``). It no longer parses ``report_checks`` text. The port hold trim reads it
  (``PORT_HOLD_TRIM``).
- One comment in ``flow/top_cts.tcl`` is wrapped to the width of the rest.

``flow/load.tcl`` is an input of every stage, so every stage ran again. ``make lane top revb eco1`` and then
``make grade1100`` were run on clean checkouts of a641b5f and of bab3534, each with a fresh build folder, side by
side (17 minutes each). The two builds gave the same results byte for byte at all seven designs: final DEFs,
netlists and GDS. The pictures of both builds and of the sign-off run below equal those committed in doc/images. The commits from f1015b3 to a641b5f change no
stage input.

Two findings of that review are left as they were:

- The port hold trim still shrinks the hold cells after the fact. The deeper fix would stop the tree stage's hold
  repair from over-sizing them on estimates, and it was not made, because it would change the 1,000 MHz layouts,
  which must keep building byte for byte.
- The census's ``hold_view`` still parses the text of ``report_checks -format full_clock_expanded``.

The sign-off run
================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of bab3534 with a fresh build folder and the flow's
defaults (8 threads), placed where the lock check applies. It built all seven designs, ran the sign-off command on
each and then every own check on each top. It took 136 minutes::

   SIGNOFF PASS qse_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS qse_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS qse_top_revb: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS qse_top_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS qse_top_revb_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS qse_lane_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS qse_top_1100: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff steps failed: none

The lock check passed at every design (3 of 3 items). Record does not apply in a run that writes it, and the
figures written to ``runs/signoff.csv`` equal those recorded by r23 line for line. The run's final DEFs and
netlists equal the refactor's builds above. Setup at SS and hold at FF from each report:

.. list-table::
   :header-rows: 1

   * - Design
     - Setup at SS
     - Hold at FF
   * - ``qse_lane``
     - +53.3 ps
     - +10.6 ps
   * - ``qse_top``
     - +47.2 ps
     - +8.3 ps
   * - ``qse_top_revb``
     - +25.0 ps
     - +12.6 ps
   * - ``qse_top_eco1``
     - +49.8 ps
     - +6.0 ps
   * - ``qse_top_revb_eco1``
     - +28.7 ps
     - +12.0 ps
   * - ``qse_lane_1100``
     - +29.6 ps
     - +10.3 ps
   * - ``qse_top_1100``
     - +21.1 ps
     - +1.8 ps

The own checks gave the same lines as r20 (1,000 MHz designs) and r23 (the grade). The grade's:

::

   scan shift qse_lane: PASS, 2 chains
   scan shift qse_top: PASS, 17 chains
   xprop: PASS (simulator exit 0, log build/checks_1100/xprop/xprop.log)
   flat func slow: setup registers WNS 38.6 ps, setup ports WNS 14.1 ps, hold registers WNS 24.9 ps, hold ports WNS 30.4 ps
   flat func fast: setup registers WNS 310.5 ps, setup ports WNS 147.1 ps, hold registers WNS 10.3 ps, hold ports WNS 10.4 ps
   vt level: 21110 cells, SL 6.5%, L 12.6%, R 81.0%                              (lane)
   vt level: 22927 cells, SL 17.9%, L 10.5%, R 71.5%                             (top)
   vt with blocks: 191807 cells, SL 7.8%, L 12.3%, R 79.8%
   check_pins: build/qse_lane_1100/9_final.def against build/qse_lane/9_final.def: PASS, 0 faults
   check_pins: build/qse_top_1100/9_final.def against build/qse_top/9_final.def: PASS, 0 faults
   ir VDD: lane 0.704 % + top 0.583 % = 1.287 % (pass, at most 3.0)
   ir VSS: lane 0.734 % + top 0.764 % = 1.498 % (pass, at most 3.0)
   check_lane_budgets: 219 lane ports ... against signoff/qse_lane_1100.toml: PASS, 0 faults
   bad-lane-budgets-1100: refused, FAIL output qt_ask[0]: the top takes 376.5 ps, over the lane's budget of 300 ps
   bad-final-lane-1100: refused, FAIL vt: SL cells are 46.9% of the level's logic cells, over 35%
   bad-final-top-1100: refused, FAIL vt: SL cells are 82.7% of all the level's cells, over 35%

This run was not followed by ``make views summary`` or ``make census-1100``. Those figures stay r23's, made from
layouts that are equal byte for byte. CI (``make ci``) passed on a clean clone of bab3534 with 13 passed and
0 failed.
