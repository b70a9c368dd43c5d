==========================================
r12: wire estimates fitted to extraction
==========================================

The layout stages estimate parasitics with the platform's per-layer values, while sign-off extracts the routed
metal with the platform's extraction rules. On the release 1.0 layouts the estimates read the top's clock
arrivals 15 to 32 ps later than extraction at the slow corner (8 to 20 ps at the fast one), and the clock balance of the top rested on trims made on extracted
wires. This run fitted per-layer resistance and capacitance to the extraction of the release layouts and wrote
them to ``flow/wire_rc.tcl``. With the fitted clock values, every clock group's mean arrival on global routes
lies within 3 ps of extraction at both corners.

Inputs were the lane's and the top's release layouts (``9_final``) with sign-off's SPEF, and the global-route
databases (``7_groute``). Sign-off extracts each layout once, with the platform's ``rcx_patterns.rules`` and the
platform's via resistances, so its ``SS``, ``TT`` and ``FF`` files are identical and the corners differ in the
cells alone. The top's global routes were compared with an extraction of the routing made from them
(``8_route``, before the ECO), which ``scripts/extract_rc.tcl`` makes in the same way. On ``9_final`` that script
gives every net the same totals as sign-off.

::

   make THREADS=4 rc-fit       # 47 s: extraction of 8_route, global-route lengths, fit
   make THREADS=4 rc-clock     # 36 s: eight sessions, one a level, stage and corner
   make rc-fit-bad             # fit_rc refused: ... qse_lane_cut.spef: ends inside net, the file is cut short

Derivation
==========

``scripts/fit_rc.py`` reads each routed net's length per layer and its vias per cut layer from the DEF, and its
total capacitance and the sum of its resistors from the SPEF. Capacitance is fitted by least squares as a sum of
length times a per-layer value. Resistance is fitted in the same way, after the vias are taken off at the values
that extraction uses. Clock nets (``USE CLOCK``) and signal nets were fitted apart. Every net of both levels was
used, 49,684 signal nets and 1,044 clock nets. Values are in kohm/um and fF/um, the units of the cell libraries.
Estimates with 1 fF/um on a single layer returned each net's length in microns as its capacitance in
femtofarads, which confirms those units.

The per-layer lengths of the global-route estimate were measured by the same means, one estimate a layer
(``scripts/rc_lengths.tcl``), and so the estimate's own error is split in two. One part is the error per micron,
which is seen by pricing the routed lengths with the platform's values. The other is the length and layer
choice of the global routes, which is seen by comparing their lengths with the routed ones.

.. list-table:: Values per layer, resistance in kohm/um and capacitance in fF/um
   :header-rows: 1

   * - Layer
     - R platform
     - R signal fit
     - R clock fit
     - C platform
     - C signal fit
     - C clock fit
     - C clock, global routes
   * - M2
     - 0.04623
     - 0.02996
     - 0.03102
     - 0.1845
     - 0.1830
     - 0.1465
     - 0.1382
   * - M3
     - 0.03633
     - 0.03206
     - 0.03216
     - 0.1540
     - 0.1241
     - 0.1360
     - 0.1283
   * - M4
     - 0.02031
     - 0.01830
     - 0.01856
     - 0.1894
     - 0.1681
     - 0.1319
     - 0.1244
   * - M5
     - 0.01930
     - 0.01925
     - 0.01956
     - 0.1716
     - 0.1360
     - 0.1440
     - 0.1358
   * - M6
     - 0.01186
     - 0.01199
     - 0.01202
     - 0.1761
     - 0.1868
     - 0.1388
     - 0.1309
   * - M7
     - 0.01253
     - 0.01256
     - 0.01285
     - 0.1470
     - 0.0937
     - 0.1353
     - 0.1275

The platform's resistance is within 1% on M5 to M7, and 11%, 13% and 54% high on M4, M3 and M2. Its capacitance is high on
every layer for clock nets (by 25% on the top's clock wires) and by some 8% for signal nets. Clock nets come out
about 15% lighter per micron than signal nets on the same layers. The clock trees use no wider rule, so the
difference most likely lies in the neighbours that signal wires have at close spacing.

The file holds the signal fit as the layer values and a block with the clock fit that a stage takes by setting
``clock_wire_rc``. That block is scaled by 0.943 for the global routes' clock wires, which are 4.3% (top) and
7.1% (lane) longer than the routed ones. M1 carries no routed wire and keeps the platform's values, and the vias
keep theirs, which extraction uses too. The two ``set_wire_rc`` lines are the length-weighted means of each fit.

Fit quality
===========

::

   all signal       fit of c: r2 0.9271, bias -1.74%, median |error| 14.0%, p90 33.0%
   all signal       fit of r: r2 0.9997, bias -0.53%, median |error| 2.4%, p90 8.8%
   all clock        fit of c: r2 0.9831, bias +0.06%, median |error| 6.0%, p90 19.1%
   all clock        fit of r: r2 0.9995, bias -0.22%, median |error| 1.1%, p90 3.4%

Resistance follows length closely. Capacitance of a single signal net varies by its neighbours, which no value
per micron can follow, and a median net is off by 14% either way. Fitted per level, the lane's signal nets are
some 27% heavier per micron on M3 and M5 than the top's, so the pooled values take 5.4% off the lane's signal
capacitance and 0.4% off the top's.

Net totals against extraction, summed over the nets of each kind. The lane's rows are from its global routes,
the top's from the global routes of ``7_groute`` against the extraction of ``8_route``:

.. list-table::
   :header-rows: 1

   * - Estimate
     - Lane signal C
     - Lane clock C
     - Top signal C
     - Top clock C
     - Top signal R
     - Top clock R
   * - routed lengths, platform values
     - +8.5%
     - +27.7%
     - +7.9%
     - +25.6%
     - +15.0%
     - +5.1%
   * - routed lengths, signal fit
     - -5.4%
     - +10.3%
     - -0.4%
     - +13.0%
     - -0.1%
     - -0.7%
   * - global routes, platform values
     - +16.2%
     - +36.5%
     - +18.5%
     - +31.8%
     - +9.6%
     - +10.1%
   * - global routes, signal fit
     - +1.0%
     - +19.2%
     - +10.6%
     - +19.8%
     - -3.6%
     - +2.2%
   * - global routes, clock block
     - -13.5%
     - +0.5%
     - -13.2%
     - -0.3%
     - -2.6%
     - +2.9%

Global routes against routed wires, by layer (length ratio):

.. list-table::
   :header-rows: 1

   * - Layer
     - Lane signal
     - Lane clock
     - Top signal
     - Top clock
   * - M2
     - 0.894
     - 1.609
     - 1.034
     - 1.948
   * - M3
     - 1.061
     - 1.196
     - 0.858
     - 1.154
   * - M4
     - 1.256
     - 0.997
     - 1.081
     - 1.114
   * - M5
     - 0.965
     - 0.740
     - 0.642
     - 0.691
   * - M6
     - n/a
     - n/a
     - 1.466
     - 0.969
   * - M7
     - n/a
     - n/a
     - 2.154
     - 0.828
   * - all layers
     - 1.067
     - 1.071
     - 1.098
     - 1.043
   * - vias (count)
     - 0.947
     - 0.969
     - 0.968
     - 0.971

Of the platform estimate's 31.8% on the top's clock nets, 25.6% is the value per micron and the rest is the
global routes' longer wires. The global router moves clock wire from M5 and M7 onto M2 to M4, and signal wire
from M3 and M5 onto M6 and M7.

Wire delay is a small part of the error. Over the top's 5,743 clock sinks, the Elmore delay of the platform
estimate exceeds extraction's by 0.53 ps on average (7.7 ps at most), and that of the clock block by 0.13 ps
(2.0 ps early to 2.8 ps late). The arrivals move with the load that the wires put on the tree's buffers.

Clock arrivals
==============

``scripts/rc_clock.tcl`` times one level at one corner in a session, with propagated clocks and the functional
constraints. It reads the mean clock arrival of each group (``top_clock_groups`` at the top, every register at
the lane) under each estimate in turn, and extraction last. Each estimate is made from the global routes.
Figures are the estimate's mean less extraction's, in ps.

Global-route stage (``7_groute``), against the extraction of the routing made from it:

.. list-table::
   :header-rows: 1

   * - Level, group
     - Corner
     - Extraction
     - Platform
     - Signal fit
     - Clock block
   * - lane, registers
     - slow
     - 191.1
     - +13.0
     - +6.3
     - +1.3
   * - lane, registers
     - fast
     - 112.3
     - +6.9
     - +3.2
     - +0.7
   * - top, west
     - slow
     - 567.9
     - +32.4
     - +36.0
     - +2.5
   * - top, east
     - slow
     - 589.0
     - +32.3
     - +35.9
     - +1.5
   * - top, core
     - slow
     - 583.8
     - +30.2
     - +31.4
     - +2.1
   * - top, lane_pins
     - slow
     - 393.3
     - +15.9
     - +18.3
     - -2.4
   * - top, ring_head
     - slow
     - 307.9
     - +19.0
     - +11.6
     - +1.5
   * - top, west
     - fast
     - 344.1
     - +19.4
     - +21.8
     - +1.1
   * - top, east
     - fast
     - 353.1
     - +19.5
     - +21.9
     - +0.3
   * - top, core
     - fast
     - 348.2
     - +18.4
     - +19.4
     - +1.0
   * - top, lane_pins
     - fast
     - 244.3
     - +8.8
     - +10.1
     - -1.5
   * - top, ring_head
     - fast
     - 183.9
     - +11.1
     - +7.5
     - +1.1

The routed stage (``9_final`` with sign-off's SPEF) gives the same differences within 0.6 ps, except that the
west group lies 20 ps later in both estimate and extraction after the ECO's trim. The clock block brings the gap
between the top's core and its lane pins from 14.3 ps to 4.5 ps at the slow corner, and from 9.6 ps to 2.5 ps
at the fast one. The signal fit alone does not help the top, because it prices clock wires on M6 and M2 higher
than the platform does.

Slack moves with it. The table shows worst setup slack at the slow corner and worst hold slack at the fast one,
as the estimate's figure less extraction's:

.. list-table::
   :header-rows: 1

   * - Level, stage
     - Check
     - Extraction
     - Platform
     - Signal fit
     - Clock block
   * - lane, global routes
     - setup
     - +50.1
     - -14.4
     - -6.2
     - +1.6
   * - lane, global routes
     - hold
     - +9.2
     - +1.5
     - +1.8
     - +0.2
   * - top, global routes
     - setup
     - +24.9
     - -20.9
     - -12.4
     - +3.0
   * - top, global routes
     - hold
     - +3.8
     - +0.1
     - -0.6
     - -0.5
   * - top, routed
     - setup
     - +14.7
     - -13.2
     - -11.4
     - -5.8
   * - top, routed
     - hold
     - +4.3
     - -1.4
     - -3.0
     - +0.1

Estimates from the placement alone stay late at the top with either set of values (core +16 ps with the
platform's, +18 ps with the signal fit, at the slow corner). They gave the same arrivals with the tree stage's
``set_wire_rc -clock -layer M6`` as with the fitted clock line, so the clock line does not reach them there.

Use
===

``flow/load.tcl`` sources ``flow/wire_rc.tcl`` in place of the platform's values. The top's tree stage sets
``clock_wire_rc`` while it balances the trees on global routes and takes the signal fit again for repair; the
fixed ``set_wire_rc -clock -layer`` lines of the tree stages and of revision B's placement are gone. ``make
rc-fit`` rewrites the file from a new layout and its sign-off SPEF.

On the release 1.1 layouts
==========================

``make rc-extract rc-clock`` on the release 1.1 build (commit 64c9fc4, its own sign-off SPEFs) compares the
estimates of the top's global-route stage with the extraction of its routing. The tree stage balances the
groups against each other, so the table gives each group's mean less that of the lane pins, in ps.

.. list-table::
   :header-rows: 1

   * - Group, corner
     - Extraction
     - Platform values
     - Fitted clock values
   * - core, SS
     - 219.7
     - +14.5
     - +0.5
   * - east, SS
     - 223.7
     - +17.7
     - +1.3
   * - west, SS
     - 213.2
     - +17.5
     - -1.0
   * - core, FF
     - 125.6
     - +7.4
     - +1.0
   * - east, FF
     - 129.4
     - +9.8
     - +0.8
   * - west, FF
     - 128.8
     - +9.3
     - +0.1

Every group lies within 1.3 ps of extraction with the fitted clock values. Their absolute arrivals read some
30 ps early at both corners, alike for every group and the lane pins (lane pins 217.9 ps extracted at SS,
187.0 estimated); that offset was not traced, and it cancels in the balance. The lane's registers read 1.7 ps
late at SS and 1.1 ps at FF. In the tree stage of that run the core's registers stood 8.8 ps (SS) and 1.9 ps (FF)
after the lanes' registers, and the ECO read 10.0 and 1.4 ps on extracted wires before its trim, so the trim
mends about a ps of estimate error beside the step of one root delay cell.

Unchecked
=========

The values come from the release 1.0 layouts and were not fitted again on 1.1, whose feeder and lane branches run
on double-width wires. A single signal net is fitted to 14% (median), and the pooled values are 5.4% light on the
lane's signal nets. The scale of the clock block is one figure for both levels, whose clock wires lengthen by
7.1% and 4.3% on global routes. Only the worst slack was compared, not the spread of paths. The lane's
global-route stage and routed stage give the same figures, because the lane has no ECO and keeps its guides.
Revision B was not compared.
