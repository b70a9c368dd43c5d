Runs
====

One row for each run that decided something. Slacks are at the slow corner for setup and the fast corner for
hold, and rest on the typical-only memory models, so every slack of the lane and of the top is an estimate.
Overflow is the global router's count of tracks over capacity; the DRC count is the router's own markers,
or the sign-off deck's markers outside the rules that stock blocks break where the run says sign-off.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit or state
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC count
     - Area (um2)
   * - ``r01_first_synthesis.rst``
     - 74fe663, b49e2d5
     - lane and top
     - synthesis
     - +4 (estimate)
     - 0
     - n/a
     - n/a
     - n/a
     - 5,664 lane, 2,178 top
   * - ``r02_lane_route.rst``, first sign-off
     - 30e5c8d, M5 straps at 5.4 um
     - lane
     - sign-off (OPEN)
     - +37.2
     - 0
     - +9.7
     - 0
     - 0
     - 3,602 cells, 10,624 core
   * - ``r02_lane_route.rst``
     - 6973605, M5 straps at 2.7 um
     - lane
     - sign-off (PASS)
     - +43.6
     - 0
     - +10.0
     - 0
     - 0
     - 3,580 cells, 10,624 core
   * - ``r03_top_clock.rst``, one tree
     - 30e5c8d (placed)
     - top
     - clock tree
     - not repaired
     - n/a
     - n/a
     - n/a
     - n/a
     - 89,197
   * - ``r03_top_clock.rst``, taps, skew 30 ps
     - 30e5c8d (placed)
     - top
     - clock tree
     - -131.7
     - -18,667
     - +10.0
     - n/a
     - n/a
     - 89,441
   * - ``r03_top_clock.rst``, merge on the east tap
     - 30e5c8d (placed)
     - top
     - clock tree
     - +11.7
     - 0
     - +9.8
     - n/a
     - n/a
     - 89,425
   * - ``r04_top_route.rst``, first sign-off
     - 30e5c8d
     - top
     - sign-off (FAIL)
     - +15.4
     - 0
     - +4.5
     - 0
     - 0 router; the deck's markers came from lanes misplaced in the GDS
     - 3,761 cells, 124,837 die
   * - ``r04_top_route.rst``, mesh only over the lanes
     - 6973605
     - top
     - sign-off (OPEN)
     - +19.2
     - 0
     - +8.9
     - 0
     - 0
     - 3,694 cells, 124,837 die
   * - ``r04_top_route.rst``, M6 at 2.7 um over the lanes
     - 6973605
     - top
     - sign-off (OPEN)
     - +51.7
     - 0
     - +9.2
     - 0
     - 0
     - 3,791 cells, 124,837 die
   * - ``r05_rtl_freeze.rst``
     - 6973605
     - lane and top
     - RTL freeze
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - lane outline 119.232 x 90.18 um, die 526.608 x 237.06 um
   * - ``r06_clean_signoff.rst``
     - 12149de, clean checkout
     - lane and top
     - sign-off (lane PASS, top OPEN)
     - lane +43.6, top +51.7
     - 0
     - lane +10.0, top +9.2
     - 0
     - 0
     - 183,117 placed cells
   * - ``r07_mutants_and_weaknesses.rst``
     - 4e27972 (bench), 6973605 (RTL)
     - top
     - mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``r08_block_clock.rst``
     - 69821ff
     - top, flat
     - ECO on the routed top, flat timing
     - flat: registers +43.1, ports +9.9
     - 0
     - flat: registers +9.2, ports +15.5
     - 0
     - 0
     - 3,931 (top cells)
   * - ``r09_closure.rst``
     - 50728ce (lane, top), 38b892a (revision B)
     - lane, top, revision B
     - sign-off (lane PASS, top FAIL on stale pending rows, revision B PASS)
     - lane +53.7, top +9.5, B +7.7
     - 0
     - lane +8.0, top +8.7, B +5.3
     - 0
     - 0
     - cells: lane 3,874, top 3,931, B 3,987
   * - ``r10_release.rst``
     - 322cbf6, clean checkout
     - lane, top, revision B
     - release sign-off (PASS at all three)
     - lane +53.7, top +9.5, B +11.1
     - 0
     - lane +8.0, top +8.7, B +4.8
     - 0
     - 0
     - cells: lane 3,874, top 3,931
   * - ``r11_lane_area.rst``
     - 9166834 against 6973605; 5a78fdb
     - lane
     - synthesis by unit, then routing
     - +53.4 (tree stage)
     - 0
     - +10.0 (tree stage)
     - 26 edges
     - 0
     - synthesized 2,856.5 (54.3% of the core)
   * - ``r12_rc_correlation.rst``
     - 9166834 layouts; 64c9fc4
     - lane, top
     - wire values fitted to extraction
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``r13_clock_insertion.rst``
     - 322cbf6 against 64c9fc4
     - top, flat
     - clock trees, ECO, flat timing
     - west inputs +37.5 (was +8.6)
     - 0
     - west inputs +7.2 (was +8.6)
     - 0
     - 0
     - block mean 412 ps at SS (was 574)
   * - ``r14_release.rst``
     - 64c9fc4, clean checkout
     - lane, top, revision B
     - release sign-off (PASS at all three)
     - lane +57.1, top +36.0, B +13.2
     - 0
     - lane +8.6, top +8.2, B +12.1
     - 0
     - 0
     - cells: lane 3,771
   * - ``r15_hold_census.rst``
     - 64c9fc4 release build
     - lane, top
     - hold cells, scan pairs and power measured
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - hold cells: lane 244.8, top 347.9
   * - ``r16_scan_order.rst``
     - 64c9fc4 against e897670
     - lane, top, revision B
     - chains stitched to the tree, memory clock lead
     - lane +53.3, top +47.2, B +25.0
     - 0
     - lane +10.6, top +8.3, B +12.6
     - 0
     - 0
     - hold cells: lane 41.6, top 56.5
   * - ``r17_release.rst``
     - e897670, clean checkout
     - lane, top, revision B
     - release sign-off (PASS at all three)
     - lane +53.3, top +47.2, B +25.0
     - 0
     - lane +10.6, top +8.3, B +12.6
     - 0
     - 0
     - cells: lane 3,532
   * - ``r18_eco1_review.rst``
     - bf02774, the plan of ECO 1
     - ECO 1 plan
     - review (12 faults, none high)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``r19_eco1_layout.rst``
     - 533a24f to 54e4073, work build
     - ECO 1 on revisions A and B
     - six ECO runs, sign-off of run 5 (A) and run 6 (B)
     - A +48.7, B +28.7
     - 0
     - A +6.9, B +12.0
     - 0
     - 0
     - cells added: A 897 to 902, B 884
   * - ``r20_release.rst``
     - 54e4073, clean checkout
     - lane, top, revision B, both ECO revisions
     - release sign-off (PASS at all five)
     - lane +53.3, top +47.2, B +25.0, A with ECO 1 +49.8, B with ECO 1 +28.7
     - 0
     - lane +10.6, top +8.3, B +12.6, A with ECO 1 +6.0, B with ECO 1 +12.0
     - 0
     - 0
     - cells added: A 902, B 884
   * - ``r21_grade_review.rst``
     - 79a9ce0, the plan of the 1,100 MHz grade
     - grade plan
     - review (9 faults, 1 high)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``r22_grade_layout.rst``
     - 89b4210 to 4953860, work build
     - the grade's lane and top at 909 ps
     - six lane and four top runs, trial sign-off of run 6
     - lane +29.6 (sign-off), top +8.0 (flow)
     - 0
     - lane +10.3 (sign-off), top +10.8 (flow)
     - top 3 tracks at global route, then 0
     - 0
     - lane 21,110 cells, top 22,927 cells
   * - ``r23_release.rst``
     - f1015b3, two clean checkouts
     - all seven designs
     - release sign-off (PASS at all seven)
     - 1,000 MHz as r20; lane 1,100 +29.6, top 1,100 +21.1
     - 0
     - 1,000 MHz as r20; lane 1,100 +10.3, top 1,100 +1.8
     - 0
     - 0
     - grade: 191,807 placed cells over the chip
   * - ``r24_release.rst``
     - bab3534, clean checkout
     - all seven designs
     - release sign-off in one run (PASS at all seven)
     - as r23
     - 0
     - as r23
     - 0
     - 0
     - as r23; every final DEF equal to a641b5f's build
   * - ``r25_hold_gap.rst``
     - 02a894b, release 1.4 build
     - the grade's top, flow against sign-off
     - timing only, one setting at a time
     - +21.6 (flow, fixed set-up), +21.1 (sign-off)
     - 0
     - +1.79 (flow, fixed set-up), +1.80 (sign-off)
     - n/a
     - n/a
     - n/a
   * - ``r26_eco2_review.rst``
     - d81a5d1, the plan of the spare base and ECO 2
     - spare base and ECO 2 plan
     - review (8 faults, 2 high)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``r27_spare_base.rst``
     - d81a5d1 to 1e88428, work build
     - the spare base
     - layout and trial sign-off
     - +38.0 (flow), +36.8 (sign-off)
     - 0
     - +11.28 (flow), +11.35 (sign-off)
     - 0
     - 0
     - 706 spare cells, 23,266 logic cells
   * - ``r28_eco2_layout.rst``
     - ce3aa00 to 7b8a007, work build
     - ECO 2 on the spare base
     - six mappings routed in metal, trial sign-off of the last
     - +29.8 (flow), +29.3 (sign-off)
     - 0
     - +11.1 (flow), +11.3 (sign-off)
     - 0
     - 0
     - 87 spares used, 0 cells added
   * - ``r29_release.rst``
     - 7b8a007, three clean checkouts
     - all nine designs
     - release sign-off (PASS at eight; ECO 2 open on its frozen layers)
     - as r24; spare base +36.8, ECO 2 +29.3
     - 0
     - as r24; spare base +11.4, ECO 2 +11.3
     - 0
     - 0
     - 706 spare cells; ECO 2 adds no cell
   * - ``r30_eco2_kept_wiring.rst``
     - 81d93a4 and the work tree, scratch runs
     - ECO 2's touched nets
     - scratch routes at M7, base wiring kept
     - not timed
     - n/a
     - n/a
     - 0
     - 0
     - new vias on V5 in every run
   * - ``r31_eco2_upper_apart.rst``
     - the work tree, scratch runs
     - ECO 2's touched nets
     - scratch routes with the upper wiring held apart
     - not timed
     - n/a
     - n/a
     - 0
     - 46, 16,564 and 13,436
     - both climbing nets routed anew
   * - ``r32_eco2_parts.rst``
     - 158c4af, work build
     - ECO 2 on the spare base
     - layout, flow's final timing, trial ``[frozen]``
     - +32.7 (flow)
     - 0
     - +11.5 (flow)
     - 0
     - 0
     - V1 to V4 and M2 to M5 changed, 87 spares used
   * - ``r33_release.rst``
     - 1d6cfc5, three clean checkouts
     - all nine designs
     - release sign-off (PASS at nine)
     - as r29; ECO 2 +36.0
     - 0
     - as r29; ECO 2 +11.3
     - 0
     - 0
     - ECO 2 changes V1 to V4 and M2 to M5 alone
   * - ``r34_top6_layout.rst``
     - ff4fd05 (work build)
     - ``qse_top6``
     - layout, flat timing, own checks, sign-off (FAIL on the locked bench's ``priority_overflow`` and the record)
     - +39.3
     - 0
     - +12.6
     - 0 (21 tracks over the adjusted capacity)
     - 0
     - 103,660 die, 3,420 cells
   * - ``r35_release.rst``
     - d126c90, five clean checkouts
     - all ten designs
     - release sign-off (PASS at eight, OPEN at ``qse_top6``, one not finished)
     - as r33; ``qse_top6`` +39.3
     - 0
     - as r33; ``qse_top6`` +12.6
     - 0
     - 0
     - final DEFs of the eight-lane designs equal release 1.6's
   * - ``r36_release.rst``
     - 7062ef6 (work build)
     - all ten designs
     - sign-off (PASS at six, OPEN at ``qse_top6``, three not finished), ECO 2 at the flow's timing
     - lane +50.1, top +44.0; ECO 2 -98.1 (flow)
     - 0
     - lane +7.2, top +8.3
     - 0
     - 0
     - as r35
   * - ``r37_release.rst``
     - 80f4acc (clean checkout)
     - all ten designs
     - sign-off (PASS at nine, OPEN at ``qse_top6`` on its requote span)
     - lane +68.4, top +41.9; ECO 2 +8.7
     - 0
     - lane +11.4, top +8.5; ECO 1 B +1.4
     - 0
     - 0
     - as r36
   * - ``r38_release.rst``
     - 7165036 (clean checkout), against 396ddba
     - the 1,100 MHz grade; the eight other designs rebuilt and compared
     - sign-off of the grade (PASS at both levels), the grade's own checks (all pass)
     - grade lane +25.2, grade top +8.6
     - 0
     - grade lane +10.4, grade top +7.3
     - 0
     - 0
     - grade lane 3,565, grade top 3,720; final DEFs of the eight other designs equal release 1.9's
