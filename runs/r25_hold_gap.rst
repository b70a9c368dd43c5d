======================================================
r25: the grade top's hold at FF, flow against sign-off
======================================================

The grade's top (``qse_top_1100``, release 1.4 layouts of r23 and r24) meets hold at FF by +1.8 ps at sign-off,
while the finishing stage of the flow read +10.8 ps (r22 run 6). The two figures come from different paths. The
flow's worst is ``ring_in[2]`` into ``u_ring_head.ring_in_port[2]``, which sign-off reads at +11.9 ps. Sign-off's
worst is the west input ``prc_data[64]`` into ``u_west_input.port_theo[0]$_DFF_P_``, which the flow read at
+12.2 ps, so the gap on that path is 10.4 ps. This run traces it.

Sign-off was run again with ``--only slack`` on the same build, and gave the release figures exactly. The path was
then timed in the router's timer, loaded as the flow loads a design (``flow/load.tcl`` and ``tree_timing``), with
one setting changed at a time until it read sign-off's slack. Each timing run took a few seconds.

::

   signoff run signoff/qse_top_1100.toml --only slack -j 4      # 168 s
   PASS  slack        36 of 36 items passed, 168 s
   figures: period_ns=0.909 setup_slack_ns=0.021072 hold_slack_ns=0.001799

   build/qse_top_1100/reports/final_wns.rpt                     # finishing stage, both corners loaded
   worst slack max 8.01
   worst slack min 10.80

The path as each side reads it at FF (ps):

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Part of the hold check
     - Flow (finishing report)
     - Sign-off
     - Sign-off less flow
   * - reference register of the port delay
     - ``u_class_acc.g_class[4].delta_total[0]``
     - ``u_west_input.entry1[60]``
     -
   * - its early clock arrival (launch)
     - 249.2
     - 252.2
     - +3.0
   * - port to D (two hold cells, one buffer)
     - 70.1
     - 68.9
     - -1.2
   * - capture clock at ``port_theo[0]`` (late)
     - 293.2
     - 305.3
     - +12.1
   * - uncertainty and library hold
     - 13.9
     - 14.0
     - +0.1
   * - slack
     - +12.18
     - +1.80
     - -10.38

Split of the gap
================

Each row changes one setting from the row above. The last column makes the set-up changes first and the
extraction after them, since the reference register's pick depends on both.

.. list-table:: Hold slack of ``prc_data[64]`` to ``port_theo[0]`` at FF (ps)
   :header-rows: 1
   :widths: 46 18 12 12 12

   * - Setting
     - Reference register
     - Slack
     - Step
     - Step, reverse order
   * - the flow's finishing stage: its own extraction, slow and fast loaded, constraints read before the
       parasitics, case analysis left out
     - ``g_class[4].delta_total[0]``
     - +12.18
     -
     -
   * - sign-off's extraction (``parasitics/FF.spef``) in place of the router's
     - same
     - +3.03
     - -9.15
     - -8.07
   * - the fast corner alone
     - ``g_class[4].vega_total[10]``
     - +0.54
     - -2.49
     - +0.06
   * - constraints read after the parasitics
     - ``u_west_input.entry1[47]``
     - +1.79
     - +1.25
     - -2.38
   * - scan and test case analysis kept
     - same
     - +1.79
     - 0.00
     - 0.00
   * - sign-off's own timer, its clock gate models and its pick ``entry1[60]``
     - ``u_west_input.entry1[60]``
     - +1.80
     - +0.01
     - +0.01

The extraction accounts for 8.1 to 9.2 ps of the 10.4 ps and the pick of the reference register for 1.2 to 2.3 ps.
The uncertainty (8 ps), the derates (the same SDC lines on both sides), the lane's timing views, the driving
cells and clock propagation are the same on both sides. Clock reconvergence credit is zero on both, because a
port delay that refers to a register's clock pin gets none.

Cause
=====

The router extracts with its own engine, and sign-off with OpenROAD's, both from the platform's rules and the
same via resistances. The open extraction of ``9_final.def`` by ``scripts/extract_rc.tcl`` gives every net
sign-off's totals. Fitted over 12,808 routed nets, the router reads more capacitance on the low layers and less
on M6:

.. list-table:: Capacitance per layer, least-squares fit of net totals (fF/um)
   :header-rows: 1

   * - Extraction
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - router
     - 0.207
     - 0.128
     - 0.190
     - 0.141
     - 0.174
     - 0.105
   * - sign-off
     - 0.173
     - 0.111
     - 0.182
     - 0.132
     - 0.183
     - 0.104

Over all nets the router reads 7% more capacitance, but the nets of the core tree's trunk, which reach M6 and M7,
read up to 18% less (``clknet_leaf_8_clk`` 21.1 fF against 25.0, ``clkbuf_feeder1_net`` 15.2 against 17.1).
Five trunk stages (``clkbuf_feeder2``, ``clkbuf_core_delay0``, ``clkbuf_1_0__f_clk``, ``clkbuf_2_0__f_clk`` and
``clkbuf_4_0__f_clk``, each with the wire into it) make 11.2 ps of the 12.1 ps by which the capture clock comes
later at sign-off. The launch
side shares only the first part of that trunk, so it moves by less. The router's extraction options that bear on
coupling, context and engine version were tried on the final database, and none brought its totals within 3% of
sign-off's.

The port delays count from the register that ``at_mean_arrival`` finds nearest the mean clock arrival, and it
picks that register when the SDC is read. ``flow/finish.tcl`` reads the SDC at its start, before any parasitics,
and with both corners loaded, while sign-off reads it after its parasitics with one corner alone. Registers near
the mean differ by a few ps in their early arrival, so the pick cost 1.2 to 2.3 ps.

The gap cost slack, not only a figure. The ECO stage trims the hold cells behind the input ports to the smallest
that keeps 10 ps on its own extraction (``PORT_HOLD_TRIM``). In the release build it made 37 of 170 smaller, among
them ``hold6355`` on this path (HB2 to HB1). Done again on the finished wires, the same trim on sign-off's
extraction keeps 26 HB4, 4 HB3, 6 HB2 and 1 HB1, and the worst hold at FF moves to +2.8 ps on ``prc_data[39]``
into ``u_west_input.port_vega[7]``, a path that the trim left alone. The hold repair was therefore aimed at the
router's extraction too. Both figures are estimates on unchanged wires.

Fix
===

The flow's last timing must read the parasitics and set-up that sign-off reads. The finishing stage should write
the layout alone, and make should then extract ``9_final.def`` with ``scripts/extract_rc.tcl`` and time each
corner in a run of its own that reads the SPEF before the constraints. Timed so on the release layouts, the
finishing report agrees with sign-off:

.. list-table:: Finishing timing with one corner a run on the open extraction, against sign-off (ps)
   :header-rows: 1

   * - Figure
     - Flow now
     - One corner a run
     - Sign-off
   * - setup at SS
     - +8.0
     - +21.6
     - +21.1
   * - hold at SS
     - (one figure for both)
     - +24.7
     - +24.7
   * - hold at FF
     - +10.8
     - +1.79
     - +1.80
   * - setup at FF
     - (one figure for both)
     - +154.8
     - +154.7

The flow's figures are from one run with both corners loaded, which gives each check's worst over both. The ECO
stage should take the same open extraction of ``8_route.def`` through ``ECO_SPEF``, so that its trims and hold
repair leave their 10 ps margin at sign-off. That change alters the layouts (and the 1,000 MHz designs, which
rebuild byte for byte today), so it was not made here. The flat timing of the top (``check-flat-1100``) reads
the top on the router's extraction as well, and its hold figures for the top carry the same error. The open
extraction keeps ``9_final``'s names, so flat timing can read it in place of sign-off's export.

The SRAMs have typical-only views at every corner, so every slack here is an estimate, although the traced path
holds no memory.

Applied
=======

The spare base and ECO 2 (r27, r28) take the fix: their ECO stage reads the open extraction of ``8_route.def``
through ``ECO_SPEF``, and their final timing (``flow/final_timing.tcl``) times each corner in a run of its own on
the open extraction of ``9_final.def``. On the spare base the flow's worst hold at FF is +11.28 ps against
sign-off's +11.35 ps, and on ECO 2 +11.1 ps against +11.3 ps. The 1,000 MHz designs and the grade keep their flow,
since they must build byte for byte.

Not checked
===========

The shift mode and the TT corner were not traced (sign-off reads the same +1.8 ps at FF in shift). Neither the
lane nor the 1,000 MHz top was traced, and the extraction gap there was not measured. The changed finishing and
ECO stages were not run through make, since that rebuilds the layouts, and the ECO's effect above rests on a trim
repeated on the finished wires, without hold repair or rerouting.
