==================================
r19: ECO 1 on the routed revisions
==================================

``make eco1`` on the work build, whose lane, top and revision B equal release 1.2's byte for byte, at commits
533a24f to 54e4073. Each run adds the netlist change (``eco/eco1/netlist_change.v``, synthesized on its own) to a
revision's final database with ``flow/eco1.tcl``, then finishes it as the top is finished. A run takes 30 to 55 s,
and its finishing stage 45 s. Sign-off ran on the last layouts of both revisions. The figures below are those
runs'; the release run is runs/r20.

Runs
====

The first layouts showed four faults, each mended in the script or the change before the next run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 34 26

   * - Run
     - Seen
     - Cause
     - Fix
   * - 1
     - Gated counts 50 to 75 ps later than their partner register at SS. Scan segments up to 373 um from their
       chain step and 70 ps out of the tree's order. Routed setup -19.1 ps (``fill_count[0]`` to
       ``fill_count[18]``, 956 ps of logic).
     - A clock gate with 32 flops on it takes 140 to 157 ps from ``CLK`` to ``GCLK`` (slew 90 ps), where a leaf
       buffer takes 25. The change, synthesized for 1,000 ps, built the saturating increment as a chain of some 20
       gates.
     - Gates tap higher up the partner's clock path, with a clock buffer behind them. Scan steps rank order
       before distance. The change is synthesized for a shorter clock.
   * - 2
     - Gated groups within 7 ps, but routed setup -46.2 ps (``quote_count[2]`` to ``quote_count[10]``), with the
       gate's output at 185 ps of slew and the flop's output at 190 ps.
     - The tap and size were chosen on arrival alone; a weak ``ICGx2`` drove the 32 flops.
     - A slew of at most 60 ps at the gate's flops. The change is synthesized for 500 ps (684 cells, 101 flops,
       85.5 um2, against 609 cells at 1,000 ps).
   * - 3
     - Routed setup +8.8 ps, the path from ``u_ring_master.abort_wait`` through the old read logic into
       ``word[3]``, of which the new select took 145 ps. A count bit's flop output at 306 ps of slew on 19 fF.
     - The select sat where the change's nets pulled it, some 60 um from the ``word`` flops, and the count
       outputs ran to the ring master unbuffered.
     - The cells that drive the three registers' D pins start on those registers. Design repair at half the
       slew limit and a buffer every 80 um; timing repair keeps 30 ps of setup in hand.
   * - 4
     - Revision A routed +28.1 ps. Revision B routed -40.9 ps on the quote count; its second repair round
       passed but resized 4 to 7 start cells, which the script's check stopped on.
     - The repair, run with a margin on extracted wires, reached the start's own paths (the west port registers
       at +18.8 ps) and resized held cells there.
     - The start is held once for both rounds, the second round repairs without margins, and a start cell that
       a repair resizes takes its master back.
   * - 5
     - Revision A routed +33.0 / +11.5 ps, revision B +17.8 / +10.4 ps (the flow's extraction, one round each).
       Sign-off of revision A passed all but two checks (below), but its port margins (``make port-margins``)
       put ``prc_ready`` at +63.5 ps of setup against +79.5 in release 1.2.
     - ``prc_ready``'s register was clocked 21 ps later: the fill and theo gates' wire loaded
       ``clknet_2_0_0_clk``, a branch that a BUFx4 drives (2.3 to 8.8 fF), and a scan segment loaded the
       register's output net, which the walk back from the port stopped short of.
     - The gates tap through a new buffer beside the tapped net's driver, and a tap counts against its cost
       every ps by which it moves the port registers' and the partner's clocks beyond 1 ps. The walk back from
       each output port goes eight cells deep. ``prc_ready`` then reads +73.6 ps on the flow's extraction
       (+83.1 in release 1.2).
   * - 6
     - Revision A routed +25.8 / +12.5 ps; revision B -18.9 ps, +19.6 / +12.8 ps after its second round. These
       are the release's layouts (runs/r20).
     - The gates kept ``ICGx1_ASAP7_75t_R`` (review row E3) and aim at the mean over the top's other registers.
     -

The estimate reads the lanes' registers some 17 ps later than the top's (their insertion comes from their
extracted views), while flat timing on extracted wires puts the two within a few ps, so the gates aim at the top's
own registers.

The last layouts
================

They are the release's (runs/r20 gives their sign-off).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Revision A (``qse_top_eco1``)
     - Revision B (``qse_top_revb_eco1``)
   * - logic cells added (``make check-routes-eco1-*``, sign-off ``cells_added``)
     - 902
     - 884
   * - fill and decap cells taken out, put back
     - 1,431 out, 1,190 back
     - 1,230 out, 895 back
   * - start cells moved, resized or removed
     - 0
     - 0
   * - start's signal and clock nets kept as routed
     - 22,983 of 23,368 (98.35%)
     - 23,438 of 24,218 (96.78%)
   * - nets routed again (sign-off ``nets_rerouted``: changed and new)
     - 1,285
     - 1,663
   * - scan chains on ``clk``
     - 11 of 3,361 flops, 5 of 3,362
     - 11 of 3,361 flops, 5 of 3,362
   * - gate taps (fill, theo, quote), each through a BUFx4 beside the net's driver
     - ``clknet_1_0__f_clk`` twice, ``clknet_leaf_6_clk``
     - the same
   * - pins against the base (``check_pins``)
     - 0 faults
     - 0 faults

On the estimate, the new groups' mean clock at SS and FF against the mean over the top's other registers at
revision A: fill -3.0 / -7.7 ps, theo -4.7 / -9.0 ps, quote +5.0 / +1.4 ps, ``valid_seen`` and ``ready_seen``
+7.5 / +8.8 ps (they share the leaf of the ``gw_valid`` port register), ``count_clear`` +6.0 / +2.9 ps. The taps
moved the port registers' and partners' clocks by at most 0.7 ps on the estimate.

With the gates tapped higher, the counts are clocked a few ps before their neighbours, so few chain steps keep the
tree's order around them: at revision A, 4 of the 16 steps are within 2 ps of it, and the others out of it by
4.6 to 21.3 ps. Hold repair covers them; the top's scan-input hold cells went from 48 to 54.

Sign-off of run 5's layout of revision A
========================================

Every check passed but two that the work build cannot pass: ``levels`` read a lane report left by an earlier
partial run, and ``record`` had no row yet for the new design. Setup +48.7 ps at SS, hold +6.9 ps at FF, 276.74 mW.
Revision B's layout of run 6 passed the same way in the work build (setup +28.7 ps, hold +12.0 ps). The
release run signs off run 6's layouts (runs/r20).

Not done
========

- Five scan segments of the fill and theo counts join chains some 260 to 290 um from the steering: nearer steps
  cost more for their distance from the tree's order than the wire.
- 12 of the 16 chain steps are out of the tree's order by more than 2 ps (up to 21.3 ps).
- The change's 32-bit increments were not given a faster structure in the RTL; the change is synthesized for
  500 ps instead.
- Every slack rests on the typical-only SRAM models and is an estimate.
