=========================================================
r16: scan chains stitched to the tree, and hold recovered
=========================================================

runs/r15 found the causes of release 1.1's hold cells. Scan-input hold cells came from chain order. The chains
were stitched by location before the tree was built, so most neighbours were clocked from different branches
below clock gates and kept 8 to 30 ps of derate that the common path's credit does not remove. The lane's
memory-pin hold cells came from the memories' clock, which arrived after the registers that launch their inputs,
against a hold time of 50 ps. This run mends both at their cause and takes the four smaller items of the release
with them. Every figure below is from the release 1.2 run (runs/r17, commit e897670) unless it names another.

Changes
=======

* ``flow/scan_order.tcl`` runs in both tree stages, after the tree and before repair. It traces the chains by
  query from their scan inputs and stitches them again. The flops are grouped by the clock gate above their leaf
  buffer (or by none), the groups are taken in a tour of nearest neighbours from the chain's scan input, and
  within a group the leaves go from the latest clocked to the earliest, so that a step between leaves of one gate
  captures no later than it launches. The flops of one leaf follow each other on a nearest-neighbour path. Each
  chain keeps its count of flops and, at the top, one lane chain of the length it had, so the chains stay
  exactly balanced (3,035 and 3,036 in the lane, 3,355 on each of the top's ``clk`` chains, 139 on ``ring_clk``).
  Buffers that only fed a scan input are removed. Hold repair then runs on what is left.
* Steps between gates were not given lock-up latches. A latch on each would cost a clocked cell on every step,
  106 in each lane and 56 at the top, where hold repair now puts one or two hold cells on 35 and 25 of them. Each
  of the top's ``clk`` chains starts with its lane chain, chosen nearest the chain's first top flop, and the
  16 steps out of a lane take eight hold cells, on four of them.
* ``flow/lane_cts.tcl`` clocks each memory from the level of the tree that brings its clock nearest 30 ps ahead of
  the registers' mean at FF (``MEMORY_CLOCK_LEAD``). The memories moved two to four levels up (69 to 94 ps at FF
  against a target of 85 ps). Their inputs had 472 ps of setup to spare at SS, and the lane's worst setup slack
  stays at +53.3 ps.
* Port buffers are ``dont_touch`` from the placement stage on (``flow/detail_place.tcl``): after ``buffer_ports``,
  whichever buffer stands alone at a port is kept. ``buffer_ports`` passes by a port that already has one, as
  ``gw_ready`` had one of timing-driven placement's (``rebuffer2``). A first release build kept only the buffers
  that ``buffer_ports`` added, and there repair replaced ``rebuffer2`` by a max-length buffer that nothing
  protected. ``gw_ready`` now keeps ``rebuffer2`` from placement to the final layout of both revisions. The
  ``buffer_ports -inputs`` that revision B's placement and the ECO used to put its buffer back are gone.
  Repair may still put a buffer or hold cell in front of a kept one.
* Revision B's ECO runs on revision A's west pads, and a new pad's name, counted from the core trim's index,
  could already be taken (the first release build stopped there). Each pad now takes the first free name.
* The ECO gives its root delay cells the feeder's non-default rule, like the tree stage's.
* The feeder rule asks for double spacing only (see the clock offset below).
* The ECO makes each hold cell behind an input port as small as its hold margin allows on the extracted wires
  (``PORT_HOLD_TRIM``). The tree stage had sized them on estimates, and one west input carried a HB4 of 113 ps at
  SS for a path 25 ps over its hold margin at FF. The first rebuild without this step read +7.9 ps of setup at
  the west inputs in the flow's final report. The step made 75 of the top's 176 port hold cells smaller, and 114
  of revision B's 273.

Hold cells
==========

.. list-table:: Hold cells by place, FF on sign-off's extraction (``make hold-census``), cells and um2
   :header-rows: 1

   * - Place
     - Lane 1.1
     - Lane 1.2
     - Top 1.1
     - Top 1.2
   * - scan input
     - 1,232 (90.2)
     - 39 (3.0)
     - 5,187 (303.9)
     - 48 (2.8)
   * - memory pin
     - 1,453 (133.0)
     - 27 (2.8)
     - 0
     - 0
   * - port
     - 239 (20.0)
     - 355 (33.2)
     - 196 (16.3)
     - 218 (15.7)
   * - register data pin
     - 22 (1.7)
     - 31 (2.6)
     - 469 (27.5)
     - 614 (36.4)
   * - elsewhere (logic inputs)
     - 0
     - 0
     - 4 (0.2)
     - 26 (1.6)
   * - total
     - 2,946 (244.8)
     - 452 (41.6)
     - 5,856 (347.9)
     - 906 (56.5)

Scan-input hold cells fell by 96.8% in the lane and 99.1% at the top. Counted as runs/r13 counted them, by the pin
that the last cell of a chain drives (``make port-margins``), the top's fell from 3,540 to 32. The block's hold
cells fell from 29,424 to 4,522. The top's register data pins take 145 more, and 26 hold cells now end on logic
inputs (4 at 1.1). The lane's port hold cells rose by 116, 85 of them on ``upd_data`` (123 to 208). The
lane's input budgets count from the registers' mean clock arrival, and the tree built on the new placement clocks
some of those inputs' registers later against it: ``u_exposure.in_data[5]`` 26.3 ps after the reference at FF
(17.4 ps in 1.1), behind four hold cells where it had three.

.. list-table:: Scan neighbour pairs after the stitch (FF, sign-off's extraction)
   :header-rows: 1

   * - Pairs
     - Lane
     - Lane hold cells
     - Top
     - Top hold cells
   * - one leaf buffer
     - 5,759
     - 26
     - 4,915
     - 1
   * - leaves below one clock gate, or both ungated
     - 204
     - 4
     - 263
     - 5
   * - clocks part at or above a clock gate
     - 106
     - 36
     - 56
     - 36
   * - a lane's chain on one side
     - n/a
     - n/a
     - 16
     - 8

::

   lane    bin ps   pairs  with hold  hold cells  short of 10   leaf/branch/gate pairs
            -5..0     411          2          2            0   409/2/0
             0..5    5461         25         25            0   5350/111/0
            5..10     111          5          5            1   0/62/49
           10..15      56         13         13           10   0/21/35
           15..20      24         14         14           11   0/8/16
           20..25       6          6          7            6   0/0/6

   top     bin ps   pairs  with hold  hold cells  short of 10   leaf/branch/gate/lane pairs
            -5..0     396          0          0            0   382/14/0/0
             0..5    4721          3          3            1   4533/187/1/0
            5..10      32          3          3            1   0/29/3/0
           10..15      28          4          5            2   0/13/15/0
           15..20      31          9         12            4   0/12/19/0
           20..25      19          7         11            3   0/6/13/0
           25..30       6          4          5            1   0/2/4/0
           30..35       1          1          3            1   0/0/1/0
         140..150      16          4          8            0   0/0/0/16

Hold repair runs on the estimates of the tree and global-route stages. The lane's 26 pairs below one leaf that
took a hold cell there are none of them short of the margin on sign-off's extraction. The pairs that still take
hold cells are the steps between clock gates: 35 of the lane's 106 and 25 of the top's 56.

Power and size
==============

.. list-table:: Workload power by part at TT (sign-off), mW
   :header-rows: 1

   * - Part
     - Lane 1.1
     - Lane 1.2
     - Top 1.1
     - Top 1.2
   * - total
     - 34.323
     - 34.148
     - 278.198
     - 276.644
   * - internal
     - 22.328
     - 22.180
     - 2.214
     - 2.112
   * - switching
     - 1.344
     - 1.317
     - 1.387
     - 1.331
   * - leakage
     - 0.651
     - 0.651
     - 0.013
     - 0.014
   * - clock
     - 1.736
     - 1.588
     - 1.240
     - 1.123
   * - sequential
     - 2.755
     - 2.757
     - 1.346
     - 1.339
   * - combinational
     - 0.337
     - 0.309
     - 1.029
     - 0.995
   * - macro
     - 29.495
     - 29.495
     - 274.583
     - 273.188
   * - hold cells (instances.tsv)
     - 0.038
     - 0.008
     - 0.029
     - 0.017

The top's macro figure is eight times the lane's total. The lane's clock power fell by 0.148 mW, in the tree's own
buffers: the builder made 386 where it made 417 in 1.1, on a placement that differs from the placement stage on
(the port buffers are kept), while the memories' five buffers draw the same 0.096 mW. The hold cells' own saving
is 0.030 mW in the lane and 0.012 mW at the top.

.. list-table:: Size
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.2
   * - placed cells, lane (sign-off)
     - 23,020
     - 20,098
   * - placed cells, top (sign-off)
     - 26,397
     - 21,834
   * - placed cells, block (8 lanes and the top)
     - 210,557
     - 182,618
   * - cell area, lane (sign-off)
     - 3,770.8 um2
     - 3,531.6 um2
   * - cell area, top (sign-off)
     - 3,846.9 um2
     - 3,573.3 um2
   * - placed density, lane (``make check-final``)
     - 62.9%
     - 60.6%
   * - wire length, lane / top
     - 120,587 / 357,844 um
     - 123,040 / 377,181 um

The block now has 182,618 placed cells, 2.9% below the planned 188,000, with eight lanes and no change of
function. The lane count stays at eight. Wire length grew by 2.0% in the lane and 5.4% at the top. The scan
connections' pin-to-pin length grew from 12,384 to 18,754 um in the lane and from 11,824 to 33,104 um at the top,
since a chain now visits the flops of one clock gate together, and those are spread wider than a 5 um band of the
old west-to-east snake.

Slack and clock
===============

.. list-table:: Sign-off slack, ps (setup at SS, hold at FF)
   :header-rows: 1

   * - Design
     - 1.1
     - 1.2
   * - lane
     - +57.1 / +8.6
     - +53.3 / +10.6
   * - top, revision A
     - +36.0 / +8.2
     - +47.2 / +8.3
   * - revision B
     - +13.2 / +12.1
     - +25.0 / +12.6

No sign-off slack fell by more than 10 ps. The top's worst setup and hold paths are the west inputs both times
(``make port-margins``: setup +37.5 to +47.2 ps, hold +7.2 to +8.2 ps, two or three hold cells a path), and the
ECO's sizing of their hold cells gave the setup back. Of the other port margins, the east inputs' hold fell
furthest, by 8.3 ps to +62.7 ps at FF.

The clock plan holds. The flat check (``make check-flat``, sign-off's lane extraction) puts every group within
6.0 ps of the block's mean at SS and 1.8 ps at FF in revision A (1.1: 4.6 and 2.7 ps), and within 4.9 and 2.0 ps
in revision B (1.1: 6.6 and 6.2 ps).

.. list-table:: Clock group means less the block's mean, ps, SS / FF (flat check)
   :header-rows: 1

   * - Group
     - A 1.1
     - A 1.2
     - B 1.1
     - B 1.2
   * - west port registers
     - -0.4 / +2.7
     - +2.0 / +0.0
     - -0.2 / +0.2
     - +1.6 / +1.4
   * - east port registers
     - +4.6 / +0.4
     - -0.7 / -1.8
     - +5.6 / -0.9
     - -1.4 / -0.8
   * - top core registers
     - +2.0 / -2.0
     - +6.0 / +0.4
     - +2.8 / -3.5
     - +4.9 / +1.2
   * - lanes, least to largest
     - -2.4..+1.5 / -1.9..+1.9
     - -2.1..-0.1 / -1.6..+0.7
     - -6.2..+6.6 / -4.7..+6.2
     - -2.3..+0.3 / -2.0..+0.8
   * - block mean
     - 412.2 / 266.9
     - 416.1 / 270.3
     - 417.1 / 270.4
     - 414.6 / 268.6

The lane's own insertion from its pin is 211.8 ps at SS (206.1 in 1.1): its tree was built again on the new
placement.

The 30 ps clock offset
======================

runs/r12 found that the fitted estimates read every group's absolute clock arrival some 30 ps early against
extraction on the 1.1 top, alike for every group. ``scripts/rc_clock_path.tcl`` times the common clock path (clock
pin, the three feeder cells, the two lane branch buffers, the core's root delay cells and root) on the estimate and
on extraction, and swaps in one net's extraction at a time for its share (``make rc-path``). On the 1.1 build:

::

   net                     share of the lane pins' offset, ps early, SS / FF
   clk (port net)          -0.19 / -0.14
   clkbuf_feeder0_net      +8.52 / +8.01
   clkbuf_feeder1_net     +10.41 / +9.83
   clkbuf_feeder2_net     +10.58 / +9.79
   clkbuf_lanes_west_net   +0.63 / +1.02
   clkbuf_lanes_east_net   +0.92 / +1.25
   total                  +30.88 / +29.76

The fault was not in the fit. The feeder's rule asked for double width and double spacing, and the estimate
priced the double width, with half the wire resistance and 1.2 times the capacitance. The router cannot draw
those widths. It warned that it kept each layer's least width for the rule's wires on M2 to M7, and wrote all
1,071 um of the seven rule nets as taper at that width (log excerpts in ``tools/``, section Top feeder rule), so
extraction saw 1.75 times the estimated resistance (``clkbuf_feeder0_net``: 1,719 ohm extracted, 978 estimated).
The capacitance happened to land near extraction, which hid the fault in the fit's totals. The ports, the vias,
coupling and the input slew each account for under 0.3 ps. A per-layer value cannot mend it, since the clock
wires of M6 and M7 also serve the core's tree and a rule holds only a width and a spacing per layer.

The rule now asks for double spacing alone, which the router keeps. On the 1.2 top, ``make rc-path`` reads the
lane pins 7.5 ps early at SS and 4.1 ps at FF against the extraction of the routing (203.0 against 210.5 ps, and
144.9 against 148.9 ps), and the core tree's root 7.5 and 5.2 ps early. The largest share left is
``clkbuf_feeder2_net`` (5.0 ps at SS), whose wire the estimate gives 32.1 fF against 36.8 fF extracted; that was
not traced further. The tree stage, whose delay cells met the lanes' registers on the old estimate with one cell
and 140 um of wire, now uses two cells (50.7 ps at SS, ``make port-margins``). It put the core's registers 5.4 ps
(SS) and 8.0 ps (FF) before the lanes' registers, and the ECO read them 1.0 and 4.5 ps before on extracted wires
(1.1: 8.8 and 1.9 ps after at the tree stage, 10.0 and 1.4 ps after at the ECO).

Checks
======

The release run (runs/r17) passes every own check on the new netlists: the scan shift through both chains of
the lane and all 17 of the top, in both revisions (``make check-scan``, ``check-scan-revb``), the floorplan and
scan-balance targets of the final layouts (``make check-final``: 3,035 and 3,036 flops in the lane, 3,355 on each
of the top's 16 ``clk`` chains), and flat timing of both revisions. The sign-off command's equivalence and
structure checks pass on all three final netlists. Revision B was rebuilt as the ECO on the new revision A, with
buffering and sizing only (5,025 cells added, 4,175 removed, 4,227 resized), and its pin check passes with 307
pins and no fault.

Not checked
===========

The memories' clock lead was chosen once (30 ps) and not varied. Lock-up latches were not tried, so their cost
is the estimate above and not a measured one. The wire fit (flow/wire_rc.tcl) was not refitted on the 1.2
layouts. Every slack rests on the typical-only memory models and is an estimate.
