==================
r35: release 1.7
==================

Release 1.7 adds the six-lane derivative ``qse_top6``. The release run is split in four as the Makefile provides,
``make signoff-1000``, ``make signoff-1100``, ``make signoff-eco2`` and ``make signoff-top6``, each with
``SIGNOFF_FLAGS=--record`` on its own clean checkout of d126c90 with a fresh build folder, placed where the lock
check applies, side by side on 15 cores from 18:54. Under four runs the machine's load stood near 60, and each
top's sign-off took about an hour. ECO 1's steps, the last of ``signoff-1000``, were therefore started at 20:42 as a
fifth part on a fifth clean checkout of d126c90, ``make signoff SIGNOFF_STEPS='signoff-lane $(ECO1_SIGNOFF_STEPS)'``,
and ``signoff-1000`` was stopped when it reached them. Each part rebuilt its designs from the RTL, ran the sign-off
command on each and then every own check on each top.

Verdicts
========

::

   SIGNOFF PASS qse_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS qse_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS qse_top_revb: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS qse_lane_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS qse_top_1100: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS qse_top_spares: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS qse_top_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS qse_top_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF OPEN qse_top6 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Part
     - Designs
     - Outcome
   * - ``signoff-1000``
     - lane, revisions A and B
     - both tops PASS, and every own check of both passed (scan shift, four states, flat timing, floorplan,
       drops, pins); stopped at ECO 1's steps, which the fifth part runs
   * - ``signoff-1100``
     - the grade's lane and top
     - PASS, "signoff steps failed: none", 196 minutes
   * - ``signoff-eco2``
     - lane, spare base, ECO 2
     - lane, spare base and ECO 2 PASS (ECO 2 +36.0 / +11.3 ps, as in release 1.6), the spare base's own checks
       passed, and of ECO 2's the four-state run passed; the part was stopped in ECO 2's scan shift, to land
   * - ``signoff-top6``
     - lane, derivative
     - OPEN on its pending rows, own checks below, 177 minutes
   * - ECO 1's steps
     - lane, both ECO 1 revisions
     - lane PASS, revision A with ECO 1 PASS (+49.8 / +6.0 ps, as in release 1.6); the part was stopped in revision
       B with ECO 1's sign-off, to land, before ECO 1's own checks

The session had to close before the runs of revision B with ECO 1 and the own checks of ECO 1 and ECO 2 ended,
so release 1.7 did not sign off revision B with ECO 1 itself. Its final DEF equals release 1.6's (below), which
signed it off with every own check of ECO 1 and ECO 2 passing (runs/r33).

The lock check passed in every run. Every final DEF of the eight-lane designs that a part built equals that of a
clean build of a7c898c byte for byte (``sha256sum -c`` against that build's DEFs, in every part), and that build
equalled release 1.6 (runs/r33). Revision B with ECO 1 is among them: the fifth part built it before its sign-off
started. ``qse_top6``'s final DEF and picture equal those of the work build of
runs/r34.

The derivative
==============

``qse_top6`` is SIGNOFF OPEN, with 25 checks passed and every failing item on the pending list: the locked bench's
``priority_overflow`` run, and coverage, mutants and the two gate-level runs of it, which stop on it.

::

   SIGNOFF OPEN qse_top6 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, faults, record
   figures: bench_lanes=6 bench_requote_span_cycles=43 bench_fill_to_quote_cycles=26 bench_east_first_quote_cycles=87 synth_cells=11807 die_area_um2=1.0366e+05 core_area_um2=1.0366e+05 cell_area_um2=3420.3 wire_length_um=2.9453e+05 power_mw=208.31 period_ns=1 setup_slack_ns=0.039257 hold_slack_ns=0.012646 timed_endpoints=22324 exceptions=16 excepted_endpoints=232 max_delays_ns=1 requote_span_at_8_lanes=32.25

Its own checks in ``make signoff-top6`` (177 minutes):

::

   xprop: PASS (simulator exit 0, log build/checks_top6/xprop/xprop.log)
   scan shift qse_top: PASS, 17 chains
   check-flat: 0 of 2 x 2 sessions failed
   check_floorplan: build/qse_top6/9_final.def: PASS, 0 faults
   check_pins: build/qse_top6/9_final.def against flow/qse_top6.pins.def: PASS, 0 faults
   check_pins: build/qse_top6/9_final.def against build/qse_top/9_final.def: PASS, 0 faults
   ir_total: PASS
   check-pins-top6-bad: refused, FAIL ring pins: moved by 2 different steps in x, so their order or pitch changed: -64.800, -64.752 um
   picture-bad: refused, picture: no cells in the base layout /dev/null
   bad-final-top6: refused, FAIL channel: 29.936 um between 387.504 and 417.440 in the south row, over 10 um
   bad-flat-clock-top6: refused, FAIL clock: g_lane_3__u_lane mean +43.6 ps from the mean over every register at slow, beyond 10 ps
   workload-seeds-top6: 5 passed, 0 failed
   workload-seeds-top6-bad: refused, seed 1: top register 0 gives 8 lanes, expected 6
   top6-overflow: 5 passed, 0 failed
   top6-overflow-bad: both refused
   signoff steps failed: bad-scan-balance-top6

``bad-scan-balance-top6`` stopped before it judged the chains: the floorplan check reads the placed lane's
abstract, which nothing in the part had built (4dd82c8 adds the prerequisite). Run on the same checkout after the
part, with ``make lane-abstract`` first, it refuses as it should. ``check-xprop-top6-bad`` and ``bad-scan-top6``,
which later commits add to the part's steps, were run there too:

::

   bad-scan-balance-top6: refused, FAIL scan: chain 1 holds 3036 flops, 17.21% over their mean of 2590.2, over 5%
   check-xprop-top6-bad: refused, XPROP FAIL cycle 4: prc_ready is x
   FAIL scan_in[3] -> scan_out[3]: 1400 of 2798 bits wrong from cycle 1262, expected after 1262 flops upright; the pattern never arrives intact
   scan shift qse_top: FAIL, 17 chains

The census, the drops, the clock means, the scan figures and the spare pool equal the work build's (runs/r34).

Later commits
=============

Commits after d126c90 add the balance check's missing bad input (ee61412), two bad-input steps and a prerequisite
of the derivative's part (the two ``top6`` commits), and records, documents, the derivative's generated summary
and ``runs/signoff.csv``. None of them is read by a design's build.
