====================================
r36: release 1.8, four faults mended
====================================

Release 1.8 mends four RTL faults, each shown at the top's ports with traffic that the Interface allows, and lays
out every design once more from the mended RTL. The faults and their mends are in commit f357d0a:

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Unit
     - Fault
     - Mend
   * - ring head
     - an op 3 header started no frame, so its data bytes were tested as headers; E0 1B B0 00 12 34 framed B0 00
       as a read of lane 0's status, and a data byte with op 1 and node 15 after one with op 0 wrote every lane
     - an op 3 header starts a frame of its target's length whose bytes are not pushed (one ``ring_clk`` flop)
   * - quote merge
     - a first quote in a lane's output register, with both spine entries ordinary, left the lane in the third
       group; up to about 24 quotes of other lanes left ahead of it
     - the registered urgent bit also holds ``qt_valid`` and ``qt_first`` of the output register
   * - requote scheduler (lane)
     - a pending pass started only after ``pass_active`` fell, one idle issue cycle per pass start
     - a pending pass starts in the cycle of the last strike of the pass before
   * - top
     - a simulation-only block stopped the run when two lanes raised ``mon_first`` together, a documented case
     - removed

Each fault has a run of the project's own tests (``make own-tests``, at eight and six lanes, commit 8423b44), and
``make own-tests-bad`` shows each run failing on the RTL without its mend:

::

   own-tests-bad-op3: refused, lanes8,op3_frame FAIL
   own-tests-bad-merge: refused, lanes8,first_in_register FAIL
   own-tests-bad-pass: refused, lanes8,pass_gap FAIL
   own-tests-bad-monitor: refused, lanes8,mon_first_pair FAIL

On a sweep of seeds 1 to 16 without its mend, ``first_in_register`` flagged 32 to 206 quotes at six, seven and eight lanes,
and ``pass_gap`` saw the pending passes end at E + 2, 4, ..., 32 instead of E + 1 to E + 16. The locked
testbench, copied from the lock with its workload's span of a class whose every quote moves, passes its 19 runs on
the mended RTL. The ECO patches were refreshed for line offsets only.

Layout
======

Every design was laid out again in one work build of the commits up to 7062ef6, by the Makefile's targets: new
runs of the lane, the grade's lane, revision A, the spare base, the grade's top and ``qse_top6``, revision B on
revision A's database, ECO 1 on both revisions, and ECO 2 on the spare base. Two stages needed a change.

Revision B with ECO 1 routed at -48.95 ps setup at ``u_ring_master.word[1]`` after the first round, whose estimate
kept 30 ps in hand. The second round inserted 133 buffers, and their legalizing shifted three locked start cells
by one to three sites (``_13960_`` 108 nm, ``_16203_`` 54 nm, ``load_slew8819`` 162 nm), so the start check
stopped the stage. The repair now puts start cells back at their places, as it already gave resized ones their
masters back (2d40669). The stage then ends at +11.32 ps, with 1,053 cells added. Revision A with ECO 1 needs no
second round, and its final DEF did not change.

ECO 2 is not closed on the new spare base. Its change in metal alone misses setup at SS:

.. list-table::
   :header-rows: 1

   * - Attempt
     - ``entry_valid[0]``
     - ``entry_valid[1]``
     - ``read_pointer``
     - output gate's enable
     - worst
   * - spare base, before the change
     - +118.7 ps
     - +118.7 ps
     - +101.2 ps
     - +55.5 ps
     -
   * - 1: release 1.7's mapping, ``take`` and ``take_far`` late
     - -100.8 ps
     - -20.0 ps
     - -93.9 ps
     - -49.5 ps
     - -100.8 ps
   * - 2: the merge registers' old D nets late as well (7062ef6)
     - -14.8 ps
     - -97.9 ps
     - -98.1 ps
     - -49.1 ps
     - -98.1 ps

The cells on these paths need spares within about 15 um of the merge's east entries at (308, 120) um. Clusters a0
and m0 hold one OAI21 and one OAI22 each, so the second register of each pair takes cluster c5, 38 um away. The
enable's path is bounded by the base: the kept M6 and M7 wiring of the enable starts at its far driver, 37 um from
the clock gate, and the AND2 that the change adds there takes 50.9 ps of the path's 55.5 ps. On release 1.7's base the
same gate left the enable +42.5 ps (runs/r32). A base with more slack on ``take``, or spares placed at the merge's registers, is the
next step, and was not tried.

The scheduler's path from ``pending`` to ``pass_active`` now also runs through ``pass_issue``. At the grade, on
the lane's sign-off extraction at SS, the scheduler's registers keep +48.3 ps (``pass_index``), +54.7 ps
(``pass_active``) and +88.7 ps (``pass_end``), against the grade lane's worst +21.3 ps at an input port.

Flow's last timing (setup at SS and hold at FF, ps):

.. list-table::
   :header-rows: 1

   * - Design
     - Setup
     - Hold
   * - ``qse_lane``
     - +35.18
     - +7.88
   * - ``qse_lane_1100``
     - +23.38
     - +10.11
   * - ``qse_top``
     - +38.06
     - +10.50
   * - ``qse_top_revb``
     - +36.99
     - +12.26
   * - ``qse_top_eco1``
     - +22.55
     - +10.26
   * - ``qse_top_revb_eco1``
     - +11.30
     - +12.26
   * - ``qse_top_1100``
     - +13.05
     - +10.40
   * - ``qse_top_spares``
     - +34.55
     - +11.12
   * - ``qse_top_eco2``
     - -98.11
     - +11.22
   * - ``qse_top6``
     - +35.04
     - +12.00

Sign-off
========

Each sign-off ran in the work build with ``--record``. The lock check does not apply there (no shared lock beside
the work tree), so it was not run in these sign-offs; CI's clean checkout ran it.

::

   SIGNOFF PASS qse_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS qse_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS qse_lane_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS qse_top_revb: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS qse_top_1100: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS qse_top_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF OPEN qse_top6 (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, goals; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Design
     - Setup at SS / hold at FF
     - Workload power at TT (estimate)
   * - ``qse_lane``
     - +50.1 / +7.2 ps
     - 34.16 mW
   * - ``qse_lane_1100``
     - +20.9 / +9.9 ps
     - 37.62 mW
   * - ``qse_top``
     - +44.0 / +8.3 ps
     - 276.83 mW
   * - ``qse_top_revb``
     - +38.1 / +10.3 ps
     - 276.88 mW
   * - ``qse_top_1100``
     - +12.7 / +11.3 ps
     - 305.06 mW
   * - ``qse_top_eco1``
     - +45.6 / +5.1 ps
     - 276.94 mW
   * - ``qse_top6``
     - +55.4 / +10.3 ps
     - 208.41 mW

The first sign-off of ``qse_top6`` started while the lane's own run was still writing its report, and failed on
levels ("no run of its own has judged this GDS"), which also left its power at 3.3 mW without the lanes. Its
check of the pins against revision A then failed: the pin plan had been generated from release 1.7's revision A,
whose east pins stand elsewhere. The plan was generated again from this revision A (``make top6-pin-plan``), the
derivative laid out again, and the second sign-off above is OPEN on its pending rows alone. ``check-pins-top6``
then passes against its plan and against revision A (0 faults each).

Own checks that passed in this build (``make signoff`` with a list of steps):

- scan shift of every top and the lane (17 chains each; 3,355 flops a ``clk`` chain at eight lanes, 140 on
  ``ring_clk``), with ``bad-scan-top6`` refused; the derivative's ran on its layout before the new pin plan;
- the four-state runs of the frozen, ECO 1, ECO 2, grade and six-lane RTL, and the six-lane bad input refused;
- the floorplan targets of every final layout, and the grade's and derivative's bad inputs refused;
- the pins of revision B, both ECO 1 revisions, the grade, the spare base, ECO 2 and the derivative;
- ECO 1's and ECO 2's kept routes, ECO 2's masks (V1 to V4 and M2 to M5 changed), their bad inputs, ECO 1's
  counts and ECO 2's twin test with their bad inputs;
- the derivative's overflow run and workload on five seeds, with their bad inputs;
- the own tests at eight and six lanes, with their four bad inputs.

Six lanes
=========

The workload's span of the 256-strike class whose every quote moves is 59 cycles at six lanes ("requote span 43
cycles with unmoved quotes, 59 with every quote moved", sign-off bench of ``qse_top6``), so
``requote_span_at_8_lanes`` is 44.25 against 32.4. Every moved pass quote takes one of the lane's 32 FIFO credits,
and at six lanes a lane holds 43 strikes of the class while the east port sends one quote a cycle for all six. A
workload run of the lane-count bench at seven lanes gives 37 either way (32.375), and eight lanes give 32. The miss
is a row of signoff/pending: meeting it takes a deeper quote FIFO than the released lane has, which the derivative
reuses.

Not run or not finished
=======================

- The sign-off runs of ``qse_top``, ``qse_top_revb_eco1`` and ``qse_top_spares`` stopped before they ended, twice:
  once when the session's shell was restarted, and once, with every other run on the machine, at about 11:30.
  ``qse_top``'s third run passed (above); the third runs of the other two had not ended when the session closed.
- ``qse_top_eco2`` was not signed off: the flow's own timing already misses setup by 98.1 ps (signoff/pending).
- Not run on the new layouts: flat timing (``check-flat*``), the drop sums (``ir-*``), the hold census, the lane
  budgets of the grade, ``eco2-keep-bad``, ``eco2-bench-bad``, the bad inputs of the flat and drop checks, and the
  views and summaries. Their figures in the documents are release 1.7's.
- The release ran in one work build, not on clean checkouts, and the final DEFs were not compared with a clean
  build. CI passed on a clean checkout of 7062ef6 (18 passed, 0 failed, 2,858 s under the sign-off runs' load).
