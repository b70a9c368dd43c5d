===========================================================================
r37: release 1.9, pending classes with nothing to issue, ECO 2 closed again
===========================================================================

Release 1.9 mends one RTL fault of the lane's requote scheduler, lays out every design once more from the mended
RTL, closes ECO 2 on the new spare base in the masks that its plan changes, and runs the sign-off and the own checks
on a clean checkout.

Fault
=====

A lane idled an issue cycle for each pending class whose pass had no strike to issue: a class of one strike in the
head lane that its preempting strike had requoted in full, and a class whose range was no longer usable at its
turn. ``start_next`` took one pending class a cycle whether or not its pass had a strike, so the pass behind them
started a cycle later for each. The preempting broadcast of a one-strike class now clears its pending bit in the
head lane, and a ring write that makes a range unusable clears the class's pending bit in the same cycle (commit
4869a8d). Specification rules 2, 3 and 4 and two rows of the Interface's Concurrent requests table say what is now
true.

Two own tests give the inputs of the fault, lane 0 holding every strike and heading every class, with flat curves
so that no quote moves (``tests/own/pending_one_strike.svh``). They wait 400 cycles after the loads' last quote,
since passes of unmoved quotes send nothing and may still run on a quiet port; without that wait, the first run
read a pass of the loads as class 0's.

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - Class 9's pass ends, before the mend
     - after the mend
   * - ``pending_one_strike``
     - class 0 of 100 strikes, classes 1 to 8 of one strike, class 9 of 50
     - E + 57
     - E + 49
   * - ``pending_unusable``
     - class 0 of 200 strikes, classes 1 to 3 and 9 of ten, ring writes clear 1 to 3 during class 0's pass
     - E + 12
     - E + 9

Both pass at eight and six lanes, and ``make own-tests-bad`` shows them failing on the RTL without the mend
(``tests/cases/pending_empty_pass.patch``):

::

   own-tests-bad-op3: refused, lanes8,op3_frame FAIL
   own-tests-bad-merge: refused, lanes8,first_in_register FAIL
   own-tests-bad-pass: refused, lanes8,pass_gap FAIL
   own-tests-bad-monitor: refused, lanes8,mon_first_pair FAIL
   own-tests-bad-pending: refused, lanes8,pending_unusable FAIL

The scheduler's path from ``pending`` to ``pass_active`` was among the closest at the grade. On the grade lane's
sign-off extraction at SS (``make path-classes-1100`` in the release checkout), the scheduler's own paths keep
+38.7 ps (``pending[7]`` to ``pass_index[7]``), against the grade lane's worst pair of units, +23.2 ps from
``u_exposure`` to a port:

::

   from                   to                      slack_ps   ends  worst path
   u_exposure             port                        23.2    102  u_exposure.u_mul_vega.product[44]$_DFF_P_/QN -> exp_vega[44]
   u_exposure             u_exposure                  27.9   1222  u_exposure.op_delta[10]$_DFF_P_/QN -> u_exposure.u_mul_delta.sum_q[13]$_DFF_P_/D
   port                   u_exposure                  28.2     63  upd_data[20] -> u_exposure.in_data[20]$_DFF_P_/D
   port                   u_sched                     34.3     34  cls_vega[14] -> u_sched.cin_vega[14]$_DFF_P_/D
   port                   u_ring                      35.3     51  lane_id[0] -> u_ring.phase[0]$_SDFFE_PP0P_/D
   u_curve_ram            u_pipe                      38.5     45  u_curve_ram.u_macro/rd_out[20] -> u_pipe.offset3[11]$_DFF_P_/D
   u_sched                u_sched                     38.7   2546  u_sched.pending[7]$_SDFFE_PP0P_/QN -> u_sched.pass_index[7]$_DFFE_PP_/D

Testbench
=========

The locked testbench now places the classes of ``priority_overflow`` by ``model.lanes``, as the own check
``top6-overflow`` did. It was copied from the lock, and the patches that apply to it were refreshed for line offsets
only (ECO 1's and ECO 2's test patches, the own tests'); ``top6-overflow`` needs no placement patch now, and its bad
input keeps the merge case alone (commit edb4a65). The rows of ``qse_top6`` that the run closes left
signoff/pending; the six-lane requote-span row stays.

ECO 2 on the new spare base
===========================

Each attempt below ran in the work build on the spare base of the mended lane; the flow times the final layout on
the open extraction, as sign-off does.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Attempt
     - Outcome
   * - release 1.8's flow
     - the splice stopped: 10 faults in the upper wiring of ``_05278_``, the core reset synchronizer's output, which
       climbs to M6 and is read by the change; its three parts had two pins or more each, so none got a port, and
       the router routed them anew past their vias
   * - a port on every via pad of every part
     - the joined layout failed the wiring check at one via: the router ended its wire at the corner of the port,
       12 nm beside the via's axis, which touches the via's pad without a shared point
   * - the reset synchronizers read from a buffered copy on M2 to M5, as register outputs already were
     - ``_05278_`` untouched; the same fault on ``take``'s net ``_07031_``, whose base joining wire under the port
       the router dropped
   * - the base's wires that touch a via pad put back
     - the enable's net ``net5411`` then kept a dead end at the via that had led to its cut driver
   * - the base's joining wires put back only where no new wire reaches a via
     - routed; setup at SS ``word[1]`` -102.8 ps, ``entry_valid[1]`` -27.4 ps, the output gate's enable -28.7 ps,
       ``read_pointer`` -10.3 ps: the change's gates sat in clusters 20 to 40 um from the registers
   * - logic clusters g0 to g2 centred on those registers (the output clock gate as placed)
     - the splice stopped on ``_07031_`` again: a part of two pins was routed anew past its via at x = 318.7 um
   * - ports on every pad, jogs to the via's axis, and the base's joining wires where no wire reaches a via
     - routed; every changed register +57.9 ps or more, but the enable -38.2 ps: the tree builder had moved the
       output clock gate 116 um east of where the placer put it, and the change's AND2 drove the enable's 70 um M6
       wire from cluster a3
   * - the output clock gate fixed at its placed site beside the merge
     - the enable's net stays on M2 to M5 and no touched net climbs; the scratch route left a short between input
       A and the output of ``spare_g1_nand3x1_0`` after 30 rounds, and two further calls did not clear it
   * - that spare passed by (``ECO_AVOID``), commit 9036eb3
     - routed clean; new paths +9.6 ps at the enable and +33.1 ps or more elsewhere at SS, +29.5 ps or more hold at
       FF; the base +40.5 / +12.1 ps; masks V1 to V4 and M2 to M5 changed; the kept-routes check passes

The splice's handling of climbing nets stays in ``scripts/eco_splice.py``; on this base no touched net climbs, so it
runs without a net to split.

The first sign-off of ECO 2 on the clean checkout (9036eb3) passed slack but failed electrical: the change's INVx3
of cluster a2 and NAND3 of c3 loaded ``u_ring_master.returned[7]``'s own QN net, whose slew reached 354 ps against
320 at SS on five pins; the flow's own electrical report showed the same and had not been read. Without INVx3 in
the change's kinds the ring master's ``word[1]`` missed setup by 164 ps, and with the registers' nets counting four
times in the mapping the same INVx3 was chosen. The change now reads each register output through a buffered copy
on M2 to M5 where the base has one (``returned[7]`` through ``rebuffer320``), which leaves no slew, capacitance or
fanout miss (bc546e3). Held to M2 to M4, the change is refused by the splice (``eco2-keep-bad``, 0b5c33b), since
release 1.5's binding of the enable, the former bad input, strands nothing on this base.

ECO 1
=====

The clean checkout's first sign-off of revision B with ECO 1 missed hold at FF by 0.5 ps (``prc_data[121]`` to
``u_west_input.port_strike[7]``, three hold cells on the path from the base). The round's own extraction had read
that endpoint 6.5 ps better, so no second round ran. The round is now timed on the open extraction, which sign-off
reads. There revision A's round read -0.69 ps and its second round +1.57 ps; revision B's read -1.43 ps, and its
second round left -2.45 ps, since the repair took its hold fixes at the west port registers back for their setup
cost. An endpoint still short of hold then takes one ``HB1xp67`` in front of its pin: 14 on revision B, after which
the round reads +0.90 ps (80f4acc). ``signoff run --only slack,electrical`` on the work build then passed both:

::

   qse_top_eco1       setup_slack_ns=0.029606 hold_slack_ns=0.003218
   qse_top_revb_eco1  setup_slack_ns=0.04125  hold_slack_ns=0.001421

Layout and build
================

Every design was laid out in a work build and then again in a clean checkout (``git clone`` of the work tree, an
empty build folder) by the Makefile's targets. The final DEFs of all ten designs equal the work build's byte for
byte, on each commit that changed a layout: the lane, the grade's lane, both revisions, the grade's top and the spare
base on 9036eb3, ECO 2 on bc546e3, ``qse_top6`` on a25e3fb (its pin plan generated again from this revision A, since
``check-pins-top6`` found 218 faults against the old one) and both ECO 1 revisions on 80f4acc. ``signoff lock``
passes in the checkout.

Sign-off
========

The sign-off runs ran in the clean checkout with ``--record``, two at a time at the end. Five side by side ran the
machine out of memory, which stopped the runs of revision A, revision B and both ECO 1 revisions, and three side by
side (load 51 on 15 cores) made the grade lane's routing check reach its time-out; those were run again.

::

   SIGNOFF PASS qse_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS qse_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS qse_top_revb: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS qse_lane_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS qse_top_1100: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS qse_top_spares: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS qse_top_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS qse_top_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS qse_top_revb_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF OPEN qse_top6 (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

The lane's run started before the checkout could see the lock, so its lock check did not apply; ``signoff lock``
then passed in the checkout, and every later run applied it. Earlier runs of the same designs on superseded
commits: ``qse_lane_1100`` FAIL on the routing check's time-out (three runs side by side), ``qse_top_revb_eco1``
FAIL on hold (-0.5 ps, 9036eb3's ECO 1), ``qse_top_eco2`` stopped after failing electrical (9036eb3).

.. list-table::
   :header-rows: 1

   * - Design
     - Setup at SS / hold at FF
     - Workload power at TT (estimate)
   * - ``qse_lane``
     - +68.4 / +11.4 ps
     - 34.12 mW
   * - ``qse_top``
     - +41.9 / +8.5 ps
     - 276.43 mW
   * - ``qse_top_revb``
     - +48.5 / +5.2 ps
     - 276.49 mW
   * - ``qse_top_eco1``
     - +29.6 / +3.2 ps
     - 276.55 mW
   * - ``qse_top_revb_eco1``
     - +41.3 / +1.4 ps
     - 276.62 mW
   * - ``qse_lane_1100``
     - +27.8 / +9.5 ps
     - 37.58 mW
   * - ``qse_top_1100``
     - +13.7 / +7.5 ps
     - 304.59 mW
   * - ``qse_top_spares``
     - +40.6 / +12.1 ps
     - 276.70 mW
   * - ``qse_top_eco2``
     - +8.7 / +12.1 ps
     - 276.71 mW
   * - ``qse_top6``
     - +26.6 / +12.3 ps
     - 208.16 mW

Own checks
==========

In the clean checkout (``make signoff`` with lists of steps):

- scan shift through every chain of every top and the lane, with its bad inputs refused; the four-state runs of the
  frozen, ECO 1, ECO 2, grade and six-lane RTL;
- the floorplan targets of every final layout, and the pins of revision B, both ECO 1 revisions, the grade, the
  spare base, ECO 2 and the derivative (against its new plan and against revision A, 0 faults each);
- ECO 1's and ECO 2's kept routes (ECO 2 keeps 99.70% of the base's nets), ECO 2's masks, ECO 1's counts, ECO 2's
  twin test and the bad inputs of each;
- the derivative's overflow run and workload on five seeds, with their bad inputs, and the own tests at eight and
  six lanes with their six bad inputs;
- flat timing, the drop sums, the hold census, the grade's lane budgets (215 ports, 0 faults, and the tight-budget
  bad input refused), the views and the summaries, as below.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-flat``, revision A
     - registers +38.9 / +11.4 ps, ports +37.9 / +18.1 ps; group means within 5.0 ps (SS) and 4.5 ps (FF);
       reference 403.9 / 257.4 ps
   * - ``check-flat-revb``
     - registers +52.4 / +11.4 ps, ports +43.6 / +8.5 ps; group means within 1.6 and 5.3 ps
   * - ``check-flat-spares``, ``check-flat-eco2``
     - registers +51.9 and +32.3 ps at SS, +11.4 ps at FF; ports +46.7 and +16.9 ps at SS, +10.9 and +12.1 ps at FF
   * - ``check-flat-1100``
     - FAIL: ``prc_ready`` -7.3 ps at SS in function mode, on the grade top's router extraction; registers +27.9 /
       +9.5 ps
   * - ``check-flat-eco1-a``, ``check-flat-eco1-b``
     - registers +0.3 and +27.9 ps at SS, +11.4 ps at FF; ports +46.9 and +34.1 ps at SS, +9.3 and +9.0 ps at FF
   * - ``check-flat-top6``
     - registers +27.9 / +11.4 ps, ports +29.8 / +13.2 ps; group means within 9.0 ps (SS) and 5.2 ps (FF)
   * - ``ir-top``, ``ir-spares``, ``ir-eco2``
     - VDD 0.642% + 0.530% = 1.172%, VSS 0.670% + 0.694% = 1.364%
   * - ``ir-eco1-a``, ``ir-eco1-b``, ``ir-top6``
     - VDD 1.172%, VSS 1.364%
   * - ``ir-1100``
     - VDD 0.704% + 0.583% = 1.288%, VSS 0.734% + 0.764% = 1.499%
   * - ``census-1100``, ``census-top6``
     - hold cells: grade lane 390, grade top 1,408; ``qse_top6`` 872 (33 on scan inputs)
   * - ``hold-census``
     - hold cells: lane 393 (33 on scan inputs), revision A 894 (39), revision B 1,203 (49)
   * - ``check-final-1100``
     - FAIL: the grade lane's synthesized cells are 55.2% of the core, over 55%
   * - ``checks-bad``
     - 13 refused, 2 not as written: ``bad-final-top`` (refused with 140 faults, but the first printed name the east
       pins, not the aspect ratio that the target matches) and ``bad-scan-balance-top`` (the bad input moved a
       ``ring_clk`` flop, so the layout stayed balanced and the check passed it)

Hand-off
========

``make views`` parts (``views-reva``, ``views-revb``, ``views-eco1``, ``views-1100``, ``views-eco2``,
``views-top6``) wrote GDS, LEF, Liberty one corner a session, netlists, SPEF and SDC of every design in the
checkout, and ``make summary``, ``summary-eco1``, ``summary-1100``, ``summary-eco2`` and ``summary-top6`` generated
the pin and timing summaries ``doc/pins_timing_*.rst`` from this run's sign-off reports. The pictures in
doc/images are the checkout's ``9_final.png``, and the change picture is ``make eco2-picture``'s.

Not done
========

- The own tests for the surviving mutants other than ``expo_forward`` were not written (BENUE-QSE Releases, section
  Open items).
- The grade lane's utilization and flat timing misses were not mended; both are listed.
- CI ran on a clean clone of 80f4acc: 18 passed, 0 failed, 1,199 s, while two sign-off runs ran. Later commits
  change documents, records, pictures and generated summaries only, and ``make docs`` passes on them.
