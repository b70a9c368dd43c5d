==========================================================
r32: ECO 2 in its planned masks, climbing nets in parts
==========================================================

The third attempt closes ECO 2 in V1 to V4 and M2 to M5 (commit 158c4af, work build). It changes two things
against release 1.5: the binding of the output gate's enable, and the routing of the touched nets, which now keep
their base wiring.

Binding of the enable
=====================

In release 1.5 the enable left ``take`` (``net5648``) for the new AND2's output, and ``take``'s run on M6 and
M7, which the base draws from the merge's OR2 (``remap5928``) to the enable some 55 um east, then served no pin. The
enable now stays on ``net5648`` with all its wiring, and the AND2 (``spare_e0_and2x2_0``, 5 um from the OR2)
drives it. The OR2's output moves to a new net, ``eco2_take_far``, which the change reads as ``take`` and
``take_far`` (``flow/eco2.tcl``, where the enable's net climbs above M5). The function is the same, and the mapping
took the same 87 spares.

Routing
=======

``scripts/eco_splice.py hold`` plans each touched net from the base's wiring before the route:

* the wiring elements on a pin that the change cuts are removed, and then every element that joins no two of the
  net's remaining pins, and the joins where its new pins are nearest on M2 to M5;
* patches, pads and short joins that touch the kept wiring stay with it, since the router routes anew wiring that
  it finds unsound (runs/r30);
* a net whose kept wiring climbs above M5 is split into its parts below M5, each a net of its own in the scratch
  copy with the pins that it reaches and its nearest new pins, and a part left with one pin gets a port on the pad
  of its via to M6, so that its new pin joins it there. The upper wiring is not in the scratch copy at all, and the
  router stays at M5;
* the stage stops before routing if wiring above M5 would be removed or left without a pin.

After the route, ``splice`` joins the parts with the base's upper wiring, drops any stub that the new branches left
without a load, and checks that every wire and via above M5 of the touched nets is the base's. The router's own
wiring and rule checks then run on the whole layout. In the first run they found 15 faults: the router ended each
new wire at a port 15 nm short of the via's centre, inside its pad, and its wiring check wants wires to meet at a
via's centre. The splice now ends such a wire at the via, inside the pad that is there already, and both checks
pass.

::

   _03967_     top M6   kept  27 of  27 elements, 3 above the change's layers; pins: 3 kept, 0 cut, 2 new
   _03967_     held in 2 parts below M5, 3 elements above it kept as they are, 1 joining ports
   net5648     top M7   kept  20 of  27 elements, 7 above the change's layers; pins: 1 kept, 1 cut, 1 new
   net5648     held in 2 parts below M5, 7 elements above it kept as they are, 2 joining ports
   eco_splice: 159 nets take their new wiring, 24839 keep theirs; 0 nets lost dangling stubs
   mask_diff: PASS, 8 layers changed (M2 M3 M4 M5 V1 V2 V3 V4), all among M1 M2 M3 M4 M5 V1 V2 V3 V4
   eco2-keep-bad: refused, eco_splice: FAIL 5 wires and vias above M5 would be lost, on 1 nets
   PASS  frozen       12 of 12 items passed, 72 s

The third line is the binding of release 1.5, which the stage refuses before routing, and the last is a trial of
sign-off's ``[frozen]`` check alone (``signoff run --only frozen``) on the work build.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - ECO 2
     - Release 1.5 (runs/r28)
     - This attempt
   * - masks that differ from the base's GDS
     - V1 to V4, M2 to M5, and V5, M6, V6, M7 on two nets
     - V1 to V4, M2 to M5
   * - cells added, removed, resized, moved
     - 0
     - 0
   * - base signal and clock nets kept with connections and routing
     - 24,839 of 24,913 (99.70%)
     - 24,839 of 24,913 (99.70%)
   * - base wiring elements kept on the 73 changed nets that keep some
     - none
     - 1,499 of 2,095 (71.55%)
   * - spares used
     - 87
     - 87
   * - worst setup at SS, flow
     - +29.8 ps (output gate's enable)
     - +32.7 ps (``read_pointer``)
   * - worst hold at FF, flow
     - +11.1 ps
     - +11.5 ps

A net counts as kept only with its connections and every wiring element as the base has them. The touched nets
count as changed even where they keep part of their wiring, and that part is given apart.

Changed endpoints, on the flow's final timing (open extraction, one corner a run):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Setup at SS, 1.5
     - Setup at SS
     - Hold at FF
   * - output gate's enable
     - +29.8 ps
     - +42.5 ps
     - +157.5 ps
   * - ``u_quote_merge.read_pointer``
     - +30.9 ps
     - +32.7 ps
     - +111.0 ps
   * - ``u_quote_merge.entry_valid[0]``, ``[1]``
     - +42.3, +103.9 ps
     - +42.5, +101.8 ps
     - +79.0, +48.0 ps
   * - ``u_quote_merge.gw_valid``
     - +104.7 ps
     - +104.5 ps
     - +83.3 ps
   * - ``held`` (spare flop of a0)
     - +162.6 ps
     - +164.4 ps
     - +45.5 ps
   * - ``quote_hold`` (spare flop of a0)
     - +333.2 ps
     - +335.6 ps
     - +74.8 ps
   * - ``u_ring_master.word[0]``, ``word[1]``
     - +194.3, +185.8 ps
     - +191.9, +184.4 ps
     - +68.9, +74.5 ps
   * - ``u_ring_master.serve``, ``word_valid``
     - +303.0, +335.3 ps
     - +296.6, +354.0 ps
     - +93.9, +71.2 ps

The enable gains 12.7 ps, since its signal now crosses the merge on ``take``'s M6 and M7 run instead of a new wire
on M2 to M5. The sign-off figures are those of the release run, runs/r33.
