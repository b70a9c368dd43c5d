================================
r13: the block's clock insertion
================================

At release 1.0 the block's mean clock insertion at ``clk`` was 574 ps at SS and 349 ps at FF. The 5% derate acts on
all of it on both sides of a port path, which gets no reconvergence credit, so the west inputs needed hold cells
that ate into their setup budget: the worst west input path (``prc_data[53]`` to ``u_west_input.port_delta[5]``)
passed setup by 8.6 ps at SS behind three hold cells (HB1, HB4, HB1, 173 ps). Two trees set that latency. The lane
pins' tree ran from the clock pin on the west edge through sixteen buffers, 40 um apart, to the far lanes (387 ps
at SS), and the core's tree, also built from the pin, waited for the lanes' registers behind 18 BUFx6f at its
root (278 ps).

Changes
=======

* The core's tree is built from the middle of the spine. The clock pin is moved there while the tree is built and
  put back, and a feeder of three BUFx24 on double-width wires joins it to the tree's root. The feeder is common
  to every register, so its corner scaling cancels (``flow/top_cts.tcl``).
* The feeder's end drives two BUFx24, one for each half of the die, at the middle of its four lane pins, on
  double-width wires. The lane pins now see the clock at 206 ps at SS.
* The lanes' branches carry some 30 ps of wire delay, which hardly changes from SS to FF, while the core's path
  had none, and the two corners then asked for root delays 12 ps apart. The root delay cells stand 70 um west of
  the root (``CTS_DELAY_OFFSET``) on wide wires out and back, which gives the core's path a like share of wire:
  one cell and 140 um of wire make up the root delay.
* The lanes' insertion from their pin is no longer set by hand. The lane's views stage measures it on its
  extracted wires against the pin's slew (``qse_lane_CORNER.insertion``, 196 to 212 ps at SS from 0 to 80 ps of
  slew), and the tree stage and the ECO add it at each lane pin's own slew (about 45 ps).
* The ECO trims the root on the extracted wires for the east port and core registers, adding, removing or sizing
  cells, the tree's root included, and pads only as many of the earliest west leaf buffers as bring the west port
  registers nearest the lanes' registers.
* Estimates use the wire values fitted to the extraction (runs/r12_rc_correlation).

The lane's own tree was not made shallower. Its tree builder gave the same insertion over every setting tried on
the release 1.0 placement, because 62% of the lane's 6,071 flops sit behind 53 clock gates and their branches set
the depth. With the core tree now at the same latency as the lanes' registers (one root delay cell), a faster
lane would only move delay from the core's root to pads at the lane pins, unless the core's tree were rebuilt too.

.. list-table:: Lane tree settings tried (tree stage, placement estimate, mean over the registers, ps)
   :header-rows: 1

   * - Setting
     - SS
     - FF
   * - as built: root BUFx12f, BUFx4 to BUFx12f
     - 199.8
     - 116.5
   * - BUFx12f to BUFx24, clusters of 40 sinks within 40 um
     - 213.2
     - 129.5
   * - BUFx8 to BUFx24, clusters of 64 sinks within 60 um
     - 210.2
     - 126.1
   * - buffers at most 150 um apart
     - 199.8
     - 116.5
   * - as above, 50 ps slew aim
     - 203.9
     - 119.8
   * - clock gates sized ICGx2 to ICGx4
     - 199.5
     - 118.4
   * - own first level of 3 x 3 taps, the builder below each tap and gate
     - 250.6 (163 to 309)
     - 143.3

Results
=======

Before is the release 1.0 layout (commit 322cbf6, rebuilt identically at 9166834), after is release 1.1 (commit
64c9fc4); both from ``make signoff`` on a clean checkout. Arrivals are means from the flat run (``make check-flat``,
clocks report, sign-off's extraction of the lane); the core root delay runs from the feeder's end (before: the
pin) to the tree's root; port margins and hold cells are from ``make port-margins`` on sign-off's extraction.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS before
     - SS after
     - FF before
     - FF after
   * - lane pin arrival
     - 386.7
     - 205.9
     - 239.2
     - 145.3
   * - lane's own insertion from its pin
     - 186.5
     - 206.1
     - 110.6
     - 121.8
   * - core root delay
     - 278.0 (18 cells)
     - 50.5 (1 cell, 140 um of wire)
     - 158.0
     - 37.4
   * - block's mean over every register
     - 573.6
     - 412.2
     - 349.1
     - 266.9
   * - largest group offset from that mean
     - 7.8 (a lane)
     - 4.6 (east)
     - 6.3
     - 2.7 (west)
   * - west inputs, worst setup / hold slack
     - +8.6
     - +37.5
     - +8.6
     - +7.2
   * - west output (``prc_ready``)
     - +95.9
     - +73.2
     - +61.2
     - +70.3
   * - east input (``gw_ready``)
     - +125.5
     - +109.4
     - +50.3
     - +71.0
   * - east outputs
     - +118.5
     - +118.7
     - +67.9
     - +43.2

.. list-table:: Hold cells at the top
   :header-rows: 1

   * - Where
     - Before
     - After
   * - on the worst west input path
     - 3 (HB1, HB4, HB1; 173 ps)
     - 3 (HB1, HB3, HB3; 203 ps)
   * - on the west inputs in all
     - 187
     - 185
   * - in front of register data pins
     - 558
     - 414
   * - in front of scan inputs
     - 3,349
     - 3,540
   * - in front of lane pins
     - 30
     - 2
   * - at the top in all
     - 5,365
     - 5,835

The insertion fell by 161 ps at SS and 82 ps at FF, and the worst west input's setup slack rose from +8.6 to
+37.5 ps (now ``prc_data[54]`` to ``u_west_input.port_delta[6]``). The west inputs keep their hold cells: the
derate on the insertion at FF fell from about 35 to 27 ps, less than one HB3, and their hold slack at FF is
+7.2 ps. Functional hold cells fell by a quarter. The scan inputs
took 191 more, from the core tree's skew between neighbouring flops of a chain, which the tree builder bounds at
80 ps; these cost area in the spine only.

Revision B, rebuilt as an ECO on this layout, keeps every group within 5.6 ps of its mean at SS and 4.7 ps at FF
(lanes 0, 1, 6 and 7 at -6.2 to -4.1, lanes 2 to 5 at +4.0 to +6.6), with a block mean of 417.1 ps at SS and
270.4 ps at FF.

Report lines from the release 1.1 run::

   cts: 3 feeder buffers from the clock pin to the core tree's root
   cts: 1 delay cells at the core root, core minus lane registers 8.8 ps slow, 1.9 ps fast
   eco: east and core registers +3.3 and +0.5 ps slow and -0.4 and -2.9 ps fast from the lanes' registers
   eco: 6 pads in front of 9 leaf buffers of the west port registers, -1.9 ps slow and +1.8 ps fast from the lanes' registers, -11.2 and -3.3 before
   port reference: mean clk arrival 414.2 ps at the top's own registers, 412.2 ps with the lanes' (the SDC's reference here)
   clock: east port registers mean +4.6 ps from the mean over every register at slow

Open
====

- The lane's tree is as deep as before (six levels, 206 ps at SS); the table above holds what was tried.
- The west inputs still need two or three hold cells each; hold slack there is +7.2 ps at FF.
- The top holds 470 more hold cells than at 1.0, all in front of scan inputs.
- A first clean run of the new trees (commit cf3c3ba) failed the flat check with the east port registers at
  +10.8 ps at SS, from the two corners' differing wire shares, and revision B's ``gw_ready`` without a port
  buffer; commits 40be78a and 64c9fc4 mend both.
