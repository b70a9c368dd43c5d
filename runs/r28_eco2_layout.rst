============================================
r28: ECO 2 in metal alone, ``qse_top_eco2``
============================================

ECO 2 is made on the routed and filled database of ``qse_top_spares`` (``make eco2``): the change's netlist is
synthesized into the pool's kinds, each of its cells takes a free spare, the touched nets lose their wires, and a
scratch copy in which every other net is special wiring routes them alone, on M2 to M5. Their new wiring is spliced
into the patched layout. This record covers the attempts in the work build; the release figures are r29's.

Routing in metal alone
======================

Three ways of routing the touched nets were tried on the first mappings:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Routing of the touched nets
     - Outcome
   * - the detailed router on the whole database, top layer M5
     - it routed anew every one of the 4,444 nets with wire above M5 and left 20,928 violations
   * - global routes on M2 to M5, the detailed router's range left at M7
     - clean, but 163 to 169 wires of the touched nets strayed onto M6 and M7
   * - a scratch copy with every other net as special wiring, routed on M2 to M5 (``scripts/eco_splice.py``)
     - clean in seven passes of the detailed router, every wire on M2 to M5, and every other net unchanged

Timing
======

Every attempt was judged on the routed layout, extracted by the open extractor and timed one corner a run:

.. list-table::
   :header-rows: 1
   :widths: 6 54 20 20

   * - Run
     - What changed
     - Worst setup, SS
     - Where
   * - 1
     - RVT pool; each cell takes the nearest free spare of its kind
     - -1,798 ps
     - the hold flop's D, eight gates across 200 um
   * - 2
     - the mapping moves and swaps cells while the change's wire length falls, the cone of ``take`` counting four
       times (``scripts/eco_map.py``)
     - -118 ps
     - ``entry_valid[0]`` from ``gw_ready``, its old D detoured to a spare 35 um away
   * - 3
     - ``take`` stopped at its gate, logic clusters at the ring master and the merge, register nets counting twice
     - -153 ps
     - the hold flop, from ``body_count``: eight levels of RVT single-drive gates
   * - 4
     - the change synthesized for 300 ps, the AND2 on ``take`` placed by hand
     - -44 ps
     - ``held`` from ``gw_ready``
   * - 5
     - LVT pool
     - -14 ps
     - the output gate's enable from ``gw_ready``
   * - 6
     - the enable gated at its pin, selects in front of ``read_pointer`` and ``entry_valid``, ``gw_valid`` and
       ``held`` from ``take`` and registers, register outputs read from copies on M2 to M5
     - +29.8 ps
     - the output gate's enable, from ``gw_ready``

Run 6 is the layout. Run 5 met every path but one, and its equivalence was not run: it took ``take`` where a copy of
it, which the merge's registers read, did not go, so ``read_pointer`` and ``entry_valid`` missed the hold. The
first sign-off equivalence of run 6 found ``gw_valid`` alone different, since the change assumed that ``held`` and
``gw_valid`` are never both high, which a register-by-register proof does not grant; the formula was written for
every state. Slacks of every changed endpoint at SS and FF in run 6 (``reports/new_paths_*.rpt``):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Setup at SS
     - Hold at FF
   * - output gate's enable
     - +29.8 ps
     - +163.5 ps
   * - ``u_quote_merge.read_pointer``
     - +30.9 ps
     - +111.8 ps
   * - ``u_quote_merge.entry_valid[0]``, ``[1]``
     - +42.3, +103.9 ps
     - +77.1, +47.3 ps
   * - ``u_quote_merge.gw_valid``
     - +104.7 ps
     - +83.2 ps
   * - ``held`` (spare flop of a0)
     - +162.6 ps
     - +46.5 ps
   * - ``quote_hold`` (spare flop of a0)
     - +333.2 ps
     - +70.0 ps
   * - ``u_ring_master.word[0]``, ``word[1]``
     - +194.3, +185.8 ps
     - +67.6, +72.6 ps
   * - ``u_ring_master.serve``, ``word_valid``
     - +303.0, +335.3 ps
     - +91.6, +71.9 ps

The worst hold over the block at FF is +11.1 ps on the flow's last timing and +11.3 ps at sign-off (work build),
and its worst setup at SS +29.8 and +29.3 ps. No hold repair was needed, and no spare ``HB`` cell is used. The
top's own cells take 3.85 mW on the workload at TT against the base's 3.83 mW (estimates, from the work build's
sign-off power runs).

Change and checks
=================

The change takes 87 spares: 24 inverters, 19 NAND2, 14 NOR2, 6 NAND3, 5 NOR3, 5 AOI21, 6 OAI21, 4 OAI22, one AO22,
one AND2 and two scan flops, from 11 of the 22 clusters. 537 are left. 159 nets were routed again, and the base
keeps 24,839 of its 24,913 signal and clock nets with their connections and routing (99.70%). No cell was added,
removed, resized or moved.

::

   PASS  equiv        6 of 6 items passed
   FAIL  frozen       8 of 12 items passed
           fail layer/V5: 2 changes: _03967_ (VIA56 gone from 252.732 131.024), net5648 (VIA56 gone from 372.732 105.104)
           fail layer/V6: 1 changes: net5648 (VIA67 gone from 426.896 105.104)
   nets: 24839 of the start's 24913 signal and clock nets kept with their connections and routing (99.70%)
   mask_diff: V1 changed, 503 vias differ
   mask_diff: M4 (40/0) changed, 638 shapes differ, 41.942 um2
   mask_diff: M6 (60/0) changed, 3 shapes differ, 2.860 um2

The masks that differ from the base's GDS are V1 to V4, M2 to M5 and the M1 landing pads of the V1 vias, as the
plan allows, and V5, M6, V6 and M7 on two nets. ``net5648`` is the merge's ``take``: its only load is the output
gate's enable 110 um away, reached on M6 and M7, and the enable must leave it. ``_03967_`` is the output of
``u_ring_master.returned[0]``, whose buffered copies climb to M6 as well. A touched net is routed again as a whole,
since the router cannot cut a wire at a pin and add a branch to the rest, so both lose three vias of V5 and V6 and
their pads. This is the miss in signoff/pending (``qse_top_eco2:frozen:layer/*`` and ``check-masks-eco2``). It
would be mended by splicing only the cut and the new branches into the base's wiring of those two nets, which was
not done.

::

   scan shift qse_top: PASS, 17 chains
   check_pins: build/qse_top_eco2/9_final.def against build/qse_top_spares/9_final.def: PASS, 0 faults
   check_pins: build/qse_top_eco2/9_final.def against build/qse_top/9_final.def: PASS, 0 faults
   XPROP PASS prc_ready, gw_valid, mon_* and ring_out known at every sample after reset, 1451 cycles
   TWIN 16 of 16 episodes of kinds 0 to 3 the same; 0 of 4 of kind 4 the same
   eco2-twin-bad: refused, TWIN FAIL episode 2 kind 2 differs, though the hold must act as gw_ready low there
   eco2-bench-bad: refused, BENCH FAIL cycle 18534: book not settled 6000 cycles after the last transaction
   check-masks-bad: refused, FAIL mask_diff: 151378 placed cells differ

Not done: the two nets above keep no part of their base wiring; the bench and the twin test run on the RTL, not on
the ECO's netlist (sign-off's gate simulation runs the bench on it).
