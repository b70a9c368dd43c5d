==========================================
r34: the six-lane derivative, ``qse_top6``
==========================================

``qse_top6`` is built as the spare base is, from synthesis of the RTL with ECO 1 and ECO 2 at six lanes, on a
floorplan of three columns with the released lane (``make top6``). This record covers the work build that the plan's
figures come from. It was laid out from the working tree before commit ff4fd05, whose layout inputs are the same.
The release figures are r35's.

Spine and pins
==============

The first layout took a spine of 225 rows (60.75 um) from the two synthesized netlists' total areas, which count
the lanes' black boxes too (96.2%), and from revision A's placed spine at 12.3%. The top's own cells of the two
netlists are in fact equal (2,233.8 and 2,233.7 um\ :sup:`2`), and revision A's final layout, after the tree and
repair, holds 14.14% in its spine. With the spare pool added, ``make top6-spine`` gives:

::

   die 526.608 x 244.080 um, spine 98.280 to 145.800 um (47.520 um)
   cells 21834, 3573.3 um2: 3538.2 um2 in the spine, 35.1 um2 in the channels and strips
   spine density 14.14%
   synthesized top cells 2233.7 -> 2233.8 um2 (100.0%), spare pool 70.7 um2, spine cells 3609.1 um2
   derived spine 64.23 um at 397.440 um, 238 rows: 64.26 um

The odd row count of the first layout also moved a ring pin: the top edge's rail changed from VSS to VDD, an M5
strap then ran up to the die's edge under ``ring_in[0]``, and the power grid stage moved the pin 0.192 um west, off
its plan. At 238 rows the straps end as in revision A, no pin moves, and the pins check passes against the plan
and against revision A:

::

   derivative: east pins moved -129.168 um with the east edge, ring pins -64.800 um in x and 16.740 um with the north edge
   check_pins: build/qse_top6/9_final.def against build/qse_top/9_final.def: PASS, 0 faults

Spare pool
==========

A first pool with revision A's 22 clusters moved onto the new spine held 4.84% of the logic cells, and its
farthest logic cell lay 130.1 um from a full cluster. The far cells were 117 buffers on the scan ports' wires: the
ring_clk chain runs from its west pin to the ring head in the north strip and back to its east pin round the
north-west and north-east corners, and twelve chains run straight between their pins and a lane. Those buffers
carry only shift data, so the reach now leaves them out and gives them apart, in the spare base's report too. The
clusters were then placed on the derivative's own placement, 15 full and 4 logic:

::

   spares: 618 cells in 19 clusters, 65.4 um2, against 14648 logic cells placed before the tree (4.22%)
   spares: the farthest logic cell from a full cluster is max_length3452, 50.8 um away (Manhattan)
   spares: 117 repeaters on the scan ports' nets left out, the farthest 159.9 um from a full cluster

The spare base gives 706 cells, 4.27%, and 51.9 um. The same rule leaves out 126 repeaters there, the farthest
49.1 um from a full cluster, so its reach does not change.

Layout and timing
=================

The ring master's logic gathers in the spine under lane 4 and in the north strip beside the ring head's fence,
since most of its nets run to the head. Global routing ended with 20 gcell edges over their adjusted capacity by
21 tracks in all, each with free tracks left (revision A: one edge by one track), and detailed routing ended clean.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold at FF
   * - tree (estimate)
     - +42.95 ps
     - +11.09 ps
   * - global route
     - +38.64 ps
     - +10.66 ps
   * - final, open extraction, one corner a run
     - +38.27 ps
     - +12.65 ps
   * - sign-off
     - +39.3 ps
     - +12.6 ps

Flat timing with the six lanes passes in both modes at both corners. At SS the registers have +46.7 ps of setup
and the ports +41.2 ps, and at FF +10.6 and +15.4 ps of hold. The group means lie within 4.4 ps of the block's mean
at SS and 2.6 ps at FF. The clock reference is 390.3 ps at SS and 247.8 ps at FF (revision A 416 and 270 ps), with
the lanes' insertion of 209.9 ps from their pins.

::

   clock: west port registers mean +4.4 ps from the mean over every register at slow
   clock: g_lane_3__u_lane mean -4.1 ps from the mean over every register at slow
   check-flat: 0 of 2 x 2 sessions failed

Scan, census and drop
=====================

Scan shift passes through all 17 chains. Twelve chains hold a lane chain alone (3,035 or 3,036 flops), chains 3, 7,
11 and 15 hold 1,260 to 1,263 of the top's flops with the spare flops, and ring_clk's chain 139. The longest chain
takes 30.36 us a load at 100 MHz.

Hold cells by place at FF, on sign-off's extraction (``make census-top6``), against revision A's release 1.2 figures
(runs/r16):

.. list-table::
   :header-rows: 1

   * - Place
     - ``qse_top6``
     - revision A
   * - register data pin
     - 562
     - 614
   * - port
     - 206
     - 218
   * - scan input
     - 40
     - 48
   * - logic inputs
     - 7
     - 26
   * - no load (the pool's spare HB cells)
     - 30
     - 0
   * - total
     - 845
     - 906

The top's static drop is 0.530% on VDD and 0.826% on VSS, and with the lane's 1.172% and 1.496%, against 1.8% and
3%. Workload power at TT is 208.3 mW (revision A 276.6 mW), of which the six lanes take 204.9 mW, an estimate on the
typical-only SRAM models.

Sign-off
========

The work build's sign-off passed 25 checks. It failed the bench's ``priority_overflow`` run and, with it,
coverage, mutants and both gate-level runs of it, and the record (no row in ``runs/signoff.csv`` before a release
run). The locked bench places that run's classes for eight lanes, so at six lanes it judges lanes that never hold
the first quotes it waits for, and the same run fails on the frozen RTL at six lanes. These rows are in
signoff/pending, and ``make top6-overflow`` runs the same test with the classes placed for the lane count, which
passes on five seeds at six lanes and leaves every eight-lane judgement as it was. A run of coverage and mutants
without ``priority_overflow``, on a scratch configuration, gave 100% of lines, 97.7% of branches, 27 of 30 mutants
and 19 of 20 in control. That configuration is not in the project, and the figures are not sign-off's.

Not done: the ring head's fence was not tried in the channels beside lane 4, and revision A's spine height was not
laid out for the derivative.
