=======================
BENUE-QSE Specification
=======================

BENUE-QSE is the quote width and skew engine of the options market-making ASIC. It takes theo updates and fills
from pricing at the west edge, keeps the delta and vega exposure of 32 option classes, and sends moved quotes to
the exchange gateway at the east edge. Every change of a class exposure requotes every strike of that class. The
risk gate at the north edge loads the skew curves, fees and class ranges and reads the exposure through a byte-wide
register ring. The engine runs at 1.0 GHz in ASAP7 at the slow corner (SS, 0.63 V, 100 C).

The engine consists of one top level, ``qse_top``, and one hardened lane partition, ``qse_lane``, which is placed
``LANES`` times. ``LANES`` is 8 by default, and 6 and 7 are accepted. Each lane owns 256 strikes, striped by strike
number. Strike *s* belongs to lane *s* mod ``LANES`` at local index *s* div ``LANES``. A class of 256 consecutive
strikes therefore has 32 strikes in each of eight lanes. Ports, field formats, registers and the exact arithmetic
are given in BENUE-QSE Interface.


Data flow
=========

In normal operation a transaction passes through the engine as follows.

1. The west port registers a transaction (a theo update or a fill for one strike). The steering finds the owning
   lane and local index with a constant divider, refuses a reserved operation or a strike at or above
   256 x ``LANES``, and sends the transaction along the spine to the lane's update port. That port has no ready,
   because the steering spaces the transactions.
2. The lane's exposure update unit reads the strike's theo row and position, computes the exposure change, writes
   back, and returns the class and the delta and vega changes to the spine. Every transaction takes exactly six
   cycles from the lane's update pins to its exposure pins. Back-to-back transactions on one strike are forwarded.
3. The class accumulator in the spine center adds the change to the class exposure in one cycle, and the broadcast
   register sends the new exposure, scaled to 16 bits, to every lane.
4. Each lane stores the exposure in its class exposure table, issues the class's first strike at once and marks
   the class pending, unless that strike is the class's only one in the lane. In its round-robin turn a separate
   pass then requotes every strike of the class, the first one included. For each strike the requote pipe reads
   the theo row, the class's curve and fee rows and the last quote, computes the skew and half-width, rounds the
   bid down and the ask up to the tick, and keeps the quote only if it moved.
5. A moved pass quote waits in the lane's output FIFO, and a kept first-strike quote in the lane's single priority
   entry. The quote merge at the east end of the spine sends one quote per cycle to the gateway and serves first
   quotes, and the quotes queued ahead of them, before the others.

Exposure changes reach the accumulator in steering order, at most one per cycle, with no arbitration. Each lane
issues one strike per cycle, so a class of 256 strikes takes 256 / ``LANES`` issue cycles per lane. The east port
sends at most one quote per cycle for the whole engine.


Levels and units
================

.. list-table::
   :header-rows: 1
   :widths: 20 15 30 35

   * - Level
     - Module
     - Sign-off configuration
     - Limits
   * - lane partition
     - ``qse_lane``
     - ``signoff/qse_lane.toml``
     - ``signoff/qse_lane.limits.toml``
   * - top
     - ``qse_top``
     - ``signoff/qse_top.toml``
     - ``signoff/qse_top.limits.toml``
   * - revision B top
     - ``qse_top``
     - ``signoff/qse_top_revb.toml``
     - ``signoff/qse_top.limits.toml`` with its own targets and a frozen table

The cell counts below are planning estimates.

.. list-table::
   :header-rows: 1
   :widths: 18 8 60 14

   * - Unit
     - Level
     - Function
     - Planned cells (estimate)
   * - west input
     - top
     - registers ``prc_*`` at the pins, skid FIFO, ``prc_ready`` from a flop with a look-ahead over the spine slots
     - 1,000
   * - steering
     - top
     - strike to lane and index (divide by ``LANES``), theo RAM slot reservation, spine registers to the lanes
     - 1,500
   * - class accumulators
     - top
     - 32 classes of delta and vega, 48-bit signed saturating, in flops, one-cycle read, add and write
     - 5,000
   * - class broadcast
     - top
     - broadcast register and fan-out registers to every lane
     - 1,000
   * - quote merge
     - top
     - merge of the lanes in three grant groups with one round-robin pointer, east output register
     - 2,500
   * - ring head
     - top
     - ``ring_clk`` framing, asynchronous FIFOs each way, ring master, top registers
     - 1,000
   * - exposure update
     - lane
     - read, modify and write of theo row and position, two multipliers, forwarding
     - 6,000
   * - requote scheduler
     - lane
     - class exposure table, class range table, pending bits, pass state, FIFO credits
     - 3,500
   * - requote pipe
     - lane
     - segment select, slope multiply, half-width, tick rounding, moved-quote compare with forwarding
     - 9,000
   * - output FIFO and ring node
     - lane
     - 32-entry quote FIFO, nine-entry priority queue, ring node with table access
     - 3,500

The planned total is 8 x 22,000 + 12,000 = 188,000 cells.

The first synthesis gives the figures below. It was run at the slow corner with typical-only SRAM timing, so the
figures are estimates. The synthesis report counts the macros at their Liberty area (2,831 um\ :sup:`2` per
lane), while the outline in section Sizes and margins uses their LEF size.

.. list-table::
   :header-rows: 1
   :widths: 30 34 36

   * - Level
     - Cells
     - Area
   * - ``qse_lane``
     - 16,561
     - 5,664 um\ :sup:`2` with macros, 2,833 um\ :sup:`2` of standard cells
   * - ``qse_top`` without lanes
     - 11,348
     - 2,178 um\ :sup:`2`
   * - ``qse_top`` at ``LANES`` = 8
     - 8 x 16,561 + 11,348 = 143,836
     -

``LANES`` stays at 8. Of the accepted lane counts it comes nearest the planned 188,000 placed cells, because
placement adds buffers, tap cells and scan logic to the synthesized netlist.

Two units set the timing. The class accumulator is a loop that cannot be pipelined, because back-to-back changes of
one class must see each other. Its 32:1 read multiplexer, 48-bit saturating add and write decode are estimated at
770 ps in LVT cells and 1,000 ps in RVT cells at the slow corner, so the loop is built from LVT cells and needs no
SLVT. SLVT cells stay at or below 35% of all cells. The lane multipliers use radix-4 Booth recoding, a carry-save
tree and a carry-lookahead final adder, as in the paper on an efficient 128-bit MAC for an RSA crypto-processor
(section IV, MAC unit design), pipelined over two stages.


Implementation rules
====================

* The RTL is hand-written Verilog-2005 (plain ``module``, ``always @(posedge clk)``, ``reg`` and ``wire``), one
  module per file named after the module, in ``rtl/``, with one statement per line. It contains no ``initial``,
  system task, ``ifdef`` or ``translate_off``. Assertions live only in the testbench.
* Each clock domain uses one rising-edge clock. A flop has a synchronous active-high reset named ``reset`` or no
  reset, and wide data flops preferably have none. There is no asynchronous reset anywhere.
* ``LANES`` is a parameter of ``qse_top`` only. The lane has no parameter that the top overrides (``lane_id`` is a
  port), and its index widths are fixed at 256 strikes and an 8-bit local index.
* Clock gates are instantiated only through ``qse_clock_gate`` (cell ``ICGx1_ASAP7_75t_R``, pins ``ENA``, ``SE``,
  ``CLK`` and ``GCLK``), and synchronizers only through ``qse_sync`` (two flops, parameter ``WIDTH``) and
  ``qse_reset_sync``.
* Every macro sits behind its wrapper, whose flops drive the macro's address, data and control pins directly.
* Every stage fits 1.0 GHz at the slow corner, which allows roughly 14 to 18 gate levels and no adder wider than
  24 bits plus a multiplexer. The accumulator's 48-bit add is the one exception, and ECO 1's 32-bit saturating
  increments are the other: an increment is an AND prefix over 32 bits (five levels), an XOR and the saturating
  select, some eight gate levels.
* Lane inputs are registered at the lane boundary unless a fixed latency in this specification needs otherwise,
  and every lane output comes from a flop.


Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 12 12 14 14 48

   * - Clock
     - Source pin
     - Period (func)
     - Period (shift)
     - Domain
   * - ``clk``
     - west edge
     - 1.0 ns
     - 10.0 ns
     - everything except the ``ring_clk`` side of the ring head
   * - ``ring_clk``
     - north edge
     - 4.0 ns
     - 10.0 ns
     - ring head framing and its FIFO pointers

The two clocks are asynchronous. Their only crossing is the pair of asynchronous FIFOs in the ring head (gray
pointers, ``qse_sync`` synchronizers, depth 8). The lanes have ``clk`` alone, and the lane ring runs on ``clk``.
Setup is checked at the slow corner and hold at the slow and fast (FF, 0.77 V, 0 C) corners, with 30 ps setup and
8 ps hold uncertainty and 5% on-chip variation.

``rst_n`` and ``ring_rst_n`` are asynchronous and active low at the pins. Each is synchronized by a two-flop
``qse_reset_sync`` and used synchronously by every flop that has a reset, because the ASAP7 scan flops have no
asynchronous reset. The lanes receive a synchronous active-low ``rst_n`` from one spine flop, in the same cycle in
every lane. After ``rst_n`` a walker in each lane clears the theo RAM and the positions and invalidates the last
quotes, so that positions and class exposure start consistent. The minimum lengths and what each reset does alone
are given in BENUE-QSE Interface, section Resets.

The modes are ``func`` and ``shift``. In ``shift`` both ``scan_en`` and ``test_mode`` are high, both clocks run at
100 MHz from their pins, every flop is a scan flop on a chain of its own clock domain, and every clock gate is held
open through its test enable.


Scan chains
===========

The flow swaps every flop for its scan twin after the floorplan and stitches the chains by location after the
first global placement, so the RTL ties every ``scan_out`` low and leaves every ``scan_in`` unused. Once the clock
tree is built, the chains are stitched again in the order of the tree: the flops of one leaf buffer follow each
other, the leaves below one clock gate go from the latest clocked to the earliest, and the gates' groups follow in
a tour of nearest neighbours. Each chain keeps its flop count, so the balance of the first stitch holds. A chain
holds the flops of one clock domain, and no chain ends on the first stage of a synchronizer.

Each lane has two chains on ``clk`` that differ by at most one flop. The top has 16 chains on ``clk`` and one on
``ring_clk``. Every ``clk`` chain of the top enters at a west pin, holds exactly one lane chain and an equal share
of the top's own ``clk`` flops, and leaves at an east pin. The stitcher weighs a lane chain by the flop count in
the lane's own scan report, which it writes when it stitches the lane, so the top's ``clk`` chains come out within
one flop of each other.

.. list-table::
   :header-rows: 1
   :widths: 16 12 34 38

   * - Chains
     - Clock
     - Ports
     - Flops per chain
   * - lane 0 and 1
     - ``clk``
     - ``scan_in[1:0]``, ``scan_out[1:0]`` of ``qse_lane``
     - 3,035 and 3,036 (6,071 in the lane)
   * - top 0 to 15
     - ``clk``
     - ``scan_in[15:0]``, ``scan_out[15:0]``
     - 3,355, each one lane chain and 319 or 320 top flops (8 x 6,071 + 5,112 = 53,680 in all)
   * - top 16
     - ``ring_clk``
     - ``scan_in[16]``, ``scan_out[16]``
     - 140

In ``shift`` both clocks run at 100 MHz, and a pattern load takes as many cycles as the longest chain, 3,355 cycles
or 33.6 us. The ``ring_clk`` chain is loaded in the same cycles. Sixteen chains on ``clk`` give each top chain one
lane chain, which is the shortest load that the lane's two chains allow. Eight chains of two lane chains each would
take 6,710 cycles (67.1 us), and a load shorter than 33.6 us needs more chains in the lane. The 17 inputs and 17
outputs fit in the west and east pin bands beside the spine.

The floorplan check holds the placed layouts to these chains. It counts 2 chains in the lane and 17 at the top,
takes a lane chain's length from the lane's placed layout, and fails when the lane's chains differ by more than one
flop or the longest ``clk`` chain of the top is more than 5% above the mean of the top's ``clk`` chains. The scan
shift simulation shifts through every chain of both levels on the routed netlists, each chain for its own length
and 1,024 cycles more, and reports each chain's length.


Memories
========

Each lane holds five macros, 40 in all at eight lanes.

.. list-table::
   :header-rows: 1
   :widths: 14 22 28 36

   * - Instance
     - Macro
     - Contents
     - Accesses
   * - ``u_theo_ram``
     - ``fakeram_256x64``, single port
     - theo, delta, vega and class per strike
     - update read and write, requote read, walker clear
   * - ``u_pos_rf``
     - ``fakeregfile_128x64``
     - signed position, two strikes per word
     - update read, masked update write, walker clear
   * - ``u_quote_rf``
     - ``fakeregfile_128x64``
     - last bid and ask, two strikes per word
     - requote read, masked requote write, walker invalidate
   * - ``u_curve_ram``
     - ``fakeram7_64x256``
     - eight curve segments per class and expiry
     - requote read, ring read and write
   * - ``u_fee_ram``
     - ``fakeram7_64x28``
     - fees, tick band and width coefficients per class and expiry
     - requote read, ring read and write

The wrappers are ``qse_ram_theo``, ``qse_rf_pos``, ``qse_rf_quote``, ``qse_ram_curve`` and ``qse_ram_fee``. The kit
ships no simulation model for the ``fakeram7`` macros and a ``fakeregfile`` model with other ports, so the project
keeps its own models in ``models/<macro>.v`` with the kit's pin names. The models behave as follows:

* A read is synchronous. Its data appears after the clock edge that samples ``ce_in`` high and ``we_in`` low, and
  holds until the next read.
* A write (``ce_in`` and ``we_in`` high) stores ``wd_in``. The register file stores only the bits where
  ``wmask_in`` is 1.
* The single-port RAM returns the old data during a write cycle (the macro leaves it undefined).
* The register file's read and write ports are independent, and a read of the address written in the same cycle
  returns the old data.
* Contents start unknown (X in four-state simulation, random in Verilator).

The theo RAM is shared. A fill takes one access and a theo update two (read, then write in the next cycle). The
preempting read of each broadcast has a fixed slot, and pass strikes use the cycles that remain. After ``rst_n``
ends the walker owns the theo RAM, the position file and the quote file for 256 cycles, clears theo rows and
positions to 0 and writes the invalid quote into every quote entry, and then raises ``lane_rdy``. The top holds
``prc_ready`` low until every lane is ready. The curve and fee contents are not cleared. The class range table is
held in flops, and ``rst_n`` clears every entry to 0. Timing through the macros rests on typical-only Liberty and is
an estimate.


Requote scheduling and quote order
==================================

Each lane keeps a class range table of 32 entries (head, valid, and the local indices first, split and last),
written through the ring. The strikes of a class are numbered in expiry order, so the local indices first to
split - 1 hold the near expiry and split to last the far one. The curve and fee rows are then addressed from the
range table without waiting for the theo row. An entry is used only if it is valid and first <= last. Keeping
first <= split <= last + 1 is left to the risk gate. The head bit is set in the one lane that holds the class's
first strike in global strike order (lane *s* mod ``LANES`` for the class's lowest strike *s*), and that lane
alone sends the class's first quote. Each lane also keeps a pending bit and a fresh bit per class, the pass state
(active, class, current index, end index), a round-robin pointer, the output FIFO of 32 entries (local index,
class, bid, ask) with its credits, and a priority queue of nine entries with its slot count.

The scheduler follows these rules.

1. A broadcast for a class with a usable range in the lane is held by the class input register in cycle B + 1.
   If the lane is the class's head lane and a priority slot is free, the class's first strike issues in that
   cycle, ahead of any pass and without a FIFO credit. This preempting strike is the only one that bypasses the
   passes, and it sets the class's fresh bit. A broadcast that issues no preempting strike clears the fresh bit.
2. If no pass is in progress and no class is pending in cycle B + 1, the broadcast starts the pass of its class
   in that cycle. In the head lane the preempting strike has already priced the first strike, so the pass
   continues from first + 1 and issues from B + 2. In every other lane, and in a head lane whose preempting
   strike could not issue, the pass issues its first strike in B + 1 itself if it has a FIFO credit. A class
   with one strike in the head lane needs no pass there. Otherwise the broadcast sets the class pending, except
   where its preempting strike issues for a class with one strike in the head lane: that strike requotes the
   class in full, so the broadcast clears the class's pending bit in that lane instead.
3. Pending classes are served round-robin in class order, starting from the class after the one whose pass started
   last and wrapping. After reset class 0 is served first. The pointer moves to every class whose pass starts, and
   the class's pending bit is cleared then. A pending pass starts in a cycle in which no pass is in progress or the
   pass in progress issues its last strike, but never in a cycle in which the class input register holds a
   broadcast. It issues from the cycle after its start, one strike per cycle when issue is allowed, in ascending
   order from first, or from first + 1 if the class's fresh bit is set. A ring write that makes a class's range
   unusable clears its pending bit in the same cycle. Every pass that starts therefore has a strike to issue, and
   a class with nothing to issue takes no cycle from the passes behind it.
4. A broadcast for the class whose pass is in progress leaves that pass's end unchanged and sets the class pending
   again (with rule 2's exception for a class with one strike in the head lane), so the class gets another full
   pass in its turn. Every pending class therefore finishes within two passes over the lane's strikes.
5. A pass strike issues only with a FIFO credit. The lane starts with 32 credits, and a pass issue takes one. A
   credit returns when a quote moves from the FIFO to the lane output register, when a removed entry is skipped at
   the head of the FIFO, or when a pass quote is found unmoved.
6. A preempting strike issues only while the priority quotes queued plus the preempting strikes in flight are
   fewer than nine. A slot returns when a first quote moves from the queue to the lane output register, or one
   cycle after the compare stage if the first quote did not move. The steering admits at most nine transactions,
   and so nine broadcasts, in any 18 consecutive cycles, and a slot is held for ten cycles when the lane output
   register is free. Nine slots therefore never hold back a preempting strike while every first quote leaves the
   queue within 18 cycles of its issue. With ``gw_ready`` high that fails only if first quotes of several lanes
   meet at the merge in long bursts. A broadcast that finds no free slot issues no preempting strike, and its
   class's pass sends the quote.
7. The theo RAM serves update accesses and the broadcast's strike first. A ring access to the curve or fee RAM
   takes the first cycle in which the class input register holds no broadcast, so it never displaces a
   broadcast's strike. Pass strikes issue only in the cycles that remain.
8. A quote is moved if its bid and ask differ from the newest last quote of the strike, which is either the
   register file entry or a newer quote still in the pipe. A moved pass quote writes ``u_quote_rf`` and enters
   the output FIFO.
9. The quote of a preempting strike, the first quote, is never discarded. A moved first quote writes
   ``u_quote_rf`` and enters the priority queue, where a slot was reserved for it at issue. One cycle later it
   removes every older quote of the same strike from the output FIFO. A removed entry is not sent. It is skipped
   when it reaches the head of the FIFO and returns its credit then. An unmoved first quote is not sent, as in a
   pass.
10. A lane offers the head of its priority queue first and otherwise the head of its FIFO, and no quote for a
    strike leaves the lane after a newer quote for the same strike. A quote that is not a first quote never
    repeats the previous quote sent for its strike. A first quote can repeat it, because the quote of a removed
    entry was written to ``u_quote_rf`` but not sent.
11. Each lane's offered quotes enter a two-entry buffer in the spine. Beside that buffer the merge registers a bit
    that is high while the lane's priority queue holds a quote (``qt_urgent``) or its output register offers a
    first quote (``qt_valid`` and ``qt_first``). In each cycle the merge grants
    one lane from the first of these groups that is not empty:

    a. lanes whose buffer head is a first quote,
    b. lanes with a quote whose buffer holds a first quote or whose registered bit is high,
    c. lanes with a quote.

    The second group lets a lane send the quotes queued ahead of its first quote before the quotes of other lanes.
    Within the group the merge searches from the lane after the last one granted. One round-robin pointer serves
    all three groups, and lane 0 comes first after reset. One quote leaves the east port per cycle while
    ``gw_ready`` is high, and sequence numbers follow the send order.
12. A strike issued in cycle *I* reads the theo, curve and fee RAMs and the class exposure table in cycle *I* + 1,
    reads ``u_quote_rf`` in cycle *I* + 7 and reaches the compare stage in cycle *I* + 8. A moved quote writes
    ``u_quote_rf`` in cycle *I* + 9 and is offered on ``qt_*`` from cycle *I* + 10 at the earliest. A broadcast
    that was at the lane pins in cycle *I* is forwarded to the exposure read.

The broadcast's strike (the preempting strike in the head lane, the first strike of a starting pass elsewhere)
takes the theo RAM of every lane in the cycle B + 2 of the cycle table below. The steering therefore holds any
transaction whose own theo RAM access would fall in a cycle reserved by an earlier transaction's broadcast. A transaction may enter the spine register in cycle *t* only if no transaction entered it in cycle
*t* - 9, and a theo update also only if none entered in cycle *t* - 8, since its second access would meet the
earlier preempting read. After a theo update to lane *L*, no transaction for lane *L* enters in the next cycle.
These holds count only transactions that reached the spine register. A refused transaction takes the steering
head for one cycle and is never held. Holds keep the steering order, and the whole stream waits behind a held
transaction, so no transaction is ever lost.

The west port registers ``prc_valid`` and ``prc_data`` in its port flops and feeds a skid FIFO of four entries.
``prc_ready`` comes from one flop and is withheld ahead of the holds, so that every accepted transaction enters
the spine register by cycle 8 (cycle 2 on an idle engine). It is set for the next cycle when all of the following
hold:

* The block is out of reset and every lane is ready.
* The skid FIFO count, plus 1 for a transaction in the port flops, plus 1 if ``prc_ready`` is high now, is at
  most 3.
* Every transaction that can be accepted in this cycle or the next still finds a spine slot within eight cycles of
  its handshake, behind the transactions accepted before it.

The free slots are found from the steering's record of spine-register entries in the last nine cycles, from the
transaction in the port flops and from whether the steering issues its head in the current cycle. A transaction
whose type is not yet known is taken as a theo update to the lane of the transaction ahead of it, which is the case
that needs the most slots. ``prc_ready`` follows these conditions exactly in every cycle. The same rule, stated in
terms of the port alone, is given in BENUE-QSE Interface, section West transactions.


Latency budget
==============

Cycle 0 is the cycle in which ``prc_valid`` and ``prc_ready`` are both high. In the table, U is the cycle in which
``upd_valid`` is high at the lane pins and B the cycle in which ``cls_valid`` is high at the lane pins. On an idle
engine U is cycle 2.

.. list-table::
   :header-rows: 1
   :widths: 62 20 18

   * - Event
     - Cycle
     - Idle engine
   * - west port flops hold the transaction
     -
     - 1
   * - spine register, ``upd_*`` at the lane pins
     - U
     - 2
   * - lane input register
     - U + 1
     - 3
   * - theo RAM access of the update (a theo update also writes at U + 3)
     - U + 2
     - 4
   * - ``exp_*`` at the lane pins (``LAT_EXP`` = 6 in every lane)
     - U + 6
     - 8
   * - exposure in the spine register at the accumulator, which adds and writes
     - U + 7
     - 9
   * - broadcast register holds the new 48-bit class value
     - U + 8
     - 10
   * - ``cls_*`` at the lane pins (fan-out register computes the 16-bit values)
     - U + 9 = B
     - 11
   * - class input register, preempting strike issued in the head lane, first strike of a starting pass issued in
       the other lanes, class exposure table written at the end of the cycle
     - B + 1
     - 12
   * - theo, curve and fee reads of those strikes in every lane
     - B + 2
     - 13
   * - preempting strike in the compare stage
     - B + 9
     - 20
   * - priority quote offered on ``qt_*`` from the lane output register, if that register is free
     - B + 11
     - 22
   * - ``gw_valid`` after the spine register, merge and east output register
     - B + 14
     - 25
   * - last strike of a 256-strike class in the compare stage, eight lanes, no other updates
     - B + 40
     - 51

``fill_to_quote_cycles`` counts the cycles from cycle 0 of a transaction until the first requote of its class
that is kept leaves the compare stage of the requote pipe. A requote is kept if its quote did not move, or if the
quote was written to ``u_quote_rf`` and queued for the merge. Its worst case must not exceed 28 cycles. The
preempting strike is always kept (rule 9 of section Requote scheduling and quote order) and leaves the compare
stage at U + 18. Every accepted transaction enters the spine register by cycle 8, so ``fill_to_quote_cycles`` is
at most 26 whenever the head lane has a free priority slot in cycle B + 1. No backlog of pass strikes or FIFO
entries can delay it, because the preempting strike needs no FIFO credit and the requote pipe never stalls. Only a
lack of priority slots can (rule 6), and then the class's pass gives the first kept requote. Each stage that
closure adds between the spine register and the compare stage takes one cycle from the reserve of two.

A moved first quote that leaves the compare stage in cycle *C* (B + 9 when its strike issued in B + 1) is
transferred at the east port in cycle *C* + 5 + *n* + *s* at the latest. Here *n* is the number of quotes
transferred at the east port from cycle *C* + 1 until the first quote's own transfer, and *s* the number of cycles
in that span with ``gw_ready`` low. The quotes that can be ahead of it are the older first quotes in its lane's
priority queue (at most eight), the quote in its lane's output register and the two in its lane's spine buffer,
the quotes already in the east entries, and the quotes of other lanes that the merge grants first (rule 11). On an
idle engine *n* and *s* are 0, so with ``gw_ready`` high the quote is at the east port (``gw_valid``) in cycle
B + 14, cycle 25, within the limit of 28.

``requote_span_cycles`` counts the cycles from a 256-strike class's first requote after an update, its preempting
strike, to the last strike of its pass leaving the compare stage, both counted, with no other updates. Each lane
holds *k* = ceil(256 / ``LANES``) strikes of the class at most. The head lane issues the preempting strike in
B + 1 and the *k* - 1 further strikes of its pass from B + 2, and every other lane issues its *k* strikes from
B + 1 (rule 2). The last strike leaves the compare stage in B + *k* + 8 and the preempting strike in B + 9, so the
span is *k* cycles: 32 at eight lanes, 37 at seven and 43 at six. A lane's 32 FIFO credits cover every strike at
eight lanes. At six or seven lanes they hold the span only while fewer than 32 moved quotes wait in a lane. At the
lane's ``qt_*``
port both ends appear exactly two cycles after the compare stage when the lane's FIFO and output register are
empty.

The slot rule admits at most nine transactions to the spine register in any 18 consecutive cycles. The west port
sustains less, because ``prc_ready`` is withheld for the worst case of each transaction whose type is not yet
known. The sustained rates at full offered load with eight lanes are given below.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Traffic
     - Transactions per 18 cycles
   * - fills
     - 8.47 (8 in 17 cycles)
   * - theo updates to random lanes
     - 7.17
   * - theo updates to one lane
     - 4.50
   * - theo updates and fills, half each
     - 7.74


Memory access schedule
----------------------

Every macro access of a lane follows from an event at the lane pins or from another access of the same lane, as
the table gives. The cycles are those in which the enable is high at the macro pins, behind the wrapper's
register. U, B are as in the cycle table. F is the first cycle with ``rst_n`` low at the lane pins and R the first
cycle with ``rst_n`` high after it. Q is the cycle of a requote read. For a ring frame addressed to the lane, A is
the cycle in which its address byte is on ``rn_in`` and L the cycle of its last data byte. A ring access is
requested in A + 2 (read) or L + 1 (write), and granted in G, the first cycle from the request on in which
``cls_valid`` was low at the lane pins one cycle earlier. An enable is never high in a cycle that the table does
not give.

.. list-table::
   :header-rows: 1
   :widths: 14 22 18 46

   * - Macro
     - Enables
     - Cycle
     - Access
   * - ``u_theo_ram``
     - ``ce_in``, ``we_in``
     - R + 2 to R + 257
     - walker clears rows 0 to 255 in order, ``lane_rdy`` is high from R + 257
   * -
     - ``ce_in``
     - U + 2
     - update read, fill or theo update
   * -
     - ``ce_in``, ``we_in``
     - U + 3
     - new row of a theo update
   * -
     - ``ce_in``
     - Q
     - requote read, always with the curve and fee reads of the same cycle
   * - ``u_pos_rf``
     - write enable
     - R + 2 to R + 257
     - walker clears words 0 to 127 (two cycles per word, one per half)
   * -
     - read enable
     - U + 2
     - position read, fill or theo update
   * -
     - write enable
     - U + 5
     - new position, fills only
   * - ``u_quote_rf``
     - write enable
     - R + 2 to R + 257
     - walker writes the invalid quote into every half word
   * -
     - read enable
     - Q + 6
     - last quote of the strike read in Q
   * -
     - write enable
     - Q + 8
     - only if the quote of the strike read in Q moved
   * - ``u_curve_ram``
     - ``ce_in``
     - Q
     - row 2c + e of the requote read
   * -
     - ``ce_in`` (with ``we_in`` for a write)
     - G + 1
     - ring access of a target 0 frame
   * - ``u_fee_ram``
     - ``ce_in``
     - Q
     - row 2c + e of the requote read
   * -
     - ``ce_in`` (with ``we_in`` for a write)
     - G + 1
     - ring access of a target 1 frame

Requote reads follow the scheduling rules. A lane that issues the broadcast's strike in B + 1 (rule 1 or rule 2 of
section Requote scheduling and quote order) reads it in B + 2. A lane that issues none then can issue a pass strike
in B + 1. Every other requote read belongs to a pass. It reads a strike of the pass's class in ascending order, at
most one per cycle, never in a cycle with an update access or a ring access, and only while the class has a pass
that has not reached its last strike. A reset cancels every access due in F + 3 or later, so from F + 3 to R + 1 no
enable is high. Frames to targets 2 and 3 use no macro.

Floorplan and clocking
======================

Revision A
----------

The lanes sit in two rows of four about a horizontal spine. The south row is placed R0 and the north row MX, so
that every lane's pin edge faces the spine. MX needs a lane height of an even number of 0.27 um rows. All 284
signal pins of a lane lie on that edge. Inside the lane the macros sit against the far edge and the sides with
their pins toward the lane's logic. The kit macros have their pins on M4 along their own west edge, so a macro on
the lane's west side is mirrored (MY).

The spine holds all the top's logic: the west input and steering at its west end, the accumulators and the
broadcast at its center, the merge and east output at its east end, and the ring head near the ring pins. Every
channel between lanes and both end strips (east and west) are 9.936 um wide, and the north and south strips are
8.1 um. The lanes route on M1 to M5 and the top on M1 to M7, crossing the lanes on M6 and M7. Every lane port is
registered on both sides, so the lane port budgets follow from the placement of the spine registers.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Pins
   * - west
     - ``clk``, ``rst_n``, ``prc_valid``, ``prc_data[127:0]``, ``prc_ready``, ``scan_en``, ``test_mode``,
       ``scan_in[16:0]``
   * - east
     - ``gw_valid``, ``gw_data[111:0]``, ``gw_ready``, ``scan_out[16:0]``
   * - north
     - ``ring_clk``, ``ring_rst_n``, ``ring_in[7:0]``, ``ring_out[7:0]``
   * - south
     - none

No west, east or clock pin lies within 12 um of the north edge.

The clock enters at the west edge. A feeder on widely spaced M6 and M7 wires carries it to the middle of the
spine, where the tree of the top's registers, the port registers among them, starts behind a root delay, and two
buffers drive the lanes' ``clk`` pins, one for each half of the die. A lane's pin is reached early by the lane's
own insertion delay, measured on its extracted wires (about 212 ps at the slow corner), so that the lanes' registers
and the top's share one mean arrival. That mean over every register of the domain is the block's clock reference,
and the port budgets count from it (BENUE-QSE Integration Notes, section Clocks and resets). The west port, east
port and core registers of the top and the registers of each lane are kept within 10 ps of it at both corners.

In the release 1.2 layouts the reference is 416.1 ps in revision A and 414.6 ps in revision B at the slow corner
(270.3 ps and 268.6 ps at the fast corner). The east port flops see 412.6 to 424.1 ps of clock latency in revision
A and 409.4 to 418.1 ps in revision B, so the bound of 380 ps given for them earlier does not hold. The east
budget no longer rests on it, because it counts from the reference, which those flops follow within 8 ps. The west
port flops sit at the reference as well, not on a short tap, so their paths into the steering need no hold budget
of their own.

The static IR drop of 3% is shared out as 1.2% inside the lane and 1.8% in the top, since the two drops add. The top
grid on M6 and M7 lands on the lane's M5 supply pins. Each SRAM is taken at 2 mW.

Revision B
----------

The risk gate takes a 10 um strip along the full north edge. The RTL and the lane database are frozen. The top
moves the north row of lanes 10 um south, so the spine shrinks from 47.52 to 37.52 um, and re-places and re-routes
its own cells with buffering and sizing only. The ring pins move 10 um south at unchanged x, and the west, east and
south pins keep their coordinates. No lane moves east or west, so the channels and end strips stay 9.936 um, within
the 10 um limit, and the north and south strips stay 8.1 um.
Revision B has its own sign-off configuration with the same limits, a frozen table and its own targets, and a
script compares its pins with those of revision A.


Sizes and margins
=================

The lane figures below are derived from the first synthesis (section Levels and units) and were derived again at
RTL freeze by the same rules, which gave the same outline. The die, spine and margins are those of the frozen
floorplan and the release 1.2 layouts of both revisions.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Figure
     - Derivation
     - Value
   * - lane macro area
     - 702.2 (theo RAM) + 2 x 280.9 (register files) + 1,556.1 (curve RAM) + 87.8 (fee RAM) um\ :sup:`2`
     - 2,908 um\ :sup:`2`
   * - lane cell area (estimate)
     - standard cells of the first synthesis, 16,561 cells
     - 2,833 um\ :sup:`2`
   * - lane area (estimate)
     - (2,833 + 2,908) / 0.54
     - 10,631 um\ :sup:`2`
   * - lane outline (estimate)
     - The height of about 90 um is chosen so that the die comes out near 2.2:1 and rounded to an even number of
       rows (334 of 0.27 um). The width is 10,631 / 90.18 um rounded up to a step of 1.728 um, which stays on the
       site, M5 and M7 grids. Utilization is 53.4%. At freeze, 2,827.7 um\ :sup:`2` of synthesized cells and
       2,907.9 um\ :sup:`2` of macros at 54% of the core (89.1 um high, inside two free rows north and south)
       gave the same width.
     - 119.232 x 90.18 um
   * - lane pin pitch
     - 119.232 um of spine edge for 284 pins
     - 0.42 um
   * - channels and end strips
     - 23 steps of 0.432 um, which stay on the site and M5 grids, below the 10 um limit of revision B
     - 9.936 um
   * - north and south strips
     - 30 rows of 0.27 um
     - 8.1 um
   * - die width
     - 4 x 119.232 (lanes) + 3 x 9.936 (channels) + 2 x 9.936 (end strips)
     - 526.608 um
   * - spine height
     - 176 rows of 0.27 um, so that with the 10 um that revision B cedes the two outlines lie either side of
       2.2:1, within the floorplan check's band of 2.1:1 to 2.3:1. The densest cut, beside the accumulators, was
       estimated at about 800 wires (exposure of four lanes 408, quotes of four lanes 196, update bus 70,
       broadcast 102, ring, reset and scan 30). M4 and M6 give 36.5 horizontal tracks per um (pitches of 48 and
       64 nm), 1,732 tracks across this spine and 1,367 across revision B's 37.52 um, so the estimate takes 46% of
       them in revision A and 59% in revision B. Of the cuts every 10 um along the spine of the release 1.2
       layouts, the densest (300 um from the west edge) is crossed by 571 nets in revision A and 559 in
       revision B.
     - 47.52 um
   * - die height, revision A
     - 8.1 (south strip) + 90.18 (south row) + 47.52 (spine) + 90.18 (north row) + 8.1 (north strip)
     - 244.08 um
   * - aspect ratio, revision A
     - 526.608 / 244.08
     - 2.16:1
   * - die height, revision B
     - 244.08 - 10, with a spine of 37.52 um
     - 234.08 um
   * - aspect ratio, revision B
     - 526.608 / 234.08
     - 2.25:1
   * - six or seven lanes (estimate)
     - At six lanes each row holds three lanes, and revision A's ratio with the same channels, strips and spine
       needs a lane of about 142 x 76 um. At seven the rows hold four and three lanes, and the eight-lane outline
       is kept.
     -
   * - west margin
     - ``prc_ready`` leaves the block 1,000 - 650 (output delay) - 30 (uncertainty) ps after the clock reference.
       The west port flops are clocked at most 9 ps after the reference, which leaves about 310 ps, less on-chip
       variation, for clock-to-output and the wire to the pin. The release 1.2 layouts keep 114.1 ps (revision A)
       and 107.3 ps (revision B) of setup slack on ``prc_ready`` at the slow corner.
     - 320 ps
   * - east margin
     - 1,000 - 450 - 30 ps after the clock reference. The east port flops see more than 380 ps of clock latency
       (section Floorplan and clocking), but they are clocked at most 8 ps after the reference, which leaves about
       510 ps, less on-chip variation, for clock-to-output and the wire, not the 140 ps that a latency of 380 ps
       from the clock pin would leave. The release 1.2 layouts keep at least 160.3 ps (revision A) and 116.8 ps
       (revision B) of setup slack on ``gw_valid`` and ``gw_data`` at the slow corner.
     - 520 ps
   * - ring margin
     - 4,000 - 2,000 - 30 ps
     - 1,970 ps
   * - accumulator loop (estimate)
     - 770 ps in LVT and 1,000 ps in RVT at the slow corner, against 970 ps less setup
     - LVT
   * - ring bandwidth
     - One byte per ``ring_clk`` cycle each way, at 250 MHz. With five idle bytes after each frame, a curve row
       frame takes 39 byte times (156 ns) and a four-byte frame 11 (44 ns). One class exposure (three reads) takes
       132 ns, all 32 classes 4.2 us, and a curve table written to every lane through node 15 takes 10.0 us.
     - 250 Mbyte/s
   * - ring clock ratio
     - ``ring_in`` has no flow control. A byte that finds the inbound FIFO full is dropped, and the FIFO (8 bytes,
       whose full test sees the read pointer through the synchronizer) fills to 7 within a curve row frame at this
       ratio, so the master must keep pace with every frame. It spends 4N + 20 ``clk`` cycles on a frame of N data
       bytes (4 from header to address, 16 to the first data byte, 4 for each further data byte and 4 before the
       next header), against N + 7 byte times on ``ring_in``. The echo on ``ring_out`` starts once four bytes of the
       frame have returned, which the 16-cycle gap after the address byte delays, and until then the master's limit
       of 7 bytes in the return FIFO and the lane ring withholds up to 4 more cycles. Curve row frames need the
       most, 152 ``clk`` cycles for 39 byte times.
     - 3.90, so 975 MHz at a 250 MHz ring
   * - latency reserve
     - 28 - 26 at the compare stage after the latest spine entry (cycle 8), 28 - 20 there on an idle engine, and
       28 - 25 at the east port on an idle engine
     - 2, 8 and 3 cycles
   * - SRAM power
     - 40 macros at 2 mW
     - 80 mW


ECO 1, reconciliation counts
============================

ECO 1 adds three counts to the top registers so that the risk gate can reconcile its fill records and the gateway's
quote records with what the engine accepted and sent. Register 0x03 counts the fills that the engine accepted, 0x04
the theo updates and 0x05 the quotes transferred at the east port, and the version in register 0 becomes 16'h0002.
Their rules and cycles are given in BENUE-QSE Interface, section Counts. No port, lane, other register or latency
changes. The ECO is made on the routed database of each revision, whose RTL, scripts and layout stay frozen, and the
patched RTL is built only as a copy.

Registers and placement
-----------------------

The counts are held in ``qse_recon_counts`` (instance ``u_recon_counts``) and read through the ring master. Each count
takes its events from registers that already exist beside it. The one exception is ``gw_ready``: it reaches the
merge's registers only through the output gate's enable and the next-state logic of ``gw_valid``, ``read_pointer``
and ``entry_valid``, so no register holds it alone, and ``ready_seen`` is added as the one register input on its
net that the change allows.

.. list-table::
   :header-rows: 1
   :widths: 22 12 36 30

   * - Registers
     - Flops
     - Source
     - Placed
   * - fill and theo update counts
     - 64
     - the steering's spine registers: ``spine_valid``, high only in the spine cycle of a transaction that
       entered the spine register, which a refused transaction never does, and ``upd_theo``
     - beside the steering at the west end of the spine
   * - ``valid_seen``
     - 1
     - ``gw_valid`` at the output of the merge's ``gw_valid`` register
     - beside the quote merge's output register at the east end
   * - ``ready_seen``
     - 1
     - ``gw_ready`` at the output of its port buffer
     - beside the ``gw_ready`` port buffer at the east end
   * - quote count
     - 32
     - ``valid_seen`` and ``ready_seen``, both high
     - between the two registers above, at the east end
   * - ``count_clear[2:0]``
     - 3
     - the ring master's frame decode, as for ``refused_clear``
     - beside the ring master in the centre of the spine, below the ring head
   * - read selection
     -
     - the three counts, selected by the returning address byte
     - beside the ring master, in front of its ``word`` register

Read path
---------

The 96 count bits run from both ends of the spine to the read selection in front of the ``word`` register. The
floorplan makes the die 526.61 um wide, with a spine of 47.52 um in revision A and 37.52 um in revision B, and puts
the ring master at its centre. A count bit therefore runs at most half the die's width and the spine's height, 311 um.
In the release 1.2 layout the steering's spine registers lie 150 to 175 um west of the ``word`` register and the
``gw_ready`` port buffer 175 to 200 um east of it, so the bound holds with room. The wire is taken at the signal nets'
fitted resistance and capacitance (0.0228 kohm and 0.161 fF per um), with a repeater every 80 um.

.. list-table::
   :header-rows: 1
   :widths: 52 48

   * - Part of the path, slow corner
     - Delay
   * - clock to output of the count flop (``SDFHx1``, from the release 1.2 timing report)
     - 106 ps
   * - 311 um of wire in four segments, each a ``BUFx4`` of about 45 ps and 12 ps of wire delay
     - 225 ps
   * - register selection and the new select in front of the ``word`` D pin, two levels
     - 100 ps
   * - setup of the ``word`` flop
     - 37 ps
   * - uncertainty
     - 30 ps
   * - skew between the count's clock group and the ring master's, each mean within 10 ps of the block's, and the
       spread of single flops about their group's mean
     - 30 ps
   * - 5% late derate on the data path, and on the clocks' paths below their common point
     - 57 ps
   * - total, against a cycle of 1,000 ps
     - 585 ps, 415 ps of slack

``count_clear`` runs the same distance the other way, into the clock gate enables and the count's reset logic. With an
OR of three inputs (45 ps), the gate's enable setup and its clock pin ahead of the flops' (about 120 ps together) it
takes about 560 ps. The same wire unbuffered would add about 150 ps and break the slew limit, so both paths take the
repeaters that the repair inserts. The 99 new wires add at most 99 to the 800 that cross the densest cut of the spine,
which stays within 66% of the M4 and M6 tracks in revision B.

Hazards
-------

* Pricing skips a register, so ``prc_*`` arrives 650 ps into the cycle, and ``gw_ready`` arrives at 450 ps. No logic
  is put on a ``prc_*`` or ``gw_ready`` net ahead of its first register. The one addition is the D pin of
  ``ready_seen`` on the output net of the ``gw_ready`` port buffer. The fill and theo update counts take the
  steering's spine registers instead of the west port.
* ``valid_seen`` adds one D pin to the net of the merge's ``gw_valid`` register, whose output path keeps some
  160 ps of slack at the slow corner in release 1.2 (section Sizes and margins). It is connected at the register's
  own output (QN), not on the wire toward the pin, and the ECO's run record gives that path's slack before and after.
* ``upd_theo`` is loaded in every cycle and fans out to every lane. The new load is one gate input beside the
  steering.

Clocks
------

Each count sits behind its own ``qse_clock_gate``, enabled by its event, its clear or the core reset, so a count is
clocked only in the cycles that can change it. Each new clock pin takes the clock of the register beside which its
logic sits: the gates of the fill and theo update counts that of ``spine_valid``, the quote count's gate,
``valid_seen`` and ``ready_seen`` that of the merge's ``gw_valid`` register, and ``count_clear`` that of
``refused_clear``. The five ungated flops join that register's leaf net. A gate adds its own insertion, some 60 ps
at the slow corner unloaded and up to 150 ps with 32 flops on it, so it takes its clock from higher up the same
clock path, from the leaf up to four levels above it, through a new tap buffer beside the tapped net's driver, so
that the tapped net carries one more input pin and no long wire. A clock buffer behind the gate drives its 32 flops,
or none. The gate keeps the RTL's cell. Of those taps and buffers, the ECO takes the one that brings the mean arrival
of the gate's flops nearest the mean over the top's other registers at the worse of the two corners, with a slew of
at most 60 ps at its flops at the slow corner, as the tree's leaves have, and with a cost for every ps beyond 1 ps by
which the tap moves the port registers' or the partner's clock. The ECO reports each new group's mean. Whether
every group of the block stays within 10 ps of the block's mean, with the loads that the taps add, is judged by
sign-off's clock check and by the flat timing check, and the slew at every pin of the tree by the electrical check.
``ready_seen`` is a port register of ``gw_ready`` and is clocked with the east port registers, so the port's skew
and budget checks cover it as they cover the merge's registers.

The quote count is gated as well, although its event can come in every cycle of a burst: in the workload its gate
is enabled in 61% of the cycles, against 2.1% for the fill count's and 3.2% for the theo update count's, and in the
others the gate stops the clock of 32 flops.

Scan
----

The 101 new flops (96 count bits, ``valid_seen``, ``ready_seen`` and three ``count_clear`` bits) are scan flops on
``clk``. They join the 16 ``clk`` chains of the top in segments of 6 or 7 flops: the flops of the fill and theo update
counts in five segments each, and the quote count's with ``valid_seen``, ``ready_seen`` and ``count_clear`` in six.
Within a segment the flops run from the latest clocked to the earliest. Each segment goes into a chain of its own, at
the nearest step between two top flops whose first flop is clocked no earlier than the segment and whose second no
later (within 2 ps), so that the step keeps the tree's order as the stitch does; a step out of that order counts
5 um further for every ps, and the chains are dealt out to the segments so that this cost is least in total. No step
is taken whose scan net also drives an output port. The counts are clocked a few ps before their neighbours, so
most steps near them do not keep the order: in the release layouts 4 of the 16 steps keep it within 2 ps and the
others miss it by up to 21 ps, which hold repair covers, and five segments of the fill and theo update counts join
their chains some 270 um from the steering. The scan wire costs no timing, since the shift runs at 100 MHz.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Chains
     - Release 1.2
     - ECO 1
   * - top 0 to 15, flops per chain
     - 3,355
     - 3,361 (11 chains) and 3,362 (5 chains)
   * - flops on the top's ``clk`` chains
     - 53,680
     - 53,781
   * - pattern load at 100 MHz
     - 33.6 us
     - 33.6 us

Resets
------

The counts and ``valid_seen`` and ``ready_seen`` are reset by ``rst_n`` through the core reset synchronizer
(``core_reset``). ``count_clear`` is reset with the ring master (``head_reset``, a ring or core reset), so a ring
reset stops clears but never changes a count. The minimum reset lengths are unchanged.

Netlist change
--------------

The change is written as one module against the frozen layout (``qse_eco1_change``). It holds
``qse_recon_counts`` as the patched RTL gives it, the ``count_clear`` registers and the read selection, and its
inputs are the inverted outputs (QN) of the existing registers that it reads, the two reset synchronizers, the test
enable and the net behind the ``gw_ready`` port buffer. The ring master's ``word``, ``serve`` and ``word_valid``
registers keep their old input logic. Each gets a select in front of its D pin that takes the new value when the
master takes the address byte of a read of register 0x03, 0x04 or 0x05, and, for the two low bits of ``word``, of a
register whose version field the base part returns (``value[7]`` and ``value[1:0]`` 0, other than 0x04). The select
follows from the difference between the old and the new ``register_value`` and ``known_register``. Every old cell
stays in use, so no cell is removed. The module is synthesized for 500 ps, because on the first layouts the counts'
saturating increment, synthesized for the 1,000 ps clock, missed setup on the routed wires. The new registers take
the names that the synthesis of the patched RTL gives them, and the final netlist is proved equal to that synthesis
and to the patched RTL.

The module maps to 684 cells (101 flops), and the clock buffers and the repair add about 200 more: the ECO added
902 logic cells to revision A and 884 to revision B, within the 2,000 that it may add.

Rules and targets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Rule or target
     - Value
   * - placed cells of the base
     - none moves. Fill and decap cells give way to new cells and are put back around them
   * - routing
     - incremental, within M1 to M7 on the layers that the base routes (M2 to M7, M1 for pin access), keeping every
       routed net that the ECO does not touch
   * - timing and electrical repair
     - buffering and sizing only
   * - logic cells added
     - at most 2,000 in each revision
   * - cells moved
     - 0
   * - signal nets of the base kept as routed
     - at least 90%
   * - pins against each base
     - 0 faults
   * - sign-off
     - ``qse_top_eco1`` on revision A and ``qse_top_revb_eco1`` on revision B, each with the limits of its base


1,100 MHz grade
===============

The grade is the same function on the same floorplans with the core clock at 909 ps, for 10% more throughput in
time. It consists of two designs, ``qse_lane_1100`` (the lane) and ``qse_top_1100`` (revision A with ECO 1, whose
RTL is the frozen RTL with ECO 1's patches). Both are implemented again from synthesis at their own clock, while the
1,000 MHz designs stay as they are. The RTL, the cycle counts and the latencies are unchanged, so the bench goals in
cycles stand and every time in ns shrinks by 9.1%.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - 1,000 MHz
     - 1,100 MHz
     - Rule
   * - core period
     - 1,000 ps
     - 909 ps
     - 30 ps setup and 8 ps hold uncertainty, 5% OCV
   * - west input and ``prc_ready`` budget
     - 650 ps
     - 591 ps
     - 65% of the period
   * - east budgets
     - 450 ps
     - 410 ps
     - 45% of the period
   * - monitor outputs and test ports, top and lane
     - 400 ps
     - 364 ps
     - 40% of the period, the limit that the locked ports table sets for every other port
   * - lane spine and ring ports
     - 250 ps and 500 ps
     - 300 to 715 ps
     - derived from the grade's top (section Lane budgets)
   * - resets and the ring crossing
     - 1,000 ps
     - 909 ps
     - one core period
   * - ring and shift
     - 2.0 ns at 4.0 ns, 10 ns
     - unchanged
     -
   * - memory power
     - 2.0 mW
     - 2.2 mW
     - in proportion to the clock

The grade's constraints are copies of the 1,000 MHz files that differ only in these figures and the comments that
derive them (``constraints/qse_lane_1100.func.sdc``, ``constraints/qse_top_1100.func.sdc`` and
``constraints/qse_top_1100.shift.sdc``, whose only change is the one-period bound of the resets and the ring
crossing). The lane's shift constraints are the 1,000 MHz file.

Period budget
-------------

The first column below re-times the release 1.3 layouts (lane and revision A with ECO 1) against the grade's
constraints, with the worst path of each class, by the flow's timer on sign-off's extraction at the slow corner. A
register path loses 91 ps, a west port path 32 ps and an east port path 51 ps, so the classes that limit the grade
are those that were closest at 1,000 MHz. On port paths this re-timing reads up to some 25 ps below sign-off
(``prc_ready`` has +110.3 ps by sign-off at 1,000 MHz, so +78 ps would be expected, and the re-timing gives
+51.6 ps). The second column is an early grade layout (the second run of the top in runs/r22, by the flow's
extraction at the slow corner). Every figure rests on the typical-only SRAM models and is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 42

   * - Class (worst path)
     - Release 1.3 at 909 ps
     - Grade layout
     - What it needs
   * - lane, theo RAM read into the exposure operands (``u_theo_ram`` to ``op_vega``)
     - -37.8 ps
     - met
     - The macro's 10% derate and its clock lead fix the start. The operand's mux and the wire from the RAM's
       pins take repair, and SLVT on the few cells between.
   * - lane, curve RAM read into the segment select (``u_curve_ram`` to ``offset3``)
     - -31.7 ps
     - met
     - As above, on a 256-bit read whose compare tree has some six levels.
   * - lane, exposure multipliers (``op_vega`` to ``u_mul_vega.sum_q``)
     - -22.7 ps
     - met
     - The Booth recoding and the first carry-save levels. SLVT on the recoder and the tree's first rows; the
       two-stage split of the RTL stays.
   * - lane, requote scheduler (``pending`` to ``pass_active``) and its RAM address
     - -22.6 ps, -21.8 ps
     - met
     - The 32-class priority pick. Repair and SLVT.
   * - lane, ring node and requote pipe
     - -15.6 ps, -11.0 ps
     - met
     - Repair.
   * - top, class accumulate loop (``delta_select`` to ``delta_total``)
     - -36.6 ps
     - +28.3 ps
     - One cycle, which can't be pipelined: the 32:1 read mux, the 48-bit add and the write decode. It needs some
       47 ps beyond release 1.3 (36.6 ps and the flow's 10 ps margin), from SLVT on the adder's carry path and the
       mux.
   * - top, ECO 1's quote count (``quote_count`` to ``quote_count``)
     - -36.5 ps
     - +125.3 ps
     - The 32-bit saturating increment. The first column times ECO 1's own netlist, synthesized for 500 ps. The
       grade synthesizes it from the patched RTL at 909 ps with SLVT, the case that missed at 1,000 MHz without
       SLVT, and repair takes it on like any other path.
   * - top, quote merge (skid to ``entry0`` and ``entry1``)
     - -34.0 ps
     - +36.6 ps
     - Repair and SLVT.
   * - top, lane exposure into the accumulator (``exp_vega`` to ``acc_vega``)
     - +24.2 ps
     - +12.7 ps
     - The path crosses half the die from lanes 0, 3, 4 and 7. It is shared with the lane budget below.
   * - top, merge into a lane's ``qt_ready``
     - -0.5 ps
     - +71.7 ps
     - The farthest lane. Repair of the spine's wire.
   * - top, west inputs (``prc_data`` to the port registers)
     - +17.6 ps
     - +12.1 ps
     - Held, as at 1,000 MHz, by the port registers clocked at the reference.
   * - top, ``prc_ready`` and ``gw_ready``
     - +51.6 ps, +58.1 ps
     - +26.7 ps, +22.4 ps
     - Nothing more.
   * - top, ``gw_valid`` and ``gw_data``
     - above +118 ps
     - +74.9 ps
     - Nothing more.

Lane budgets
------------

A lane port's budget splits the cycle, less the setup uncertainty, between the top's side of the path and the lane's
own. At 1,000 MHz the spine ports took 250 ps, which the top's side exceeds for the far lanes: the spine register's
clock-to-output and up to 350 um of spine wire with repeaters. The grade derives each budget from the grade's
layouts (runs/r22: the top's side from its second run, and from its third for ``exp_*``). The top's side is measured
at every lane pin of the routed top with the lane's views (make lane-budgets-1100): for an input, the latest arrival
at the pin after the clock reference; for an output, the time that the top's path needs after the pin. The lane's
side comes from the lane's own timing at the same port. Each budget is set between the two, where both sides keep
room, and a check holds every pin of the top to it.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - Lane ports
     - Top's side
     - Lane's side
     - Budget
     - Note
   * - ``upd_*``, ``cls_*`` (in)
     - 622 ps
     - 205 ps
     - 650 ps
     - registered at the lane boundary
   * - ``rst_n``, ``lane_id`` (in)
     - 534 ps
     - 208 ps
     - 600 ps
     - ``lane_id`` is tied in the top
   * - ``qt_ready`` (in)
     - 277 ps
     - 552 ps
     - 300 ps
     - reaches the FIFO's pop logic before a register
   * - ``exp_*`` (out)
     - 701 ps
     - 148 ps
     - 715 ps
     - the accumulator's input, the block's closest split
   * - ``qt_*`` (out)
     - 534 ps
     - 209 ps
     - 600 ps
     -
   * - ``mon_*`` (out)
     - 680 ps
     - 161 ps
     - 700 ps
     -
   * - ``lane_rdy`` (out)
     - 579 ps
     - 223 ps
     - 625 ps
     -
   * - ``rn_in`` (in)
     - 464 ps
     - 386 ps
     - 475 ps
     - the receiving lane decodes the control bits before its register
   * - ``rn_out`` (out)
     - 562 ps
     - 196 ps
     - 625 ps
     -
   * - ``scan_*``, ``test_mode``, ``scan_en``
     - 
     - 
     - 364 ps
     - 40% of the period; in functional mode no flop captures a scan input, and shift times their use

The top's side and the lane's side of a class can sum to more than 879 ps only by the difference between the lane's
views at the top and the lane timed alone (the input slew of its port driver, some 10 to 20 ps); the flat timing
check judges the real path. The 1,000 MHz lane keeps its 250 ps budgets, since its design is frozen, and its flat
timing covers the same paths.

The lane's pins stay where the 1,000 MHz lane has them, and the top's where revision A has them: each floorplan
places its pins as the 1,000 MHz layout of its level does, so that revision A's floorplan, channels and routing
serve the grade's top, and the own pin check compares each level with its 1,000 MHz counterpart.

Threshold voltages
------------------

At 1,000 MHz the block holds no SLVT. Over the chip 85.4% of the cells are RVT and 14.6% LVT (release 1.3,
183,520 logic cells with ECO 1, fill, decap and tap cells left out). The scan swap puts RVT scan flops in place of
the synthesized ones (98% of the lane's flops are RVT), the clock tree is 79% LVT in the lane and 87% in the top
with the RTL's RVT gates, and the hold cells are RVT. ``scripts/vt_mix.py`` counts every level by kind and by unit.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Stage
     - Threshold voltages
   * - synthesis
     - LVT, RVT and SLVT. Mapped at 909 ps with LVT and RVT alone, the lane's cells came to 3,028 um\ :sup:`2`,
       7% over the 1,000 MHz synthesis, and 55.9% of the frozen core against the 53 to 55% that sized it. With SLVT,
       and built like the 1,000 MHz lane's synthesis (its record of how each operator was built), it maps to
       2,830.5 um\ :sup:`2` (54.0%), 9.0% of its cells SLVT, since a faster cell costs no area. Without that
       record the synthesis keeps its balanced build over the area goal's at 909 ps, 117 um\ :sup:`2` larger
       (55.2%, runs/r38)
   * - placement and repair
     - LVT, RVT and SLVT. Setup repair changes a cell's threshold only on a path that misses
   * - clock tree
     - LVT buffers as at 1,000 MHz and the RTL's RVT gates, so that the tree's insertion and its spread between
       corners stay those that the top's balance was built for
   * - scan flops
     - RVT, as the scan swap maps them at 1,000 MHz
   * - hold repair
     - the top's RVT delay cells (``HB1xp67`` to ``HB4xp67``) and the lane's buffers
   * - fill
     - fill and decap cells of each threshold, because a filler must match the implant of the cells beside it

No cell with slack to spare is moved to RVT. The design is 79 to 85% RVT, leakage was 1.9% of the lane's power at
1,000 MHz, and a recovery pass would change the delay of every path it touches and need another round of hold
repair. The SLVT share is held at 35% at each level and over the chip (eight lanes and the top) by the floorplan
check on the final layouts, which refuses a layout over it. The check counts the logic cells and, separately, every
cell with fill, decap and tap cells included, and both shares must stay within the bar. Nothing caps the share
during repair, but only the final share counts, and the release 1.10 layouts come to 7.9% in the lane, 18.4% in the
top and 9.2% over the chip (runs/r38).

The faster cells cost hold only where they sit, and SLVT sits on long paths that have hold to spare. The short
paths that take hold cells (port inputs, the memories' inputs, scan steps) keep their cells, so the hold cell count
was expected near release 1.3's, 452 in the lane and 912 in the top with ECO 1. The release 1.10 layouts have 415
in the lane and 1,196 in the top (runs/r38): at the top the repair at 909 ps has less setup room on the paths that
take both.

The static IR drop grows with the clock: at 1,000 MHz the two levels sum to 1.2% (VDD) and 1.4% (VSS) of the
3% allowed, so 10% more switching current and the SLVT cells' leakage leave room.

Clock tree, scan and clock gating
---------------------------------

Each level builds its tree as at 1,000 MHz: the lane's LVT tree with its memories clocked 30 ps ahead of the
registers at the fast corner, and the top's feeder, core root delay and lane drivers, balanced against the grade
lane's own insertion, measured on its extracted wires. The west trim puts no pad in front of a leaf that clocks
the register of an output port (``prc_ready``): a later clock there comes off the port's setup. The block's clock
reference is the mean arrival over every register of the domain at SS and FF, and every group mean must stay within 10 ps of it. The reference of each
release figure is in BENUE-QSE Integration Notes, section Clocks and resets.

Scan chains are stitched after the tree in the tree's order, as in revision A. ECO 1's 101 flops are ordinary flops
of the top here and join the chains like the rest, so the grade's chains have no ECO segments.

Clock gating follows the rule of the whole design: a register bank that loads on an enable sits behind its own
``qse_clock_gate``, whatever share of the cycles the enable is high. The quote count therefore stays gated. Its gate
is open in 61% of the workload's cycles, as at 1,000 MHz, and stops 32 flops in the rest. The gates are part of the
RTL, so the grade changes none.


Spare cells and ECO 2
=====================

Once the base layers of a part are made, a change can only rewire cells that are already there. The tape-out base
``qse_top_spares`` is revision A with ECO 1 (version 16'h0002) built again from synthesis of the patched RTL at
1,000 ps, on revision A's outline, floorplan, channels and pins, with the eight released ``qse_lane`` macros and a
planned pool of spare cells. ECO 2 is then made on its routed and filled database in metal alone, as
``qse_top_eco2``: the same cells in the same places, fill included, with only wires and vias changed.

ECO 2, east quote hold
----------------------

ECO 2 adds top register 0x06 (node 8, target 3). Bit 0 is the east quote hold, read and write, cleared by
``rst_n``. Bit 1 reads 1 while the hold is set and ``gw_valid`` is low. The risk gate sets the hold to pause the
engine's quotes during an exchange halt. While the hold is set the east port offers no new quote, and a quote that
is already offered stays until it is transferred. Inside the engine the hold acts as ``gw_ready`` held low does, so
when it is cleared the quotes leave in the order and with the content that they would have had after the same
cycles of ``gw_ready`` low. The version in register 0x00 becomes 16'h0003. The cycles are given in BENUE-QSE
Interface, section Registers.

In the RTL the hold is the register ``quote_hold`` of the ring master, written as the write-clears of 0x01 and 0x03
to 0x05 are decoded, with bit 0 of the last data byte, and reset by the core reset alone, so a ring reset keeps it.
The hold takes effect from the first cycle in which it reads 1: a quote that the port register loaded at the same
clock edge counts as already offered.

The merge runs under the hold exactly as with ``gw_ready`` low, and hides what that would offer. A new register
``held`` marks a quote that reached the port register while the hold was set. Such a quote is not offered
(``gw_valid`` stays low), and it stays in the port register, as an offered quote does while ``gw_ready`` is low,
until the hold is cleared. It is offered in the cycle after the clear. The merge's ``take`` becomes
``(gw_ready | ~gw_valid) & ~held``, and ``gw_valid`` loads ``head_valid & ~hold`` when ``take`` is high, and 1 when
``held`` is set and the hold is clear. ``held`` loads ``head_valid & hold`` when ``take`` is high, and otherwise
keeps its value while the hold is set. The entries, the lanes' back-pressure and the sequence numbers therefore
see the same cycles as with ``gw_ready`` low. The one difference is a quote that was offered before the hold and is
transferred while it is set: it leaves, as the valid/ready rule demands, and the port register then takes the next
quote, held.

Spare pool
----------

The pool is placed by a stage of its own (``flow/spares.tcl``, from the plan in ``flow/spare_plan.tcl``) between
placement and the clock tree. Each cluster is legalized with every other cell locked, and its cells are then fixed,
so that the placer never moves them. The logic spares are ``dont_touch``, so repair neither sizes nor removes them.
The spare flops are not, because the tree builder refuses a ``dont_touch`` sink. Every logic input and every spare
flop's D pin is tied low through a ``TIELOx1`` of its cluster, one tie for every eight cells, and every output is
left open. Sign-off's structure check finds nothing to list for them, since no net carries their open outputs, so
the configurations need no ``[[allow]]`` entry, and one naming ``spare_*`` was refused as matching nothing.

Every spare is LVT, as 28.5% of the top's logic cells are. A change mapped onto single-drive spares runs through
several of them on wires between clusters, and with RVT spares ECO 2's ring and merge paths missed setup by 100 ps
and more at the slow corner. NAND2, NOR2 and inverters come three to a cluster, since a change mapped for the pool is made
mostly of them. ASAP7 has no MUX2 cell, so ``AO22x1`` with an inverter on the select stands in for one.

.. list-table::
   :header-rows: 1
   :widths: 30 40 15 15

   * - Kind
     - Cells
     - Full cluster
     - Logic cluster
   * - inverters
     - ``INVx1``, ``INVx3``
     - 3 + 1
     - 3
   * - buffers
     - ``BUFx2``, ``BUFx4``
     - 1 + 1
     - 1
   * - hold delay cells
     - ``HB1xp67``, ``HB3xp67``
     - 1 + 1
     -
   * - NAND, NOR
     - ``NAND2x1``, ``NAND3x1``, ``NOR2x1``, ``NOR3x1``
     - 3 + 1 + 3 + 1
     - 3 + 1 + 3 + 1
   * - AOI and OAI
     - ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``
     - 1 each
     - 1 each
   * - multiplexers
     - ``AO22x1``
     - 2
     - 2
   * - AND, OR
     - ``AND2x2``, ``OR2x2``
     - 1 + 1
     - 1 + 1
   * - XOR, XNOR
     - ``XOR2x1``, ``XNOR2x1``
     - 1 + 1
     - 1 + 1
   * - scan flops
     - ``SDFHx1``
     - 2
     -
   * - tie cells, free
     - ``TIEHIx1``, ``TIELOx1``
     - 1 + 1
     - 1 + 1
   * - input ties
     - ``TIELOx1``
     - 4
     - 3

A full cluster holds 34 cells and a logic cluster 27. The 16 full clusters alternate between the lower and upper
halves of the spine every 35 to 40 um along it, and two of them stand in the ring head's region, in its channel
and in the strip at the ring pins. Six logic clusters are added where most changes are expected to land: three at
the ring master and the top registers, one at the merge's output registers, one at the accumulators and one at the
east port. Three more logic clusters are centred on registers that a late change must reach within a few gates
of its start, as placed: the ring master's ``word[0]`` and ``word[1]`` (g0), the merge's ``read_pointer``,
``entry_valid`` and ``gw_valid`` (g1), and the output clock gate (g2). The output clock gate is fixed where the
placer puts it, beside the merge logic that drives its enable. The tree builder would move it some 116 um east
towards the port registers that it clocks, and the enable would then run on a 70 um wire on M6, which a metal
change can only lengthen.

.. list-table::
   :header-rows: 1
   :widths: 20 26 54

   * - Clusters
     - Centres (x, y in um)
     - Near
   * - w0 to w3, full
     - 20 to 140, alternating at y = 108 and 135
     - the west input, its port registers and the steering
   * - c0, c1, c2, full
     - (180, 108), (215, 135), (245, 108)
     - the reset synchronizers and the ring master
   * - c3, c5, c4, logic
     - (250, 135), (270, 118), (280, 135)
     - the ring master and the top registers
   * - r0, r1, full
     - (263, 175), (263, 238)
     - the ring head, in its channel and at the ring pins
   * - a0, a2, full; m0, a3, logic
     - (300, 108), (335, 135); (320, 104), (345, 108)
     - the merge's output registers, the class accumulators and the broadcast
   * - e0 to e3, e5, full; e4, logic
     - 375 to 515; (490, 108)
     - the merge, the east port registers and the east port
   * - g0, g1, g2, logic
     - (297.4, 134.5), (306.8, 118.0), (313.6, 118.1), as placed in runs/r37
     - the ring master's ``word[0..1]``, the merge's read pointer and entry flags, the output clock gate

The pool holds 787 cells, of which 91 are input ties, in 82.0 um\ :sup:`2`: 3.5% of the base's 22,641 final logic
cells (3.1% without the ties), and 4.9% of the 16,061 placed before the tree, as the spares stage counts them. The farthest logic cell of the top lies 52.0 um (Manhattan) from a
full cluster (runs/r37). Its leakage and the spare flops' clock power are in the base's sign-off power run.

Spare flops, clock and scan
---------------------------

The 32 spare flops are on the tree and in the chains from the base. Their clock pins join ``clk`` before the tree is
built, so the builder balances them with the top's registers, and each of the 16 ``clk`` chains takes two of them
before the tree, at the step that passes nearest. The scan order after the tree then puts them in the tree's order
with the rest, so the chains stay balanced. A spare flop that an ECO uses therefore needs only its D pin and its
output rewired: its clock, scan input, scan enable and place in the chain stay as the base has them. Its output QN
also drives the next scan input, so an ECO takes the function from QN. After ECO 2 every flop of the function is on
a chain and the shift passes. The cost is one clock pin each, some 0.5 fF, on the leaves that serve them.

Masks
-----

A metal-only change is cheaper the fewer masks it touches. The choice rests on the spare cells' pins, the length of
the nets that the change touches and the layers that the top already uses:

* Every pin of a standard cell is on M1, and the router reaches it through V1 from M2, so V1, M2 and the M1 landing
  pad of each V1 change for any reconnection. M1 carries no routing of the change.
* The hold runs from the ring master at the middle of the spine to the merge's registers, and the read of
  ``gw_valid`` back, and the spares of one change spread over several clusters. M2 and M4 run east and west and M3
  and M5 north and south, so the change routes on M2 to M5.
* The top routes its clock feeder and trunks and its crossings of the lanes on M6 and M7. Leaving V5 and everything
  above it untouched keeps them exactly as signed off.

ECO 2 may therefore change M1 (in the landing pads of V1 alone), V1, M2, V2, M3, V3, M4, V4 and M5. V5 to M9 are
frozen in the ECO's sign-off configuration. A spare whose tie net runs above M5 is passed by. A register output or a
reset synchronizer's output is read from a buffered copy on M2 to M5 where the base has one, since a flop's own
output is weak and new loads on its net broke the slew limit, and its own net may climb above M5.

Each touched net keeps the base's wiring that still serves it. Only the wiring that leads to a pin the change cuts
is removed, and only the new branches are routed, on M2 to M5, in a scratch copy of the layout in which every other
net is special wiring, so the router keeps clear of every other wire and moves none of them
(``scripts/eco_splice.py``). A new branch joins the kept wiring where it is nearest. Patches and short joins that
touch the kept wiring stay with it, since the router routes anew wiring that it finds unsound. On the base of
runs/r37 no touched net climbs above M5. Where one does, the router would route it anew, since it has wire above
its top layer, so such a net is held in the scratch copy as its parts below M5, each a net of its own, and each
part gets a port on the pad of every via by which it climbs. A wire that the router ends inside such a pad but
beside the via's axis is taken to the via by a jog inside the pad, and where no new wire reaches a via, the base's
own joining wires go back. After the route the parts are joined again by the base's own wiring above M5, and every
wire and via above M5 must be the base's. The stage stops before routing if the change would remove or strand
wiring above M5 (runs/r32, runs/r37).

Where the enable's net climbs above M5, it stays on the output gate's enable, and the gate that the change puts in
front of the enable drives that net from beside its driver, whose output moves to a new net that the change reads;
cutting the enable off at its far end would leave that run without a pin (runs/r28). With the output clock gate
fixed beside the merge, the enable's net stays on M2 to M5 and the gate takes a spare of cluster g2.

Netlist change
--------------

The change is written as one module against the base (``eco/eco2/netlist_change.v``), as ECO 1's was. Its inputs are
the inverted outputs (QN) of existing registers, the reset synchronizers, the merge's ``take`` and the old D nets of
the registers that it changes, and its outputs are their new D nets and the output gate's enable. Synthesis maps it
into the pool's kinds alone, AND2 and OR2 apart, of which a cluster holds one each. It is synthesized for 300 ps,
since each level of spare gates costs some 100 to 150 ps at the slow corner on the wires between clusters against
the 40 to 50 ps that synthesis sees, and the gate in front of the output gate's enable is one AND2, written by
hand. Each of its
87 cells takes a free spare of its master (``scripts/eco_map.py``): first the nearest, then moves and swaps among
the spares while the change's wire length falls, the nets from registers counting twice and those of ``take``
four times. The two new registers take spare flops of cluster a0. One spare, ``spare_g1_nand3x1_0``, is passed by
(``ECO_AVOID``): on the base of runs/r37 the router left a short between its input A and its output after 30
rounds.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Register
     - New D, in front of the old one
   * - ``u_ring_master.quote_hold`` (a spare flop)
     - 0 under the core reset, else bit 0 of the returning byte when the master takes the last data byte of a write
       of register 0x06, else its own value
   * - ``u_quote_merge.held`` (a spare flop)
     - 0 under the core reset, else the hold and (``held``, or ``take`` and a valid head entry)
   * - ``u_ring_master.word[0]``
     - ``quote_hold`` when the master takes the address byte of register 0x06, 1 when it takes that of a register
       whose version field the base part returns (``value[7]`` 0, ``value[1:0]`` 0 and ``value`` other than 0x04),
       else the old D. The version's bit 0 goes from 0 to 1, and synthesis had folded the 0 into the old logic
   * - ``u_ring_master.word[1]``
     - ``quote_hold & ~gw_valid`` at the address byte of register 0x06, else the old D
   * - ``u_ring_master.serve``, ``word_valid``
     - the old D, or the address byte of a read of register 0x06
   * - ``u_quote_merge.read_pointer``
     - its own value while a quote is held and the core reset is low, else the old D
   * - ``u_quote_merge.entry_valid[1:0]``
     - the old D, or its own value while a quote is held and the core reset is low. ``held`` implies ``gw_valid``
       low, so ``take`` is high and the old D has only dropped the head entry
   * - ``u_quote_merge.gw_valid``
     - computed anew from ``take``, the head entry and the hold, as the RTL gives it, since ``take`` arrives late from
       ``gw_ready`` and the old logic would add its own levels
   * - output gate's enable
     - ``take & ~held``

Every old cell stays in place, and the old D logic of ``gw_valid`` is left without a load. The final netlist is
proved equal to the synthesis of ECO 2's patched RTL by sign-off's equivalence, register by register.

Timing of the new paths
-----------------------

The new paths are register to register on ``clk``, except those through ``take``, which start at ``gw_ready``
450 ps into the cycle. The flow times the final layout as sign-off does, on the open extraction, one corner a run.
The slacks of every changed endpoint in ``qse_top_eco2`` are given in runs/r37. On the flow's timing the least
setup slack at the slow corner is +9.0 ps at the output gate's enable, then +42.7 ps at ``read_pointer`` from
``gw_ready`` and +61.1 ps at ``word[1]``; the least hold slack of a changed endpoint at the fast corner is +51.6 ps,
at ``gw_valid``. The enable's path runs from ``gw_ready`` through ``take``'s OR2 and the change's AND2 of cluster g2,
and ends at a clock gate whose clock arrives early, beside the merge.

Hold is the risk of a metal-only change, since no hold cell can be added. Every new path from ``gw_ready`` keeps the
base's hold cells on it, because the change taps ``take`` after them, and the others start at a register and cross
at least one gate. Where a path missed setup on the way to this layout, it was mended by the pool's kinds and
threshold, the mapping and the change's structure (runs/r28), and the spare ``HB`` cells were not needed.

Rules and targets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Rule or target
     - Value
   * - cells added, removed, resized and moved by ECO 2
     - 0 each
   * - masks changed
     - M1 (V1 landing pads), V1, M2, V2, M3, V3, M4, V4 and M5 at most
   * - signal nets of the base kept as routed
     - at least 99%. A net counts as kept only with its connections and all its wiring as the base has them, so a
       touched net that keeps part of its wiring counts as changed, and that part is given apart
   * - wiring above M5 of the touched nets
     - exactly the base's, and the stage stops before routing if any would be removed or stranded
   * - pins against revision A
     - 0 faults, in both designs
   * - flow's worst hold at its last stage against sign-off's
     - within 3 ps
   * - sign-off
     - ``qse_top_spares`` against ECO 1's patched RTL, ``qse_top_eco2`` against ECO 2's, each with the limits of
       revision A


Six-lane derivative
===================

``qse_top6`` is the same engine with six lanes, for a chip that needs three quarters of the requote rate. It is
built from the frozen RTL with the patches of ECO 1 and ECO 2 applied to a copy, with the top's ``LANES`` set to 6,
and it places the released ``qse_lane`` six times with its views unchanged. The top is synthesized again from that
RTL and laid out as the spare base is, on a floorplan of its own. The eight-lane designs keep their layouts and
targets.

Function at six lanes
---------------------

Every rule of BENUE-QSE Interface holds with ``LANES`` = 6. The figures that change are these.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Eight lanes
     - Six lanes
   * - register 0x00
     - {8'd0, 8'd8, 16'h0003}
     - {8'd0, 8'd6, 16'h0003}
   * - strikes accepted
     - 0 to 2,047
     - 0 to 1,535, and a strike at or above 1,536 is refused
   * - lane of a strike, and its row in the lane
     - strike mod 8, strike / 8
     - strike mod 6, strike / 6
   * - ring nodes that are lanes
     - 0 to 7
     - 0 to 5
   * - lanes served by the merge
     - 8
     - 6
   * - strikes of a 256-strike class in its busiest lane
     - 32
     - 43
   * - requote span of a 256-strike class
     - 32 cycles (32 ns)
     - 43 cycles (43 ns)
   * - strikes requoted per cycle at most
     - 8
     - 6

The locked goal counts the span at eight lanes: 43 x 6 / 8 = 32.25 cycles, against 32.4. The fill to first
requote is set by the spine and the compare stage, which do not depend on the lane count, and stays at most 28
cycles.

Outline and spine
-----------------

The lanes sit in two rows of three about the spine, the south row R0 and the north row MX, so that every lane's pin
edge faces the spine. The channels and end strips are 9.936 um and the north and south strips 8.1 um, as in
revision A, so the die is 3 x 119.232 + 4 x 9.936 = 397.44 um wide. Two rows of three lanes of this size cannot
come near 2.2:1, so the derivative has an aspect ratio of its own. It keeps revision A's north strip and cedes
nothing.

The spine height follows from the top's cell area at the density that revision A's spine holds. Revision A's final
layout has 3,538 um\ :sup:`2` of cells (tap, fill and decap left out) in its 526.608 x 47.52 um spine, a density of
14.14%, and 35 um\ :sup:`2` in the channels and strips. The top's own cells of the six-lane RTL with both ECOs
synthesize to the same area as those of revision A's RTL (2,233.8 and 2,233.7 um\ :sup:`2`, the lanes left out):
the west input, the steering, the class accumulators, the broadcast and the ring head serve 32 classes whatever
the lane count, and ECO 1 and ECO 2 add about what the two lanes' registers and merge inputs take away. With the
spare base's pool (70.7 um\ :sup:`2`) the six-lane spine holds 3,609 um\ :sup:`2`, which at 14.14% needs 64.23 um at
397.44 um of width. The height is rounded up to an even number of rows, as revision A's 176 rows are, so that the
north row's rows keep their phase: 238 rows, 64.26 um. Revision A's 47.52 um would hold the cells at 19.1%, so its
height does not fit. The spine grows to the north, and the south row stays where it is in revision A.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Figure
     - Derivation
     - Value
   * - die width
     - 3 x 119.232 (lanes) + 2 x 9.936 (channels) + 2 x 9.936 (end strips)
     - 397.44 um
   * - spine height
     - (3,538 x 2,233.8 / 2,233.7 + 70.7) / (0.1414 x 397.44) = 64.23 um, rounded up to 238 rows of 0.27 um
     - 64.26 um
   * - die height
     - 8.1 + 90.18 + 64.26 + 90.18 + 8.1
     - 260.82 um
   * - aspect ratio
     - 397.44 / 260.82, against 1.63:1 with revision A's spine
     - 1.52:1
   * - die area
     - 397.44 x 260.82 um, against revision A's 526.608 x 244.08 um (128,535 um\ :sup:`2`)
     - 103,660 um\ :sup:`2` (19.4% less)
   * - densest cut of the spine (estimate)
     - Lanes 1 and 4 straddle the middle, so a cut there meets four lanes' exposure (408) and quotes (196), the
       update bus (70), the broadcast (102), ECO 1's counts (99) and ring, reset and scan (30): 905 wires against
       2,345 tracks of M4 and M6 across 64.26 um
     - 39% of the tracks

The lane macros are placed from the lane list by query, as in revision A: the south row from west to east holds
lanes 0 to 2, and the north row from east to west lanes 3 to 5. The ring runs from the ring master to lane 0 in the
south-west, east along the south row, back west along the north row to lane 5 in the north-west, and to the master.
The west input and steering sit at the spine's west end, the accumulators and the broadcast at its center and the
merge at its east end. The placer puts them there from the netlist and the pins, and no script names a coordinate
for them.

Ring head
---------

With three columns a lane stands at the middle of each row, so there is no middle channel for the ring head. Its
ring_clk side frames the bytes of the ring pins, so it is fenced into the north strip above lane 4, at the middle
of the north edge: 60 um wide and 26 rows (7.02 um) high above the lanes' 1.08 um halo. The fence holds the whole
ring head, the ring_clk framing, both FIFOs with their clk sides and the synchronizers, so the core clock tree
reaches into the strip as it reaches revision A's channel. The head's 245 cells (90 um\ :sup:`2` in revision A's
placement) fill about 21% of the fence. The ring master is placed freely, and its cells gather in the spine under
lane 4 and in the strip beside the fence, since most of its nets run to the head. The clk side of the FIFOs
reaches the master within the cycle that any top register path has, and the crossings keep their one-period bound
(section Clocks, resets and modes).

Pins
----

The derivative keeps revision A's pin groups, order, layers and pitch. The pin plan ``flow/qse_top6.pins.def`` is
generated from revision A's final layout by ``make top6-pin-plan``.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Pins of the derivative
   * - west
     - as in revision A, at the same coordinates (offset 0 um), since the south row and the south edge of the spine
       stay where they are
   * - east
     - as in revision A, at the same heights (offset 0 um), on the east edge 129.168 um further west
   * - north
     - as in revision A, 64.8 um further west (six repeats of the top's 10.8 um straps, so that every pin meets the
       straps and tracks as in revision A) and 16.74 um higher, centred 0.216 um west of the middle of the edge
   * - south
     - none

The pins check compares the derivative against its plan (every pin exactly), and against revision A's west and
east pins (the same heights and layers, each on its own edge) and ring pins (the same order and pitch, one shift
for all).

Clock, scan, spares and power
-----------------------------

The clock plan is revision A's. A feeder on M6 and M7 carries the clock from the west pin to the middle of the
spine, where the core tree starts behind a root delay, and two buffers drive the lanes' ``clk`` pins, one for each
half of the die. A lane's ``clk`` pin lies 67.07 um from its west edge, so the middle column's pins are east of the
middle, and the west buffer drives two lanes and the east buffer four. The near and far pins of each buffer differ
by 129.17 um, as in revision A, and the pad cells in front of the lane pins bring them to one arrival. The feeder
is 64.6 um shorter than revision A's, so the root delay and the clock reference are measured again on the
derivative's own layout. The west port, east port and core registers of the top and the registers of each lane are
kept within 10 ps of the block's mean at both corners, and that mean is the derivative's clock reference, from
which its port budgets count (BENUE-QSE Integration Notes, section Six-lane derivative). The ring clock is built as
in revision A.

There are 16 scan chains on ``clk`` and one on ``ring_clk``, since the ports are those of the RTL. Twelve chains
each hold one lane chain (3,035 or 3,036 flops), which cannot be split. An equal share of the domain's flops is about
2,600, below a lane chain, so these chains take no top flops, and the top's flops are shared equally over the other
four, chains 3, 7, 11 and 15, about 1,260 each. Revision A's rule that no chain exceeds the mean by more than 5%
cannot hold with indivisible chains longer than the mean, so the derivative's rule is that the lane chains differ by
at most one flop and the four top chains lie within 5% of their own mean. The longest chain is then a lane chain,
3,036 flops or 30.4 us a load at 100 MHz (revision A 3,355 and 33.6 us), which no other split of the same chains
can shorten. Each chain is stitched in the clock tree's order, as in revision A. A chain that holds a lane alone
runs from its west pin to the lane's scan input and from the lane's scan output to its east pin, and the top's
repair buffers those wires and mends their hold in shift mode.

The spare pool has the spare base's kinds: 15 full and 4 logic clusters, 618 cells or 4.23% of the logic cells placed
before the tree, and no logic cell farther than 51.0 um (Manhattan) from a full cluster (runs/r37). Its share
matched the spare base's of release 1.8 (4.27%), but the base's three logic clusters of release 1.9 put the base at
4.90%, so the derivative's share now lies 0.67 points below it. Its reach is within the base's 52.0 um. One full
cluster stands in the ring head's strip, and one in each channel beside lane 4, where the ring's wires pass. The 118
repeaters on the scan ports' wires are left out of the reach, since they carry only shift data and follow the ports'
wires round the lanes. The 30 spare flops join the four chains that hold top flops. No spare cell is used.

The power grid is revision A's, laid on the smaller die. The top's static drop is held to 1.8% of the supply and,
with the lane's, to 3% per rail. The port budgets are the lock's, and the derivative's margins are measured on its
own layout against its own clock reference.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Target
     - Value
   * - sign-off of ``qse_top6``
     - SIGNOFF PASS with the limits of revision A
   * - channels and end strips
     - at most 10 um
   * - aspect ratio
     - 1.5:1 to 1.65:1 (the derivative's own, between the derived spine and revision A's)
   * - pins
     - 0 faults against the plan and against revision A
   * - group means of the clock
     - within 10 ps of the block's mean at SS and FF
   * - scan
     - lane chains within one flop, the four top chains within 5% of their mean, scan shift through every chain
   * - spare cells
     - the spare base's share of logic cells within 0.5 points, the farthest logic cell from a full cluster no
       farther than in the spare base, 0 used
   * - static IR drop per rail
     - top 1.8%, top and lane 3%
