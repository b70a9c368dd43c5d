====================================================
r26: review of the plan for the spare base and ECO 2
====================================================

The plan of the spare base and ECO 2 (BENUE-QSE Specification, section Spare cells and ECO 2, as first written) was
given to one reviewer together with the requirements and the requested change, and with the base's merge and ring
master, since the cases act on them. The reviewer worked the cases of the change through it by hand: a write of the
hold while a quote is offered with ``gw_ready`` low, in the cycle of a transfer, during ``rst_n`` and in the first
cycle after it, ``ring_rst_n`` alone, a clear during back-pressure, a read of 0x06 while the port drains, holds in
back-to-back frames and reads of 0x00, 0x07 and 0x7F. The merge cases were also simulated in three copies: the base
with ``gw_ready`` held low, the plan's RTL form and its netlist table. The spare pool's figures, the scan and clock of
the spare flops, the mask choice and the budgets of the new paths were recomputed.

Outcome
=======

Eight faults were shown, each with its failing case: two of high severity, three medium and three low. All eight
are in BENUE-QSE Design Review (rows S1 to S8), with the fix and what covers it.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - Row
     - Fault
     - Fix
   * - S1
     - the plan's hold kept the port register empty, so quotes left in another order than after the same cycles
       of ``gw_ready`` low (a first quote overtook a plain one, sequence numbers changed)
     - a new register ``held`` keeps a quote that reaches the port register under the hold there unoffered
   * - S2
     - a quote loaded at the edge that sets the hold is offered in the hold's first cycle
     - the interface states that the hold applies from that cycle, and such a quote counts as offered before it
   * - S3
     - the netlist table let the hold override the synchronous reset of ``read_pointer`` and ``entry_valid``
     - the core reset goes first in every select; sign-off's equivalence covers it
   * - S4
     - the budget of the ``gw_ready`` paths understated the change's cost and left paths out
     - every changed endpoint is timed on the routed layout (r28)
   * - S5
     - rerouting on M2 to M4 alone conflicts with freezing the layers above for a net that climbs above M4
     - the masks follow the touched nets' layers (M1 to M5), and the rest is held as special wiring (r28)
   * - S6, S7, S8
     - pool figures and spacing, and one ambiguous decode wording
     - figures taken from the spares stage's report, and the wording fixed

The RTL of the change was written to the plan's first form at the same time, and its twin test (two tops on one
stimulus, one with the hold and one with ``gw_ready`` low in the same cycles, every transfer compared) showed the
fault of S1 on its own:

::

   TWIN episode 1 kind 1: hold from cycle 14380 with gw_valid 1, 672 and 671 quotes, first difference at quote 28
   TWIN episode 2 kind 2: hold from cycle 23048 with gw_valid 0, 685 and 685 quotes, first difference at quote 2

With ``held`` in the RTL, every episode of the four kinds that must match does, over 20 episodes on seed 1 and on
seeds 5 and 11. The one kind that cannot match is a quote offered before the hold and transferred while it is set,
which ``gw_ready`` low would have kept; the interface gives it. The same test on the first form fails:

::

   TWIN 16 of 16 episodes of kinds 0 to 3 the same; 0 of 4 of kind 4 the same
   TWIN PASS
   TWIN FAIL episode 2 kind 2 differs, though the hold must act as gw_ready low there

Not checked by the review: the M4 and M5 tracks free along the spine, and the base's own slack on the ``gw_ready``
paths, which no layout gave at the time. Both are answered by the layouts in r27 and r28.
