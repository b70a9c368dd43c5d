==================
r29: release 1.5
==================

Release 1.5 adds the tape-out base ``qse_top_spares`` and ``qse_top_eco2``, ECO 2 made on it in metal alone. The
release run is split in three, since one run of all nine designs does not fit in a session: ``make signoff-1000``,
``make signoff-1100`` and ``make signoff-eco2 SIGNOFF_FLAGS=--record``, each on its own clean checkout of 7b8a007
with a fresh build folder, placed where the lock check applies, side by side. Each rebuilt its designs from the
RTL, ran the sign-off command on each and then every own check on each top. Later commits change records,
documents, the pictures and ECO 2's generated summary only.

Verdicts
========

::

   SIGNOFF PASS qse_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS qse_top_spares: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN qse_top_eco2 (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, faults, record
   signoff steps failed: check-masks-eco2

The other seven designs, in the runs of ``make signoff-1000`` (158 minutes, "signoff steps failed: none") and
``make signoff-1100`` (149 minutes, "signoff steps failed: none"), and the spare base's and ECO 2's run (103
minutes), all three side by side on 15 cores:

::

   SIGNOFF PASS qse_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS qse_top_revb: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS qse_top_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS qse_top_revb_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS qse_lane_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS qse_top_1100: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Their slacks, power and recorded figures equal release 1.4's (r24), and every final DEF of the seven, with the
1,000 MHz netlists, equals that of the release 1.4 build byte for byte, so ``make`` still builds release 1.4. The
lock check passed in every run. Every own check of the seven passed in its run.

``qse_top_eco2`` is open on its ``[frozen]`` layers alone: two touched nets lose three vias of V5 and V6 and their
pads on M6 and M7 (r28), which signoff/pending lists with the own mask check. Every other check passes, its
equivalence with ECO 2's patched RTL, the patched bench, gate simulation, mutants and coverage among them.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``qse_top_spares``
     - ``qse_top_eco2``
   * - setup at SS
     - +36.8 ps
     - +29.3 ps
   * - hold at FF
     - +11.4 ps
     - +11.3 ps
   * - flow's last timing, setup and hold
     - +38.0 and +11.3 ps
     - +29.8 and +11.1 ps
   * - flat timing, registers (setup SS, hold FF)
     - +35.4 / +10.6 ps
     - +22.6 / +10.6 ps
   * - flat timing, ports
     - +35.2 / +16.2 ps
     - +22.2 / +15.8 ps
   * - group means against the block's, SS and FF
     - within 2.1 and 4.1 ps
     - within 2.1 and 4.0 ps
   * - clock reference, SS and FF
     - 412.4 and 267.6 ps
     - 412.5 and 267.6 ps
   * - static IR drop, lane and top added
     - VDD 1.172%, VSS 1.364%
     - VDD 1.172%, VSS 1.364%
   * - workload power (estimate)
     - 277.02 mW
     - 277.04 mW
   * - cells added, removed, resized, moved
     -
     - 0, 0, 0, 0
   * - nets routed again, base's nets kept
     -
     - 159, 99.70%
   * - pins against revision A
     - 0 faults
     - 0 faults (and against the base)

The workload power of revision A with ECO 1 is 276.75 mW (r20): the spare base costs 0.27 mW, of which the spare
flops' clock power is some 0.04 mW, and ECO 2 adds 0.02 mW. All rest on the typical-only memory models. The
figures written to ``runs/signoff.csv`` are the three runs' rows.

The final DEFs of ``qse_top_spares`` and ``qse_top_eco2`` equal those of the work build (r27, r28) byte for byte,
and the pictures and ECO 2's summary are the release build's.
