===============================================================
r30: ECO 2's touched nets keep their base wiring, router at M7
===============================================================

Release 1.5 routed each net that ECO 2 touches again as a whole, on M2 to M5, and so removed three vias of V5 and
V6 on ``take`` (``net5648``) and on the output of ``u_ring_master.returned[0]`` (``_03967_``), which climb to M6
and M7 in the base (runs/r28). This first attempt keeps each touched net's base wiring in the scratch copy and
leaves the router to add the new branches to it. Every other net is special wiring there, as in release 1.5.

The router routes anew every net that has wire above its top layer, so the top layer was set to M7 here, with a
preference for M2 to M5 on the touched nets. The runs were made in a scratch folder of the work build on the
mapping of release 1.5, and their logs were not kept; the figures below are those read from the runs' output.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Kept wiring
     - Outcome
   * - the base wiring as it is, new connections
     - the router stopped at once: the D pin of ``gw_valid``, which moved to the change's net, was shut in by the
       wiring of its old D net
   * - less the dead ends that lead to pins which the change cuts, one wiring element at a time
     - routed clean, and ``_03967_`` kept all its wiring, but ``take`` was routed anew as a whole (a stack of
       overlapping pads over the output gate's enable had no dead end, so it stayed over the cut pin), and two other
       nets climbed to M6 through new V5 vias
   * - less every element that joins no two kept pins, then with the patches and short joins that touch the kept
       wiring put back
     - ``take`` kept its wiring, but its new branch from the enable gate's spare joined the M6 run through a new V5
       via right above that spare, which left 4 um of the run dangling; 11 new wires and vias stood above M5

Cause and result
================

The pruning itself worked once it kept the patches and short joins that touch the kept wiring: without them the
router found the kept wiring unsound and routed the net anew. The layer preference, however, is only a
preference, and with M7 open the router joins and routes wherever it is shortest. The mapping of release 1.5 also
cuts ``take``'s wire at the enable, at the far end of its M6 and M7 run, so that run serves no pin after the
change however the new branches are routed.

This attempt did not keep V5 and above. Runs/r31 keeps the router at M5 and holds the upper wiring apart from it,
and runs/r32 splits the climbing nets below M5 and binds the enable so that ``take``'s run keeps serving it.
