Top clock tree: taps and the west window
========================================

The top's clock enters at the west edge and has to serve four groups that want different arrival times: the
west port registers (at most 150 ps at SS), the east port registers (under 380 ps), the core of the spine, and
the eight lanes, whose own trees add about 190 ps at SS behind their clock pins (the lanes' timing models,
``max_clock_tree_path`` 215 ps and ``min_clock_tree_path`` 166 ps at a sharp edge). All figures below are SS
midway arrivals from the flow's estimates on the placed top of commit 30e5c8d, taken from
``build/qse_top/reports/cts_taps*.rpt``.

The west window
---------------

Sign-off counts port delays from the mean clock arrival at the registers, so the pricing data reach the west
registers 650 ps after that mean. With the SS derates, the west registers' setup slack is about
``231 + 0.95 L_west - 1.05 M`` ps, with ``M`` the mean arrival and ``L_west`` the west tap. At the 150 ps that
the pins allow, the mean must stay under about 350 ps, and the lower it is, the less hold the west registers
need where they feed the skid buffer and the steering.

What was tried
--------------

.. list-table::
   :header-rows: 1

   * - Tree
     - West
     - Core
     - Lane pins
     - East
     - Result after repair at the tree
   * - one tree, lanes as sinks with their insertion delay
     - (not tapped)
     - 500 to 520
     - 243 to 254
     - with the core
     - east over 380; the far lanes' pins could not be reached early, so the core waited for them
   * - core tree, taps for west, east and lanes, skew 30 ps
     - 142
     - 408
     - 283
     - 396, gated registers 230 ps apart from the others
     - WNS -131 ps, from ``scan_en`` into the ring clock's registers (a flow constraint, fixed) and the
       unbalanced east tap
   * - as before, gated trees built before the taps, trunks on M6 and M7
     - 142
     - 385
     - 260
     - 346
     - WNS -50 ps at the west inputs (window closed)
   * - as before, core skew bound 80 ps
     - 133
     - 370
     - 265
     - 352
     - WNS -27 ps at the west inputs
   * - as before, the quote merge on the east tap
     - 146
     - 318
     - 259
     - 354
     - WNS +11.7 ps, hold met; kept

The quote merge's 983 registers spread from 189 um to 515 um along the spine, to the lanes' quote ports, and the
core's tree was balanced to its far end. On the east tap (one tree, with the merge's clock gates built first so
that the tap balances them) the core no longer waits for it, and the core's mean fell by 50 ps. The lanes' tap
is balanced among the lanes, so every lane's registers see the same edge, about 130 ps after the core's; the
spine's paths into the lanes meet hold without help, because each lane registers its inputs behind its own input
wiring.

Hold
----

The west registers now lead the core by about 110 ps at FF, and the hold repair may use the HB delay cells for it,
which the flow otherwise bars. On the placed top of commit 30e5c8d, repair after the tree added 1,514 hold cells, most of them between the west
registers and the skid buffer (306 endpoints) and the steering (83).

Results
-------

.. list-table::
   :header-rows: 1

   * - Group
     - Registers or pins
     - SS mean (ps)
     - FF mean (ps)
   * - west tap
     - 85
     - 146.7 (at most 147.6)
     - 88.6
   * - east tap (port registers)
     - 69
     - 326.6 (at most 328.0)
     - 211.2
   * - core, the merge included
     - 4,845
     - 317.1
     - 196.7
   * - lane clock pins
     - 8
     - 239.8
     - 156.7

These are the flow's figures for the signed layout (commit 6973605, ``build/qse_top/reports/cts_taps.rpt``).
Sign-off reads the mean at 301 ps, and the west registers about 155 ps ahead of it, which its port-skew check allows only for registers
listed under ``[[timing.offset]]``; ``signoff/qse_top.toml`` lists them with the reason.
