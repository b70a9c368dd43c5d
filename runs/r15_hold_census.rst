============================================
r15: where the hold cells of release 1.1 sit
============================================

Release 1.1 placed 210,557 cells against the plan's 188,000, and about 29,000 of them were hold cells: 2,946 in
each lane and 5,856 at the top. This run counts them by place and cause before anything was changed. It was
made on the release 1.1 build (a clean checkout of 64c9fc4, whose layouts equal those of the later rebuilds byte
for byte, runs/r14) with sign-off's FF extraction of each level and the power files of its sign-off run.

::

   make hold-census CENSUS_BUILD=<release 1.1 build>     # under a minute

A hold cell is any cell that hold repair named ``hold*`` or any ``HB*`` cell. ``scripts/hold_census.tcl``
follows each one through hold cells, buffers and inverters to the pins where its chain ends, and gives it the
first of these places that applies: a path from or to a port, a scan input, a memory pin, a register's data pin.
It traces every scan chain from its scan input, and times each neighbour pair's hold check at FF:
the capture clock's late arrival less the launch clock's early one, after the common path's credit, and the
slack that the pair would have without its hold cells (its slack plus their delays).

Hold cells by place
===================

.. list-table:: Hold cells at FF on sign-off's extraction, release 1.1 (cells, um2)
   :header-rows: 1

   * - Place
     - Lane
     - Lane area
     - Top
     - Top area
   * - scan input
     - 1,232
     - 90.2
     - 5,187
     - 303.9
   * - memory pin
     - 1,453
     - 133.0
     - 0
     - 0
   * - port
     - 239
     - 20.0
     - 196
     - 16.3
   * - register data pin
     - 22
     - 1.7
     - 469
     - 27.5
   * - lane pin
     - n/a
     - n/a
     - 0
     - 0
   * - elsewhere (logic inputs)
     - 0
     - 0
     - 4
     - 0.2
   * - total
     - 2,946
     - 244.8
     - 5,856
     - 347.9

runs/r13 counted the top's ``HB*`` cells (5,835) by the pin that the last cell of each chain drives, and found
3,540 at scan inputs. Of the 1,694 that it placed nowhere, 1,855 less the few ``hold*`` buffers of other masters
are inner cells of chains of two to four cells. Followed to the chain's end, 5,187 of the top's hold cells serve
scan inputs, 89% of all. In the lane, the largest group is the memories' inputs. The memories hold their inputs
50 ps after their clock at every corner (typical view only). Each memory was clocked through its own buffer from
the input of a leaf buffer, 27 ps after the registers that launch its write data at FF, and the launching flop's
output reaches the pin through an inverter some 60 ps after its clock. Hold repair made up the rest with 1,453
cells on the 666 memory inputs, while those inputs have 472 ps or more of setup slack at SS (all come from
registers).

Scan neighbour pairs
====================

.. list-table:: Neighbour pairs by where their clocks part (FF, sign-off's extraction)
   :header-rows: 1

   * - Pairs
     - Lane
     - Lane hold cells
     - Top
     - Top hold cells
   * - one leaf buffer
     - 1,704
     - 0
     - 1,235
     - 2
   * - leaves below one clock gate, or both ungated
     - 798
     - 45
     - 252
     - 43
   * - clocks part at or above a clock gate
     - 3,567
     - 1,189
     - 3,745
     - 5,145
   * - a lane's chain on one side
     - n/a
     - n/a
     - 18
     - 6

Histogram of the pairs' hold skew (capture late less launch early less the common path's credit), with the pairs
whose slack without hold cells falls short of the flow's 10 ps hold margin:

::

   lane    bin ps   pairs  with hold  hold cells  short of 10   leaf/branch/gate pairs
            -5..0     175          0          0            0   174/0/1
             0..5    2095          0          0            0   1530/524/41
            5..10    1686         80         80           68   0/196/1490
           10..15    1658        751        751          739   0/36/1622
           15..20     407        353        355          350   0/42/365
           20..25      48         48         48           48   0/0/48

   top     bin ps   pairs  with hold  hold cells  short of 10   leaf/branch/gate/lane pairs
       -115..-100       5          0          0            0   0/0/0/5
          -10..-5      17          0          0            0   0/10/7/0
            -5..0     127          3          3            0   119/3/5/0
             0..5    1376         21         23            7   1116/164/96/0
            5..10     628        469        471           30   0/46/582/0
           10..15    1460       1440       1566          961   0/23/1437/0
           15..20    1014       1013       1793          966   0/5/1009/0
           20..25     509        505       1087          496   0/1/508/0
           25..30     100        100        245           99   0/0/100/0
           30..35       1          1          2            1   0/0/1/0
         130..155      13          5          6            0   0/0/0/13

The pairs' plain clock arrival difference at FF (capture less launch, each midway between its early and late
arrival) is small, and hold cells sit on pairs with either sign of it:

::

   difference ps    lane pairs  with hold    top pairs  with hold
   -17.5..-10.0              1          0          54         23
   -10.0..-5.0              71         14         376        260
    -5.0..0.0             2919        313        2134       1362
     0.0..5.0             3013        841        2253       1493
     5.0..17.5              65         64         415        414

(The top's 18 pairs with a lane chain on one side are left out.)

The mean clock arrivals of a pair differ by a few ps at most. What the hold check sees is the derate: the
constraints derate cells and wires by 5% early and late, and the common path's credit covers only the part of
the tree that both flops share. A pair below one leaf buffer shares all of it (skew 0 to 5 ps, no hold cell in
either level). A pair whose clocks part above a clock gate keeps the derate of the gate and of two or three
buffers on each side, 8 to 30 ps, which the flop's 35 ps clock-to-output and 5 to 8 ps hold time leave short of
the 10 ps margin. The chains were stitched by location after global placement, before the tree, so 59% of the
lane's pairs and 71% of the top's crossed gated branches. At the top, hold repair also ran on the tree stage's
placement estimate, and many pairs took a cell that sign-off's extraction would not need (469 with cells in the
5 to 10 ps bin, 30 of them short). The cause is the chain order, so the chains are stitched again after the
tree (runs/r16). The lane's memory pins have a cause of their own, the memories' clock, which is mended in
the same run.

Clock gates
===========

.. list-table:: Registers behind clock gates and the gates' enables in the sign-off workload
   :header-rows: 1

   * - Level
     - Registers
     - Behind a gate
     - Gates
     - Mean enable high
     - Mean enable toggles
   * - lane
     - 6,071
     - 3,861 (63.6%)
     - 106
     - 0.30% of cycles
     - 2.9 per us
   * - top
     - 5,251
     - 4,363 (83.1%)
     - 56
     - 5.3% of cycles
     - 66.8 per us

Workload power
==============

Sign-off's power figures at TT over the 37.2 us workload, and the same run's ``power/instances.tsv`` split by kind
(``scripts/power_split.py``). The figures add to the instances a fixed power per macro: 2 mW for each of the lane's
five memories from the limits, and at the top the lanes' own figure for each lane. Values in mW.

.. list-table:: Power by part, release 1.1
   :header-rows: 1

   * - Part
     - Lane
     - Top
   * - total
     - 34.323
     - 278.198
   * - internal
     - 22.328
     - 2.214
   * - switching
     - 1.344
     - 1.387
   * - leakage
     - 0.651
     - 0.013
   * - clock
     - 1.736
     - 1.240
   * - sequential
     - 2.755
     - 1.346
   * - combinational
     - 0.337
     - 1.029
   * - macro
     - 29.495
     - 274.583
   * - hold cells (instances.tsv)
     - 0.038 (2,946 cells)
     - 0.029 (5,856 cells)

The hold cells take 0.16% of the lane's instance power and 0.81% of the top's own. They switch with the flops'
outputs, and 64% and 83% of those flops sit behind gates that are open 0.3% and 5.3% of the cycles, so their
power is small. Their cost is area and cell count: 244.8 um2 in each lane (6.5% of its 3,770.8 um2 of cells) and
347.9 um2 at the top, and 29,424 of the block's 210,557 placed cells.

Not checked
===========

Only the FF corner was counted. The places follow the chain's end, so a chain that serves a scan input and a
data pin counts once. The power split rests on the typical-only memory models and is an estimate, as is every
slack here.
