============================================================================
r38: release 1.10, the 1,100 MHz grade laid out again to meet its own checks
============================================================================

Release 1.9 (runs/r37) left two of the grade's own checks failing. This run records the cause of each, lays out the
grade again with the mends of 983d342 and 7165036, signs both designs off and runs the grade's own checks on the
new layouts. No other design changes.

Two clean checkouts were built from empty folders by the Makefile's own targets, side by side, eight threads each:

- 7165036, the layout commit of this release: ``make grade1100``, then ``make signoff-1100 SIGNOFF_FLAGS=--record``
  (both sign-off runs and every own check of the grade), ``make census-1100``, ``make views-1100`` and
  ``make summary-1100``, and the other designs (``make revb-finish eco1 spares eco2 top6``);
- 396ddba, whose flow, constraints and RTL equal release 1.9's (80f4acc): ``make grade1100``,
  ``make check-final-1100``, ``make check-flat-1100`` and the same other designs, for the figures before the mends.

Before and after
================

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.9, runs/r37
     - Release 1.9 rebuilt here (396ddba)
     - Release 1.10 (7165036)
   * - ``check-final-1100``: the grade lane's synthesized cells and macros over its core, 53 to 55%
     - FAIL, 55.2% (2,951.7 um\ :sup:`2` of cells)
     - FAIL, 55.2% (2,951.7 um\ :sup:`2` of cells)
     - PASS, 54.0% (2,830.5 um\ :sup:`2` of cells, 2,907.9 of macros)
   * - ``check-flat-1100``: setup at SS in function mode, ports / registers
     - FAIL, -7.3 ps (``prc_ready``) / +27.9 ps
     - FAIL, -7.1 ps (``prc_ready``) / +20.3 ps
     - PASS, +12.6 / +35.0 ps
   * - ``check-flat-1100``: hold at FF in function mode, registers
     - +9.5 ps
     - +9.7 ps
     - +10.4 ps
   * - extraction that the flat check read
     - top: the flow's; lane: sign-off's
     - both levels the flow's (no sign-off run)
     - top: the flow's; lane: sign-off's

Shift mode passes in all three. In release 1.10 the port hold at FF is +7.8 ps, the group means are within 6.1 ps
of the block's at SS (the top's core registers) and 3.7 ps at FF (the west port registers), against 10 ps, and the
block's reference is 417.4 ps at SS and 267.4 ps at FF at the top's own registers.

Release 1.9's misses
====================

``check-final-1100`` on release 1.9's grade lane, rebuilt here:

::

   utilization: synthesized cells 2951.7 um2 and macros 2907.9 um2 are 55.2% of the core
   FAIL utilization: 55.2% of the core lies outside 53 to 55%

``check-flat-1100``, function mode at SS, as runs/r37 read it on the grade top's router extraction:

::

   Startpoint: u_west_input.prc_ready$_SDFF_PP0_
   Endpoint: prc_ready (output port clocked by clk)
      ...  450.3 ^ u_west_input.prc_ready$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
      ...  517.1 v u_west_input.prc_ready$_SDFF_PP0_/QN
      ...  546.7 ^ _13511_/Y (INVx1_ASAP7_75t_SL)
      ...  578.0 ^ rebuffer2378/Y (BUFx3_ASAP7_75t_SL)
      ...  611.7 ^ load_slew10736/Y (BUFx3_ASAP7_75t_SL)
      ...  652.3 ^ rebuffer3560/Y (BUFx2_ASAP7_75t_L)
      ...  680.3 ^ output3887/Y (BUFx3_ASAP7_75t_SL)
                              -7.3   slack (VIOLATED)

and as this run read it on the rebuilt layouts:

::

   flat func slow: setup registers WNS 20.3 ps TNS 0.0 ps (0 endpoints), setup ports WNS -7.1 ps TNS -7.1 ps (1 endpoints), ...
   flat timing func slow: FAIL

Synthesis of the grade lane
===========================

The grade lane is synthesized for area, as the 1,000 MHz lane is. The synthesis tool builds the area goal at
three efforts and a balanced build beside them, and keeps the one that rates best by its estimate of the layout.
Runs of the grade lane's synthesis alone, in a scratch folder, on the release 1.9 RTL and on the RTL before the
scheduler mend (4869a8d's parent):

.. list-table::
   :header-rows: 1

   * - Run
     - Build that stood
     - Cells
     - Area (cells and macros, um2)
     - Estimated miss of 909 ps
   * - RTL before the mend
     - area goal, effort 3
     - 17,962
     - 5,671.0
     - 87 ps
   * - release 1.9 RTL, as released
     - balanced, effort 2 (area goal's builds rated 0.1 to 0.7% worse)
     - 19,575
     - 5,783.0
     - 90 ps
   * - the same, another seed
     - area goal, effort 2
     - 19,592
     - 5,782.0
     - 73 ps
   * - the same, four tries from other seeds
     - balanced, effort 2
     - 19,575
     - 5,783.0
     - 90 ps
   * - the same, high in place of the highest effort
     - balanced, effort 2
     - 19,575
     - 5,783.0
     - 90 ps
   * - the same, medium effort
     - balanced, effort 2
     - 19,575
     - 5,783.0
     - 90 ps
   * - the same, low effort (area goal alone)
     - area goal, effort 1
     - 19,544
     - 5,784.4
     - 73 ps
   * - the same, built like the run before the mend
     - area goal, effort 3
     - 18,008
     - 5,666.1
     - 79 ps
   * - the same, built like the 1,000 MHz lane's synthesis
     - area goal, effort 3
     - 17,964
     - 5,661.8
     - 79 ps

The mend added a few gates, and after it the comparison of builds kept the balanced build by 0.1% of its rating.
That build is 117 um2 larger than the area goal's build at effort 3 of the same text, and its estimate misses the
clock by more. The area goal's build at effort 3 stands when the synthesis is built like an earlier run of the
same text; the 1,000 MHz lane's own synthesis, whose area goal's build stands at effort 3, gives such a record
with every run (its netlist stays byte for byte the same). The grade lane is now built like it (flow/grade1100.mk,
``LANE_LIKE``): 17,964 cells, and the synthesized cells take 54.0% of the frozen core.

The grade's ``prc_ready`` path
==============================

In release 1.9's grade top the ``prc_ready`` register sits at x = 183.6 um among the steering registers
(``entered``, ``spine_valid``) and the west input's tail registers, which one leaf buffer clocks; in revision A it
sits at x = 78.2 um. The west trim (flow/eco.tcl), which brings the west port registers' mean arrival to the
lanes', put two pads (39 ps at SS) in front of that leaf, so the output's register was clocked at 450.3 ps against
the port reference of 400.0 ps, and its 184 um of wire to the pin took four buffers. In revisions A and B and in
``qse_top6`` no pad stands in front of the leaf of ``prc_ready``'s register; their pads stand in front of leaves
that clock the west input's ``port_*`` registers, with steering registers (and, in ``qse_top6``, one leaf with
merge registers and another with two spare flops).

With ``WEST_TRIM_SKIP_OUTPUTS`` a leaf that clocks the register of an output port takes no pad. Applied to every
top, it changed no cell of revision A, but the trim no longer inserts and removes a trial pad at that leaf, so one
clock net (``clknet_4_1__f_clk``) lists its pins in another order, and revision A's final DEF, signed off in
release 1.9, differed in those bytes. The setting is therefore given to the grade alone (commit 7165036).

In this run's grade top (7165036) the ``prc_ready`` register sits at x = 99.3 um (``SDFHx1_ASAP7_75t_SL``); its
final DEF places it there, read by ``grep`` on ``build/qse_top_1100/9_final.def``. The top's synthesis reads
the grade lane's views, which changed with the lane, and its netlist (12,337 cells at sign-off, 12,205 in release
1.9) and placement differ from release 1.9's; which change moved the register was not traced.

Flat timing on sign-off's extraction
------------------------------------

The flat check is meant to read sign-off's extraction of a level where sign-off ran on its final DEF, but for a
top it compares the two DEFs byte for byte, and sign-off's copy lists the members of the top's placement group
(``ring_head``) in another order, so every top is timed on the flow's extraction. A scratch copy of the check whose
comparison is left out read both levels on sign-off's extraction. On release 1.9's grade (its layouts and sign-off
outputs, before this run's rebuild):

::

   flat func slow: setup registers WNS 27.9 ps TNS 0.0 ps (0 endpoints), setup ports WNS -10.1 ps TNS -10.1 ps (1 endpoints), ...
   FAIL clock: top core registers mean +10.4 ps from the mean over every register at slow, beyond 10 ps

On this release's grade, in the clean checkout of 7165036 after both sign-off runs (``FLAT_PARASITICS=signoff``,
every session on ``build/signoff/*/parasitics``):

::

   flat func slow: setup registers WNS 35.0 ps TNS 0.0 ps (0 endpoints), setup ports WNS 12.3 ps TNS 0.0 ps (0 endpoints), hold registers WNS 20.8 ps TNS 0.0 ps (0 endpoints), hold ports WNS 50.3 ps TNS 0.0 ps (0 endpoints)
   clock: top core registers mean +4.4 ps from the mean over every register at slow
   flat func fast: setup registers WNS 311.0 ps TNS 0.0 ps (0 endpoints), setup ports WNS 146.9 ps TNS 0.0 ps (0 endpoints), hold registers WNS 10.4 ps TNS 0.0 ps (0 endpoints), hold ports WNS 5.2 ps TNS 0.0 ps (0 endpoints)
   check-flat: 0 of 2 x 2 sessions failed

The check as written was not changed; its choice of extraction for tops is listed in BENUE-QSE Releases, section
Open items.

Layout and build
================

In the clean checkout of 7165036 the grade lane took 101 s from synthesis to its final stage and the grade top
155 s. The flow's last timing, and the top's west trim:

.. list-table::
   :header-rows: 1

   * - Design
     - Flow's final setup / hold (ps)
     - Release 1.9
   * - ``qse_lane_1100``
     - +18.4 / +10.7
     - +20.3 / +9.7
   * - ``qse_top_1100``
     - +8.3 / +7.4
     - +2.0 / +11.2

::

   eco: 3 pads in front of 7 leaf buffers of the west port registers, -2.7 ps slow and +3.3 ps fast from the lanes' registers, -5.5 and +1.7 before

The final DEFs of both checkouts, by their sha256 (first 16 digits):

.. list-table::
   :header-rows: 1

   * - Design
     - 396ddba (release 1.9)
     - 7165036 (release 1.10)
     - DEF
   * - ``qse_lane``
     - 57bee1f38f61965e
     - 57bee1f38f61965e
     - equal
   * - ``qse_top``
     - 6f0d73fede8ed1de
     - 6f0d73fede8ed1de
     - equal
   * - ``qse_top_revb``
     - c2a7847aceff2908
     - c2a7847aceff2908
     - equal
   * - ``qse_top_eco1``
     - 092f691b6332c1d1
     - 092f691b6332c1d1
     - equal
   * - ``qse_top_revb_eco1``
     - df341203d9a7add0
     - df341203d9a7add0
     - equal
   * - ``qse_top_spares``
     - cf57b86ee5985d5c
     - cf57b86ee5985d5c
     - equal
   * - ``qse_top_eco2``
     - a9f2727150f1f0d0
     - a9f2727150f1f0d0
     - equal
   * - ``qse_top6``
     - 6474f50f30ce4398
     - 6474f50f30ce4398
     - equal
   * - ``qse_lane_1100``
     - 169deae40d526951
     - 2065b90186df2a9f
     - new layout
   * - ``qse_top_1100``
     - 21dc318394a7f603
     - a8432d281ba3d3e1
     - new layout

The eight designs at 1,000 MHz are unchanged byte for byte, so their sign-off figures stand from runs/r37. The
grade's flow figures above equal those of an earlier work build of 7165036, given in its commit message; that
build's DEFs were not kept, so they were not compared byte for byte.

Sign-off
========

Both runs ran one after the other in ``make signoff-1100`` on the clean checkout of 7165036, with ``--record``
(runs/signoff.csv):

::

   SIGNOFF PASS qse_lane_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS qse_top_1100: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Design
     - Setup at SS / hold at FF
     - Workload power at TT (estimate)
     - Release 1.9
   * - ``qse_lane_1100``
     - +25.2 / +10.4 ps
     - 37.67 mW
     - +27.8 / +9.5 ps, 37.58 mW
   * - ``qse_top_1100``
     - +8.6 / +7.3 ps
     - 305.41 mW
     - +13.7 / +7.5 ps, 304.59 mW

Slacks and power rest on the typical-only SRAM models and are estimates. The top's drc took 1,045 s of its run.

Own checks
==========

``make signoff-1100`` ran every own check of the grade after both sign-off runs, and reported
``signoff steps failed: none``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-final-1100``
     - PASS: lane 54.0% (2,830.5 um\ :sup:`2` of synthesized cells, 2,907.9 of macros), density 60.9%; SLVT lane
       7.9%, top 18.4%, chip 9.2% of logic cells (with fill, decap and taps 5.9%, 8.8%, 6.8%)
   * - ``check-flat-1100``
     - PASS: registers +35.0 ps setup SS, +10.4 ps hold FF; ports +12.6 / +7.8 ps; group means within 6.1 ps (SS)
       and 3.7 ps (FF); reference 417.4 / 267.4 ps
   * - ``check-scan-1100``
     - PASS: lane 6,071 flops in 2 chains, top 53,921 flops in 17 chains, traced and shifted
   * - ``check-xprop-1100``
     - PASS
   * - ``check-pins-1100``
     - PASS: 287 and 307 pins, 0 faults against the 1,000 MHz lane and revision A
   * - ``ir-1100``
     - PASS: VDD 0.704% + 0.585% = 1.289%, VSS 0.734% + 0.766% = 1.501%, against 3%
   * - ``lane-budgets-1100``
     - PASS: 226 lane ports, 0 faults; least margin 15.4 ps (``rst_n``), then 31.5 ps (``mon_*``)
   * - ``bad-lane-budgets-1100``, ``bad-vt-list-1100``, ``bad-final-1100``
     - each refused its bad input as written

``make census-1100`` on sign-off's fast extraction and power run:

- hold cells: lane 415 (42 on scan inputs, 303 on ports), top 1,196 (49 on scan inputs);
- placed cells: 184,216 (8 x 20,149 with the SRAMs, and 23,024 at the top), 40 SRAMs;
- power: lane 37.67 mW, top 305.41 mW, of which 301.35 mW is the lanes'; the top's leakage 0.081 mW, 89.9% in
  SLVT cells.

``make views-1100`` wrote the grade's hand-off views, one corner a session, and ``make summary-1100`` generated
``doc/pins_timing_1100.rst`` from this run's sign-off reports. The pictures ``doc/images/qse_lane_1100.png`` and
``qse_top_1100.png`` are this checkout's ``9_final.png``.

Bad inputs
==========

``make signoff-lane`` (SIGNOFF PASS ``qse_lane``, +68.4 / +11.4 ps and 34.12 mW, as in runs/r37; not recorded) and
then ``make checks-bad`` ran on the clean checkout of 7165036: 13 passed, 2 failed, the same two as in runs/r37.

- ``bad-final-top``: refused with 140 faults, but the first lines name the east pins
  (``FAIL pin side: gw_data[32] is on the inside edge, not on the east``), not the aspect ratio that the target
  matches.
- ``bad-scan-balance-top``: in this run's ``make checks-bad`` the check stopped on a missing input, the lane's
  abstract after placement (``build/qse_lane/5_place/views/qse_lane.lef``), which ``make check-top`` builds and the
  target does not ask for. With ``make lane-abstract`` run first, ``make bad-scan-balance`` gave runs/r37's result:
  the case moved a flop from the ``ring_clk`` chain (``scan_in[16]``) into chain 0, chains 0 to 15 then hold 3,355
  to 3,356 flops, and the check passed the layout (``the check passed a bad input``).

Not done
========

- The other designs were not signed off again; their DEFs are release 1.9's, and their figures stand from runs/r37.
- ``make bad-scan-balance`` does not ask for the lane's abstract after placement, so on a build where
  ``make check-top`` has not run it stops on the missing file; that was not changed.
- The flat check's choice of extraction for tops was not mended; the scratch copy above was run once and is not in
  the tree.
