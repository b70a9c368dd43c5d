=====================================================================
r31: ECO 2's upper wiring held apart from the router
=====================================================================

The second attempt keeps the router away from V5 and above in three ways, on the pruning of runs/r30 (dead ends to
cut pins removed, patches and short joins that touch the kept wiring kept). It ran in a scratch folder of the work
build, on the mapping of release 1.5 and then with the enable bound as in runs/r32; the logs were not kept, and the
figures below are those read from the runs' output.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - How the upper wiring was held
     - Outcome
   * - as special wiring of the same net, the router's top layer at M5
     - the router does not count special wiring as part of a net's connection, so it joined the net's lower parts
       anew on M2 to M5: ``_03967_`` grew from 24 to 97 wiring elements, with new runs from 244 to 288 um in
       place of its M6 run, and 46 violations were left after 24 rounds
   * - routing blockages over the die on M6 to M9, then on V5 alone, open only at the kept shapes, top layer M7
     - the blockages meet every other net's special wiring above M5, and the router counted 16,564 and 13,436
       violations against them and routed both climbing nets anew on M2 to M5
   * - two passes, the climbing nets held untouched while the others route, then the reverse
     - on the first pruning of runs/r30 both climbing nets were routed anew in the first pass all the same; on the
       later one ``take``'s new branch still joined its M6 run through a new V5 via, and with the first pass's top
       at M7 the other nets put 291 new wires and vias above M5

Cause and result
================

The router counts only a net's regular wiring as its connection, and routes anew a net that has wire above its top
layer, whether the net is held or not. Held as special wiring, the upper part no longer joins the lower parts
for the router, which then joins them itself. Blockages that cover the upper layers cover the rest of the design's
wiring too.

This attempt did not keep V5 and above either. Runs/r32 gives the router no upper wiring at all: each climbing net
is split into its parts below M5, each part a net of its own, and the parts are joined again above M5 by the base's
own wiring after the route.
