=================================
r18: review of the plan for ECO 1
=================================

The plan of ECO 1 (BENUE-QSE Specification, section ECO 1, reconciliation counts, and BENUE-QSE Interface,
sections Registers and Counts, as of commit bf02774) was given to one reviewer together with the requirements and
the requested change, and nothing else. The reviewer worked concrete cases through it: a fill from the west port to
a read, a quote from the east port to a read, a clear in the cycle in which a count steps, ``rst_n`` in
mid-traffic, ``ring_rst_n`` alone while a clear is in flight, a count at 32'hFFFFFFFE with two events and a clear,
the first access after each reset, the read and clear paths' budgets across the die, the clock, scan and hazard
plans, and each of the change's targets.

Outcome
=======

No fault of the counting function was found, and no fault of high severity. Twelve faults of the plan were
shown, each with its failing case: six of medium severity and six low. All twelve are in BENUE-QSE Design Review,
section ECO 1 (rows E1 to E12), with the fix and what covers it.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - Row
     - Fault
     - Fix
   * - E1
     - ``ready_seen`` on the ``gw_ready`` net without a reason, and a contradicting sentence
     - reason given (no register holds ``gw_ready`` alone), sentence removed
   * - E2
     - no figure for the load that ``valid_seen`` adds to the ``gw_valid`` register's net
     - the run records give the east output path's slack before and after
   * - E3
     - gate taps chosen against a partner register, slew checked at new flops only, the quote count gated, the
       gate sized against the RTL's rule
     - taps chosen against the top's registers' mean, groups judged by sign-off and flat timing, gate kept at
       ``ICGx1_ASAP7_75t_R`` with a clock buffer behind it; the quote count stays gated
   * - E4
     - two sets of floorplan figures in the specification
     - one set, from the frozen layouts
   * - E5
     - saturation out of reach of the bench, and no test named
     - patched bench and an own saturation test (``make eco1-counts``)
   * - E6
     - 32-bit increments against the 24-bit adder rule; the 500 ps synthesis unexplained
     - exception stated; the failing path recorded in runs/r19
   * - E7 to E12
     - an ambiguous source, a low repair estimate, derates left out of a budget, a wrong reason for long scan
       wires, a clear at the first edge of a ring reset, a core reset left out of the exactly-one rule
     - each corrected in the documents

The change's RTL (eco/eco1/rtl.patch) was written before the review, from the requested change, and the review
found nothing in the plan that it had to change. The patched bench was written in parallel with the review, and
covers rows E5, E7, E11 and E12 with its ``refuse``, ``ring_reset`` and ``core_reset`` runs.

Not covered
===========

The review read no RTL, script or layout, so the figures of the plan that rest on the layout (arrivals, slews,
slacks, cells) were judged only as a budget. runs/r19 gives the measured figures.
