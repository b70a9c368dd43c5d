===============================================
r21: review of the plan for the 1,100 MHz grade
===============================================

The plan of the grade (BENUE-QSE Specification, section 1,100 MHz grade, as first written) was given to one
reviewer together with the requirements and the requested change, and nothing else. The reviewer worked concrete
cases through it: the port budgets at 909 ps with the uncertainty and on-chip variation, the lane's spine and ring
budgets against the distances on the floorplan, the Vt plan against the stated cell mix, the fill cells' implant,
hold at the fast corner, the clock reference, the scan order, the gating rule for the quote count, and every
numbered item of the change.

Outcome
=======

Nine faults were shown, each with its failing case: one of high severity, three medium and five low. All nine are
in BENUE-QSE Design Review (rows G1 to G9), with the fix and what covers it. One finding, the top's test ports at
364 ps, is left without a change, because the locked limits bound every other port at 40% of the period.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - Row
     - Fault
     - Fix
   * - G1
     - the lane's 250 ps spine budget is below the top's real side, which reaches some 700 ps on the far lanes
     - budgets between the top's measured side and the lane's own, checked at every pin of the routed top
   * - G2
     - the Vt mix as stated contradicts the flop count, and so does the change's "every cell is LVT"
     - the mix measured by kind and unit on the release 1.3 layouts
   * - G3
     - the quote count's figure came from ECO 1's 500 ps netlist
     - the grade layout's figure
   * - G4
     - the ring's half-period split leaves no room for the wire and skew
     - ring budgets derived as the spine's
   * - G5
     - ``prc_ready`` and east figures inconsistent, east outputs missing
     - the re-timing's offset from sign-off stated, figures corrected
   * - G6
     - test ports cut to 364 ps
     - none, 40% of the period is the locked rule
   * - G7
     - SLVT fill and decap cells left out of the share
     - the check counts both shares
   * - G8
     - no IR figure
     - the 1,000 MHz sum given
   * - G9
     - no figure for what the accumulate loop needs
     - the gain and the grade layout's slack given

The first grade layouts, made while the review ran, decided two points that the plan had left to runs: synthesis
without SLVT grew the lane's cells to 55.9% of the frozen core (r22), so SLVT moved into synthesis, and the lane's
250 ps budgets were measured against the top (G1).
