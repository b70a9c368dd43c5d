===================
BENUE-QSE Interface
===================

This document specifies what is seen at the ports of ``qse_top`` and ``qse_lane`` and at the registers that the
ring reaches. The design and its cycle budget are described in BENUE-QSE Specification.


Top ports
=========

``LANES`` is 8 unless stated otherwise. The six-lane derivative ``qse_top6`` has the same ports and follows the
same rules with ``LANES`` = 6, and where a figure depends on the lane count both are given.

.. list-table::
   :header-rows: 1
   :widths: 14 6 7 12 61

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 250 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``prc_valid``
     - in
     - 1
     - ``clk``
     - west transaction valid, straight into a flop
   * - ``prc_data``
     - in
     - 128
     - ``clk``
     - west transaction, straight into flops
   * - ``prc_ready``
     - out
     - 1
     - ``clk``
     - west ready, straight from a flop
   * - ``gw_valid``
     - out
     - 1
     - ``clk``
     - quote valid, straight from a flop
   * - ``gw_data``
     - out
     - 112
     - ``clk``
     - quote, straight from flops
   * - ``gw_ready``
     - in
     - 1
     - ``clk``
     - gateway ready, straight into flops
   * - ``ring_in``
     - in
     - 8
     - ``ring_clk``
     - ring bytes in
   * - ``ring_out``
     - out
     - 8
     - ``ring_clk``
     - ring bytes out, straight from flops
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     -
     - test mode, which holds every clock gate open while ``scan_en`` is high
   * - ``scan_in``
     - in
     - 17
     -
     - scan chains 0 to 15 in the ``clk`` domain and chain 16 in the ``ring_clk`` domain. At eight lanes each
       ``clk`` chain holds one lane chain, and at six lanes twelve hold one lane chain each and four the top's flops.
   * - ``scan_out``
     - out
     - 17
     -
     - scan chain outputs, tied to 0 in the RTL and connected when the flow stitches the chains
   * - ``mon_first``
     - out
     - 1
     - ``clk``
     - first requote of a class after its broadcast left the compare stage, straight from a flop (section Monitor)
   * - ``mon_class``
     - out
     - 5
     - ``clk``
     - class of that requote, 0 while ``mon_first`` is low, straight from flops
   * - ``mon_last``
     - out
     - 1
     - ``clk``
     - last strike of a pass left the compare stage, straight from a flop


West transactions
=================

A transaction is transferred in a cycle in which ``prc_valid`` and ``prc_ready`` are both high. That cycle is
cycle 0 for every latency. The engine places no rule on ``prc_valid`` or ``prc_data`` in other cycles.

.. list-table:: ``prc_data[127:0]``
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - 127:126
     - op: 0 theo update, 1 fill, 2 and 3 reserved (refused)
   * - 125:114
     - strike, unsigned, global strike number
   * - 113:109
     - class (theo update only)
   * - 108:80
     - reserved, ignored
   * - 79:64
     - theo, unsigned 16, price units (theo update only)
   * - 63:48
     - delta, signed 16 (theo update only)
   * - 47:32
     - vega, signed 16 (theo update only)
   * - 31:16
     - reserved, ignored
   * - 15:0
     - quantity, signed 16, positive when bought (fill only)

A transaction with op 2 or 3, or with a strike at or above 256 x ``LANES``, is refused. It completes its handshake,
is dropped, and increments the refused count (top register 1). It changes nothing else. Any other transaction
goes to lane strike mod ``LANES`` at local index strike div ``LANES``.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - ``LANES``
     - Strikes accepted
     - Lane
     - Local index
   * - 8
     - 0 to 2,047
     - strike mod 8, lanes 0 to 7
     - strike div 8
   * - 6
     - 0 to 1,535
     - strike mod 6, lanes 0 to 5
     - strike div 6

``prc_ready`` can fall in any cycle. It is low during ``rst_n`` and until every lane's walker has finished, and it
is also lowered so that every accepted transaction enters the spine register by cycle 8 (BENUE-QSE Specification,
section Requote scheduling and quote order). The rate that the port sustains depends on the mix of transactions
and is given in BENUE-QSE Specification, section Latency budget.

``prc_ready`` follows an exact rule, so it can be predicted in every cycle from the handshakes, the op and strike
fields of the accepted transactions and ``rst_n``. Below, cycle *c* begins at a rising edge of ``clk``, and a
transaction is accepted in the cycle of its handshake. Each accepted transaction is given a spine cycle, which is
the cycle in which it is held in the spine register, in the order of acceptance:

1. A transaction accepted in cycle *h* is placed no earlier than cycle *h* + 2 and no earlier than one cycle after
   the spine cycle of the transaction accepted before it.
2. A refused transaction takes that earliest cycle as its spine cycle, although it enters nothing.
3. Any other transaction enters in the first cycle *t* from that earliest cycle on for which no transaction entered
   in cycle *t* - 9, no transaction entered in cycle *t* - 8 if it is a theo update, and the transaction that
   entered in cycle *t* - 1, if any, is not a theo update to its lane (strike mod ``LANES``).

``prc_ready`` is high in cycle *c* + 1 exactly when all of the following hold:

* ``rst_n`` was high at each of the 260 rising edges that begin cycles *c* - 260 to *c* - 1.
* At most three transactions are counted. A transaction accepted in cycle *c* - 1 is counted, an earlier one is
  counted if its spine cycle is *c* + 1 or later, and one more is counted if ``prc_ready`` is high in cycle *c*.
* A theo update to the lane of the last transaction accepted before cycle *c* (any lane if there is none since the
  reset), accepted in cycle *c* + 1, would enter by cycle *c* + 9. If ``prc_ready`` is high in cycle *c*, a theo
  update to that lane accepted in cycle *c* is placed ahead of it and must enter by cycle *c* + 8.

The placements in the last condition follow steps 1 and 3 behind every transaction already accepted. The type of a
transaction is not known at the port before its handshake, and a theo update to the lane ahead needs the most
slots, so every accepted transaction enters the spine register by cycle 8. The first condition makes
``prc_ready`` low from the second cycle after a rising edge that finds ``rst_n`` low, and first high 261 cycles
after the first rising edge that finds ``rst_n`` high again. That time covers the reset synchronizer, the lanes'
reset register and the walker's 256 cycles, and it holds for every ``rst_n`` pulse of at least the minimum length
given in section Resets.


East quotes
===========

A quote is transferred in a cycle in which ``gw_valid`` and ``gw_ready`` are both high. While ``gw_valid`` is high
and ``gw_ready`` low, ``gw_valid`` and ``gw_data`` hold. ``rst_n`` is the one exception, and clears ``gw_valid``.
``gw_data`` is defined only while ``gw_valid`` is high.

.. list-table:: ``gw_data[111:0]``
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - 111:100
     - strike, global number (local index x ``LANES`` + lane), below 2,048 at eight lanes and 1,536 at six, so
       bit 111 is always 0
   * - 99:95
     - class
   * - 94
     - first: 1 for the priority quote of a class broadcast, else 0
   * - 93:78
     - bid, unsigned 16
   * - 77:62
     - ask, unsigned 16
   * - 61:46
     - sequence number, the count of quotes transferred since ``rst_n``, wrapping at 16 bits (the first quote
       after reset carries 0)
   * - 45:0
     - reserved, driven 0


Monitor
=======

The monitor outputs show two events of the requote pipe's compare stage at the top's ports, so that every
simulation of the block, the netlists included, can time the requotes without reaching inside it. A requote whose
quote did not move never reaches ``gw_*``, and the distance from the compare stage to ``gw_valid`` depends on the
queues, so the figures are read here instead. Each event is registered once in the lane and once at the top's east
edge, and appears at the top's ports exactly 2 cycles after the cycle in which its strike was in the compare stage.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Port
     - Event in the compare stage two cycles earlier
   * - ``mon_first``
     - In the head lane of a class, the first requote of the class after a broadcast. This is the preempting strike
       of the broadcast. If the head lane had no free priority slot in B + 1, it is the pass's requote of the class's
       first strike that follows the broadcast, which reads the class exposure of that broadcast or a newer one.
       The quote need not have moved.
   * - ``mon_class``
     - The class of that requote while ``mon_first`` is high, else 0.
   * - ``mon_last``
     - The last strike of a pass, in any lane. Passes that end in the same cycle in several lanes give one pulse.

Every broadcast of a class with a usable range in its head lane gives one ``mon_first``, except that broadcasts
which find no priority slot can share one, if a later broadcast arrives before the pass has requoted the first
strike. A class with no head lane gives none. ``mon_first`` comes from one lane at a time while the head lanes find
free priority slots. A pass's first-strike requote after a broadcast without a slot can leave the compare stage in
the same cycle as another lane's requote, and ``mon_class`` is then the OR of both classes. Such a cycle is not
an error, and the design does not flag it.

A moved first quote that leaves the compare stage in cycle *C* is transferred at the east port no earlier than
*C* + 5, and by the bound of BENUE-QSE Specification, section Latency budget. Each first quote at the east port
therefore has a ``mon_first`` of its own class at least 3 cycles earlier.


Exposure and quote arithmetic
=============================

The model must match this arithmetic bit for bit.

Stored state
------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Memory
     - Layout
   * - ``u_theo_ram``
     - one 64-bit row per local index: [63:48] theo (unsigned 16), [47:32] delta (signed 16), [31:16] vega
       (signed 16), [15:11] class, [10:0] 0
   * - ``u_pos_rf``
     - signed 32-bit position, two strikes per word: word index[7:1], even index in [31:0], odd index in [63:32]
   * - ``u_quote_rf``
     - last quote {bid[31:16], ask[15:0]}, packed like the positions. The invalid quote {16'hFFFF, 16'h0000} is
       never computed.

Exposure change
---------------

R is the strike's theo row and P its position, both as they stand before the transaction.

::

   fill, quantity q
     dD    = q * R.delta                    exact, sign-extended to 48 bits
     dV    = q * R.vega
     class = R.class
     P'    = sat32(P + q)                   clamped to [-2^31, 2^31 - 1]
     the theo row is unchanged

   theo update, class c, theo t, delta d, vega v
     dD    = P * (d - R.delta)              17-bit signed difference, product exact in 48 bits
     dV    = P * (v - R.vega)
     class = c
     R'    = {t, d, v, c, 11'b0}
     the position is unchanged

Every transaction that is not refused produces exactly one exposure change (class, dD, dV), also when it is zero,
and therefore one broadcast of its class. A strike's class is configuration. If a theo update moves a strike that
holds a position to another class, the exposure already counted stays in the old class. This is documented
behaviour and is not checked.

Class exposure
--------------

::

   D[c] = sat48(D[c] + dD)                  clamped to [-2^47, 2^47 - 1], 0 after rst_n
   V[c] = sat48(V[c] + dV)
   Ds   = sat16(D[c] >>> 16)                arithmetic shift first, then clamp to [-32768, 32767]
   Vs   = sat16(V[c] >>> 16)

The broadcast carries c, X = Ds >>> 4 (12 bits, the only part of Ds that a lane reads) and Vs. Every lane writes
them into entry c of its class exposure table (32 entries of X and Vs, 0 after ``rst_n``), whether or not the class
has a range in that lane.

Requote
-------

Local strike i is requoted for the scheduler's class c, not for the class in its theo row.

::

   e       = (i >= split[c]) ? 1 : 0        from the class range table
   T       = theo RAM[i].theo
   K       = curve RAM[2c + e]              256 bits, segment j (0..7) in K[32j+31:32j]
   b_j     = segment[31:20]                 breakpoint, signed 12
   base_j  = segment[19:10]                 signed 10
   slope_j = segment[9:0]                   signed 10
   F       = fee RAM[2c + e]                fee [27:22], w0 [21:16], w1 [15:10], band [9:4],
                                            tick_lo [3:2], tick_hi [1:0], all unsigned (ticks as log2)
   X       = Ds >>> 4                       signed 12, Ds from the lane's class exposure table
   k       = highest j in 1..7 with X >= b_j (signed), else 0
   offset  = X - b_k                        signed 13
   prod    = slope_k * offset               signed 23
   skew    = sat16((base_k <<< 4) + (prod >>> 6))
   A       = min(|Vs|, 32767)
   hw      = w0 + ((w1 * A) >> 10)          unsigned, at most 12 bits
   center  = T - skew                       signed 18
   bid_raw = center - hw - fee              signed 20
   ask_raw = center + hw + fee              signed 20
   tb      = (bid_raw >= band * 1024) ? tick_hi : tick_lo
   ta      = (ask_raw >= band * 1024) ? tick_hi : tick_lo
   bid_r   = bid_raw with its low tb bits cleared              rounds toward minus infinity
   ask_r   = (ask_raw + 2^ta - 1) with its low ta bits cleared  rounds toward plus infinity
   bid     = clamp(bid_r, 0, 65535)
   ask     = clamp(ask_r, 0, 65535)

The quote is moved if (bid, ask) differs from the newest last quote of the strike, which is the register file
entry or a newer quote of the strike still in the pipe. Only a moved quote is written to ``u_quote_rf`` and sent.
A moved quote of a preempting strike is never dropped. It removes the older quotes of its strike that wait in the
lane's FIFO, and these are not sent (BENUE-QSE Specification, section Requote scheduling and quote order).

The exposure that a strike uses is read at one fixed stage of the requote pipe, which the ports do not show. It is
the value that its class held in the cycle before the strike issued. A moved quote then waits for the east port
while quotes are queued ahead of it, so no bound counted back from its transfer holds while quotes queue. A quote
transferred in cycle *T* equals the model's result for an exposure value that its class held in a cycle from
*E* - 9 to *T*, where *E* is the last cycle before *T* in which no moved quote that had left the compare stage
waited to be sent. Its strike issued in *E* - 8 or later. Cycles with ``gw_ready`` low count like any other. In
addition:

* The quotes of a strike use the exposure values of their class in the order in which the class held them.
* Once traffic stops and the engine is idle, the last quote sent for every strike of every configured class equals
  the model's result with the final exposure.
* A quote with first = 0 never repeats the previous quote sent for its strike since the last ``rst_n``. A quote
  with first = 1 can repeat it, because a removed FIFO entry had already written its quote to ``u_quote_rf``.


Ring
====

Frames
------

``ring_in`` and ``ring_out`` carry one byte per ``ring_clk`` cycle. A byte whose op field is 0 is an idle byte,
and 0x00 is sent between frames. A frame is a header byte, an address byte and N data bytes in consecutive cycles,
with data bytes most significant first. The risk gate leaves at least five idle bytes after every frame.

.. list-table:: Header byte
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - 7:6
     - op: 1 write, 2 read, 3 reserved. Op 0 marks an idle byte.
   * - 5:4
     - target
   * - 3:0
     - node: 0 to ``LANES`` - 1 a lane (0 to 7, or 0 to 5 at six lanes), 8 the top, 15 every lane (writes only)

.. list-table:: Targets
   :header-rows: 1
   :widths: 10 16 8 28 38

   * - Target
     - Name
     - N
     - Address
     - Data
   * - 0
     - curve row
     - 32
     - row 0 to 63 (class x 2 + expiry)
     - the 256-bit row, segment 7 first
   * - 1
     - fee row
     - 4
     - row 0 to 63 (class x 2 + expiry)
     - {4'b0, fee row[27:0]}. Bits 31 to 28 are ignored on a write and read back as 0.
   * - 2
     - class range
     - 4
     - class 0 to 31
     - {6'b0, head, valid, first, split, last}
   * - 3
     - status register
     - 4
     - register number
     - 32-bit register

Outside a frame, a byte with op 1, 2 or 3 starts a frame only if the byte before it had op 0 or 3. The frame then
has the fixed length of its target, 34 bytes for target 0 and 6 for the others. A frame with op 3 is dropped
whole, so it is neither forwarded nor echoed. After both reset pins have risen, the first ``ring_in`` byte that can
count is the one sampled at the second ``ring_clk`` edge.

Every other frame comes back on ``ring_out`` in order, after passing every lane, and is sent there in consecutive
cycles. A write returns unchanged as its acknowledgement. A read returns with its data bytes replaced by the data of
the addressed node. A frame addressed to a node that does not exist, to a target or register number that the node
does not serve, or to a row or class beyond the table, returns unchanged and changes nothing. A read with node 15
returns unchanged. A write to a read-only register changes nothing. A write with node 15 is done by every lane and
returns once.

A lane takes a write to targets 0 to 2 with node equal to its ``lane_id`` or 15, and a read of targets 0 to 3 with
node equal to its ``lane_id``. A write to its target 3 changes nothing and is echoed. An address of row 64 or
above, class 32 or above, or a register other than 0 passes the frame on unchanged.

A class range entry is used only if it is valid and first <= last. The risk gate must also keep
first <= split <= last + 1, because the engine does not check it. The head bit (data bit 25) is set in exactly
one lane per class, the lane that holds the class's lowest strike, and only that lane sends the first quote of the
class. A class whose entries all have head 0 is requoted by its passes alone and sends no first quote. Bits 31 to
26 are ignored on a write and read back as 0. The class range of a lane and the class field
that theo updates write into the strikes of that lane must agree, since the range decides which strikes are
requoted and the row decides where exposure is booked. A table write starts no requote, so the risk gate writes the
tables of a class before its traffic, or follows a change with an update of the class.

Registers
---------

The top registers are node 8, target 3. In the base part node 8 serves registers 0x00 to 0x02 and 0x80 to 0xFF.
ECO 1 adds the reconciliation counts, registers 0x03 to 0x05, and ECO 2, which is made on top of ECO 1, adds the
east quote hold, register 0x06. Frames to the registers that the part does not serve (0x03 to 0x7F in the base
part, 0x06 to 0x7F with ECO 1 and 0x07 to 0x7F with ECO 2) and to targets 0 to 2 of node 8 return unchanged.
Register 0 tells the parts apart by its version field.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Register
     - Access
     - Content
   * - 0x00
     - read
     - {8'd0, ``LANES``\ [7:0], version}, where version is 16'h0001 in the base part, 16'h0002 with ECO 1 and
       16'h0003 with ECO 2. With ECO 2 it reads {8'd0, 8'd8, 16'h0003} at eight lanes and {8'd0, 8'd6, 16'h0003}
       in ``qse_top6``.
   * - 0x01
     - read, write clears
     - {16'd0, refused count}
   * - 0x02
     - read
     - {31'd0, ready}, where ready is 1 once the walker has finished in every lane
   * - 0x03
     - read, write clears
     - fill count, 32 bits (ECO 1)
   * - 0x04
     - read, write clears
     - theo update count, 32 bits (ECO 1)
   * - 0x05
     - read, write clears
     - quote count, 32 bits (ECO 1)
   * - 0x06
     - read, write
     - {30'd0, quiet, hold} (ECO 2). A write sets hold to data bit 0 and ignores bits 31 to 1. quiet reads 1 while
       hold is set and ``gw_valid`` is low. Both are 0 after ``rst_n``. The cycles are given in section Quote hold.
   * - 0x80 + 4c
     - read
     - D[c][47:16] of the snapshot that the read takes
   * - 0x81 + 4c
     - read
     - {D_snap[15:0], V_snap[47:32]}
   * - 0x82 + 4c
     - read
     - V_snap[31:0]
   * - 0x83 + 4c
     - read
     - {27'd0, c}

The refused count saturates at 16'hFFFF. A read returns the count as it stands when the frame's address byte
returns to the master. A write with any data clears it when the frame's last data byte returns to the master, and
the clear wins over a refusal in the same cycle. The exact cycles are given in section Counts.

The snapshot is one pair of registers (D_snap and V_snap) shared by all classes and cleared by ``rst_n``. A read of
0x80 + 4c copies D[c] and V[c] into it in the first cycle from *A* + 2 on (*A* as in section Counts) in which no
exposure change reaches the accumulator. Registers 0x81 + 4c and 0x82 + 4c return the snapshot of the most
recent 0x80 + 4c read of any class, or zeros if there has been none since ``rst_n``. A full 96-bit reading of
class c therefore reads 0x80 + 4c first.

Each lane has targets 0, 1 and 2 for read and write, and one status register.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Register
     - Access
     - Content
   * - 0x00
     - read
     - {29'd0, ``lane_id``}

Counts
------

The counts let the risk gate reconcile its own records with what the engine did. The fill count (0x03) counts the
west transactions with op 1 that are not refused, and the theo update count (0x04) those with op 0 that are not
refused. Every other accepted transaction is refused and counted in 0x01. The quote count (0x05) counts the quotes
transferred at the east port. The refused count has 16 bits and saturates at 16'hFFFF, and the three others have
32 bits and saturate at 32'hFFFFFFFF. A saturated count holds until it is cleared. A read returns the count as it
stands when the frame's address byte returns to the master, and its four data bytes carry that one value. A write
with any data clears the register written when the frame's last data byte returns to the master.

Every transaction accepted at the west port adds one to exactly one of 0x01, 0x03 and 0x04, unless that count is
saturated, is cleared at the edge that would count it, or is reset by ``rst_n`` before that edge. A refused
transaction never enters the spine register, so it counts in 0x01 alone, and a transaction that enters it counts in
0x03 or 0x04 alone. The steering takes a transaction from its head in the
cycle before its spine cycle, so a transaction accepted in cycle *h* leaves the head by cycle *h* + 7, since its
spine cycle is at most *h* + 8 (section West transactions). The quote count sees every transfer at the east port.

The table gives the cycles, all in ``clk``. *S* is the spine cycle of a transaction (section West transactions,
including the spine cycle that a refused transaction takes), and *Q* the cycle of a transfer at the east port.
*A* is the cycle in which the master's return register holds a frame's address byte, and *L* the cycle in which it
holds the frame's last data byte. At the nominal clocks *A* begins 15 to 16 ``clk`` cycles after the ``ring_clk``
edge that samples the address byte on ``ring_in``, and in a frame of four data bytes *L* begins 27 to 28 cycles
after the edge that samples its last data byte (14 to 15 and 26 to 27 at seven lanes, 13 to 14 and 25 to 26 at
six). A read returns the value that the count held in cycle *A*. A write clears the count at the edge that ends
*L* + 1.

.. list-table::
   :header-rows: 1
   :widths: 10 20 18 16 18 18

   * - Register
     - Event
     - Counted at the edge that ends
     - In a read with
     - Lost by a clear with
     - Counted after a clear with
   * - 0x01
     - refused transaction
     - *S* - 1
     - *A* >= *S*
     - *S* = *L* + 2
     - *S* >= *L* + 3
   * - 0x03, 0x04
     - fill, theo update
     - *S*
     - *A* >= *S* + 1
     - *S* = *L* + 1
     - *S* >= *L* + 2
   * - 0x05
     - quote transferred in *Q*
     - *Q* + 1
     - *A* >= *Q* + 2
     - *Q* = *L*
     - *Q* >= *L* + 1

With *S* between *h* + 2 and *h* + 8, a transaction accepted in cycle *h* is in every read of 0x01 with
*A* >= *h* + 8 and in no read with *A* <= *h* + 1, and in every read of 0x03 or 0x04 with *A* >= *h* + 9 and in
no read with *A* <= *h* + 2. An event that is lost by a clear is counted in no register. The two kinds of count
are taken from different points of the steering (the head for 0x01, the spine register for 0x03 and 0x04), so a
clear at one edge drops events of different spine cycles from the two kinds.

``rst_n`` clears all four counts. They are 0 from the second cycle after a rising edge that finds ``rst_n`` low,
the cycle from which ``prc_ready`` is low, and the events of transfers made before that cycle are lost with them.
From that cycle neither port transfers until after the reset, so the counts stay 0 until the first transfer that
follows it. ``ring_rst_n`` alone leaves the counts and their counting as they are. It stops every clear whose last data byte
returns while the ring head is in reset. A clear whose last data byte returned in the cycle before the ring head's
reset began still clears its count, at the edge that ends the reset's first cycle. The echo of that frame is cut,
so the risk gate resends it, and the second clear also drops the events counted since the first.

Inside the block
----------------

Inside the block the ring runs on ``clk`` from the ring master in the ring head through lane 0 to lane
``LANES`` - 1 (lane 7, or lane 5 at six lanes) and back to the master. Each node registers the ring, so every node
adds one cycle.

.. list-table:: Lane ring symbol ``{ctl[1:0], byte[7:0]}``
   :header-rows: 1
   :widths: 14 86

   * - ctl
     - Meaning
   * - 0
     - idle
   * - 1
     - header byte, start of a frame
   * - 2
     - body byte (address or data)
   * - 3
     - abort

On the ``ring_clk`` side the ring head frames ``ring_in`` and writes each frame byte with a start flag into an
asynchronous FIFO of depth 8 toward ``clk``. The master injects at most one symbol every four ``clk`` cycles and
leaves at least 16 cycles between a frame's address byte and its first data byte. A node thus has time for its
memory read even behind nine broadcasts in a row. Returning bytes go into the return FIFO, a second
asynchronous FIFO of depth 8 toward ``ring_clk``, and the master replaces the data of top register reads on the
way. The master injects only while the level of the return FIFO plus the bytes in flight is at most 7. The
``ring_clk`` side starts a frame on ``ring_out`` when its header is at the head of the return FIFO and at least
four of its bytes, or all of them, are buffered.

A node's access to the curve or fee RAM takes the first cycle in which the lane's class input register holds no
broadcast, that is a cycle after one with ``cls_valid`` low at the lane pins. A
header or an abort that reaches a node before the last data byte of a frame makes the node drop that partial frame.
A write frame that was complete is still written after an abort.

After any reset of the ring head, ``rst_n`` alone included, the master sends one abort symbol around the lane ring
before any frame, once the lane reset has been released for two cycles. Each node drops a partial frame on the
abort and passes the abort on. The master drops every returning byte until its abort has come back.


Quote hold
----------

The quote hold lets the risk gate pause the engine's quotes at the east port, during an exchange halt for example,
without taking ``gw_ready`` from the gateway. Inside the engine the hold acts as ``gw_ready`` held low. The west
port, the accumulators, the requotes and the quote merge go on as behind a stalled east port, and the one
difference is that no quote is offered that was not offered before the hold took effect. When the hold is
cleared, the waiting quotes leave in the order and with the content that the same cycles of ``gw_ready`` low would
have given them.

*L* is the cycle in which the master's return register holds the last data byte of a write to register 0x06, and
*A* the cycle in which it holds the address byte of a read of it, as in section Counts. A write loads hold with
data bit 0 at the edge that ends *L*, so the new value holds from cycle *L* + 1. Only a write frame with node 8,
target 3 and address 0x06 changes hold. A read returns hold and quiet as they stand in cycle *A*. Frames return in
order, and the address byte of a frame returns at least 8 cycles after the last data byte of the frame before it,
so a read that follows a write sees the written value.

Setting the hold
~~~~~~~~~~~~~~~~

The hold takes effect from cycle *L* + 1, the first cycle in which it reads 1. A quote that is offered in that
cycle counts as offered before the hold, and this includes a quote loaded into the east output register at the
edge that ends *L*. Such a quote keeps ``gw_valid`` and ``gw_data`` until it is transferred, as section East quotes
requires, and is not offered again.

In a cycle *c* in which hold is set, the engine offers no new quote: ``gw_valid`` is high in cycle *c* + 1 only if
it was high in cycle *c* and ``gw_ready`` was low. While the hold stays set, at most one quote, the one offered in
cycle *L* + 1, is transferred from that cycle on.

The merge keeps moving the head of its two east entries into the east output register whenever that register is
empty, exactly as with ``gw_ready`` low. A quote that reaches the register while the hold is set is held there with
``gw_valid`` low. It has its sequence number and content, and no quote is lost or sent twice. The lanes queue their
quotes behind the full register and entries as behind a stalled port (section Concurrent requests).

A read with quiet = 1 shows that no quote is offered in cycle *A* and that none will be until the hold is cleared,
so the gateway has every quote that the engine offered. A read with hold = 1 and quiet = 0 shows a quote still
offered in cycle *A*, which waits for ``gw_ready``.

Clearing the hold
~~~~~~~~~~~~~~~~~

A write that clears hold at the edge that ends *L* releases the port from cycle *L* + 1. A quote held in the output
register is offered from cycle *L* + 2, whatever ``gw_ready`` is in cycle *L* + 1, and then waits for ``gw_ready``
as any quote does. In cycle *L* + 1 ``gw_valid`` is still low, so that cycle counts as a cycle with ``gw_ready`` low.
A quote that was offered before the hold and is still offered can be transferred in cycle *L* + 1, as after a
stall.

The order and content of the quotes after the release are those of the same cycles of ``gw_ready`` low, where
``gw_ready`` is taken as low in every cycle with hold set, and also in cycle *L* + 1 of the clearing write if
``gw_valid`` is low in it. The one case that differs is a quote offered before the hold and transferred while the
hold is set, which ``gw_ready`` low would have kept in the output register. The merge then loads the next quote
earlier than behind the stall, so later quotes can leave in another order and, as the lanes then requote in other
cycles too, with other content. The rules of section Exposure and quote arithmetic and of BENUE-QSE Specification,
section Requote scheduling and quote order, hold in every case.

Timing rules
~~~~~~~~~~~~

The latency figures of BENUE-QSE Specification, section Latency budget, are stated for cycles without the hold. In
the bound *C* + 5 + *n* + *s* of that section, every cycle with hold set counts in *s* as a cycle with ``gw_ready``
low, and so does the first cycle after a hold when ``gw_valid`` is low in it. In the rule of section Exposure and
quote arithmetic those cycles count like any other, and a quote held in the output register waits to be sent.

Resets
~~~~~~

``rst_n`` clears hold from the second cycle after a rising edge that finds ``rst_n`` low, as it clears the counts,
so quotes flow after every core reset. A quote held in the output register is dropped with the merge's other
contents, and a write cut by ``rst_n`` has no effect after it. ``ring_rst_n`` alone leaves hold and its effect at
the east port as they are. It stops a write whose last data byte returns to the master while the ring head is in
reset, and a write whose echo it cuts may have taken effect, so the risk gate resends that write or reads 0x06.


Lane ports
==========

All signal pins of ``qse_lane`` lie on its spine-facing edge. Every output comes from a flop. The cycle of each
event at these pins is given in BENUE-QSE Specification, section Latency budget.

.. list-table::
   :header-rows: 1
   :widths: 16 6 7 71

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous active-low reset from a spine flop, in the same cycle in every lane
   * - ``lane_id``
     - in
     - 3
     - lane number, 0 to ``LANES`` - 1, tied at the top
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - test mode
   * - ``scan_in``
     - in
     - 2
     - two scan chains
   * - ``scan_out``
     - out
     - 2
     - two scan chains, tied to 0 in the RTL
   * - ``upd_valid``
     - in
     - 1
     - transaction for this lane, with no ready (the steering spaces transactions)
   * - ``upd_theo``
     - in
     - 1
     - 1 for a theo update, 0 for a fill
   * - ``upd_index``
     - in
     - 8
     - local index
   * - ``upd_data``
     - in
     - 53
     - theo update {class[52:48], theo[47:32], delta[31:16], vega[15:0]}, or fill quantity in [15:0] with the
       rest 0
   * - ``exp_valid``
     - out
     - 1
     - exposure change, exactly ``LAT_EXP`` = 6 cycles after ``upd_valid`` for every transaction
   * - ``exp_class``
     - out
     - 5
     - class of the change
   * - ``exp_delta``
     - out
     - 48
     - dD
   * - ``exp_vega``
     - out
     - 48
     - dV
   * - ``cls_valid``
     - in
     - 1
     - class broadcast
   * - ``cls_class``
     - in
     - 5
     - class
   * - ``cls_delta``
     - in
     - 12
     - Ds >>> 4, the part of Ds that segment select reads
   * - ``cls_vega``
     - in
     - 16
     - Vs
   * - ``qt_valid``
     - out
     - 1
     - quote offered
   * - ``qt_first``
     - out
     - 1
     - the offered quote comes from the priority queue
   * - ``qt_index``
     - out
     - 8
     - local index
   * - ``qt_class``
     - out
     - 5
     - class
   * - ``qt_bid``
     - out
     - 16
     - bid
   * - ``qt_ask``
     - out
     - 16
     - ask
   * - ``qt_ready``
     - in
     - 1
     - the quote leaves the lane in a cycle with ``qt_valid`` and ``qt_ready`` high
   * - ``qt_urgent``
     - out
     - 1
     - high while the priority queue holds a quote
   * - ``mon_first``
     - out
     - 1
     - in the class's head lane, the first requote of the class after its broadcast left the compare stage in the
       previous cycle
   * - ``mon_class``
     - out
     - 5
     - class of that requote, 0 while ``mon_first`` is low
   * - ``mon_last``
     - out
     - 1
     - the last strike of a pass left the compare stage in the previous cycle
   * - ``rn_in``
     - in
     - 10
     - lane ring symbol in
   * - ``rn_out``
     - out
     - 10
     - lane ring symbol out
   * - ``lane_rdy``
     - out
     - 1
     - 1 once the walker has finished after reset

The preempting strike of a broadcast issues one cycle after ``cls_valid`` at the lane pins, in the class's head
lane, and reads the memories one cycle later. In the other lanes a pass of the class that starts with the broadcast
issues its first strike in the same cycle. The memory access schedule of the lane is given in BENUE-QSE
Specification, section Latency budget.


Concurrent requests
===================

The table gives the outcome wherever two requests can meet on one strike, class, memory port or FIFO. The
scheduling rules that it refers to are those of BENUE-QSE Specification, section Requote scheduling and quote order.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - two transactions on one strike in consecutive cycles
     - Each sees the full effect of the one before it. A second fill reads the position that the first wrote
       (forwarded), and a theo update after a fill multiplies the position after the fill. The two exposure changes
       reach the accumulator in the same order, one cycle apart.
   * - theo update, then a transaction for the same lane
     - The steering holds the second transaction for one cycle. On the same strike it reads the new row, so a fill
       uses the new delta and vega and is booked to the new class.
   * - a transaction whose theo RAM access would meet a reserved preempting read
     - The steering holds it, and every later transaction with it, until its access falls in a free cycle.
       ``prc_ready`` may fall. No transaction is lost.
   * - refused transaction at the steering head
     - It takes the head for one cycle and is never held.
   * - preempting read against an update access in one lane
     - Cannot happen, because the steering reserves the slot of every preempting read.
   * - two exposure changes of one class in consecutive cycles
     - The accumulator adds both in order, and two broadcasts follow one cycle apart, each with the running total.
   * - broadcast for a class whose pass is in progress
     - The head lane issues the first strike at once. The pass keeps its end, and the class becomes pending again,
       except for a class with one strike in the head lane, which that strike requotes in full. Strikes of the pass
       that read the exposure after the table entry is written use the new value.
   * - broadcast for a class that is pending but has no pass in progress
     - The head lane issues the first strike at once, and the class stays pending for one pass. A class with one
       strike in the head lane is no longer pending there, since that strike requotes it in full.
   * - broadcast with no pass in progress and no class pending
     - The pass of the class starts at once. The head lane issues the preempting strike and continues the pass
       from the second strike. Every other lane issues the pass's first strike in the same cycle.
   * - pass of a class whose preempting strike saw the newest exposure
     - The pass starts from the second strike, because the first strike's quote is already current. A broadcast
       of the class that issued no preempting strike, or a write of its range, makes the pass start from the
       first strike again.
   * - broadcast for a class with no usable range in the lane
     - The lane writes its class exposure table and issues nothing.
   * - broadcast while the head lane's nine priority slots are taken
     - No preempting strike issues. The class is pending, or its pass starts, as for any broadcast, and the pass
       sends the class's first strike with first = 0. A moved first quote is never dropped.
   * - moved first quote kept while older quotes of the same strike wait in the FIFO
     - One cycle later those entries are removed. Each is skipped without a transfer when it reaches the head of
       the FIFO and returns its credit then. The first quote may equal the quote sent for the strike before the
       removed entries.
   * - pass strike and preempting strike of one strike in the pipe together
     - Each compares with the newest quote ahead of it. No quote of the strike leaves after a newer one.
   * - two or more lanes with a first quote at the head of their spine buffers
     - The merge sends one of them, chosen round-robin among those lanes. The others keep their entries.
   * - first quote in one lane, queued quotes in others
     - A first quote at the head of its lane's spine buffer is sent first. A lane whose priority queue, output
       register or spine buffer holds a first quote is served ahead of lanes that hold none, so the quotes queued
       ahead of its first quote leave first.
   * - ring access to the curve or fee RAM against a pass strike
     - The ring access takes the memory cycle, and the pass strike issues in a later free cycle.
   * - ring access to the curve or fee RAM in a cycle in which the class input register holds a broadcast
     - The ring access waits for the first cycle in which the class input register holds none.
   * - ring write to a curve, fee or class range entry of a class that is being requoted
     - The order is free. A strike uses the old or the new content. A pass keeps the first, split and last that the
       class range held when it started, and reads the curve and fee rows for each strike, so a new range takes
       effect from the class's first pass that starts after the write. A table write starts no requote, so a class
       reflects the new content after its next broadcast.
   * - two ring frames
     - They are served one after the other in order. A read after a write of the same entry returns the written
       data.
   * - abort reaching a node during a frame
     - A partial frame is dropped. A write frame that was already complete is still written.
   * - class exposure read (0x80 + 4c) while changes of class c reach the accumulator
     - The snapshot is taken in the first cycle from *A* + 2 on (section Counts) without a change at the
       accumulator, so it contains every change added before that cycle.
   * - refused transaction in the cycle in which a ring write clears the refused count
     - The clear wins, and the count is 0 afterwards.
   * - fill or theo update with spine cycle *L* + 1, or a quote transferred in cycle *L*, where *L* is the cycle
       in which a ring write clearing its count returns its last data byte to the master
     - The clear wins, and the count is 0 afterwards. The event is counted in no register.
   * - event counted at the edge that ends cycle *A*, in which a read of its count returns its address byte to the
       master
     - The read returns the count without the event, and the next read includes it.
   * - read and clear of the counts in one cycle
     - Cannot happen. Frames return in order, and the address byte of a frame returns at least 8 cycles after the
       last data byte of the frame before it, while a clear takes effect one cycle after that byte.
   * - refused transaction, fill or theo update and quote transfer counted at one edge
     - The counts are independent, and each counts its own event.
   * - event at a count that holds its largest value
     - The count stays saturated and the event is lost. A clear at the same edge wins and gives 0.
   * - walker and ring accesses
     - They are independent, because the walker does not use the curve, fee or class range tables.
   * - ``gw_ready`` low while a quote is offered
     - The quote holds. Pass strikes stop when the FIFO credits run out. Preempting strikes stop when the nine
       priority slots are taken, and their classes are then served by their passes.
   * - ring frame arriving during a reset
     - Its bytes are dropped and it returns no echo.
   * - quote transferred in cycle *L* + 1 of a write that sets the hold
     - It is the quote offered in cycle *L* + 1. The next quote is loaded into the output register and held there,
       with ``gw_valid`` low, until the hold is cleared.
   * - quote transferred in cycle *L* of a write that sets the hold
     - The next quote, if any, is loaded at the edge that ends *L*, so it is offered in cycle *L* + 1 and holds
       until its own transfer. None follows it until the hold is cleared.
   * - read of 0x06 whose cycle *A* is the cycle of a transfer under the hold
     - quiet reads 0, because ``gw_valid`` is still high in that cycle. A read with *A* one cycle later reads 1.
   * - write that clears the hold while a quote is held
     - The held quote is offered in cycle *L* + 2, whatever ``gw_ready`` is in cycle *L* + 1, and holds until
       ``gw_ready`` is high.
   * - write that clears the hold while a quote offered before the hold is still offered
     - The quote is transferred in the first cycle from *L* + 1 on with ``gw_ready`` high.


Resets
======

``rst_n`` resets the whole ``clk`` domain. ``ring_rst_n`` resets only the ring head and, through the abort, the
partial frames in the lane ring. Either reset clears both pointers of both FIFOs in the ring head and holds both of
its sides idle until both resets have ended, each as synchronized into that side.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Reset
     - Minimum assertion
     - Reason
   * - ``rst_n``
     - 16 ``clk`` cycles and 4 ``ring_clk`` cycles
     - The two-stage synchronizer takes up to three ``clk`` cycles, the spine forwards the reset to the lanes
       through a register, and every flop must then see at least one cycle of reset. The ring head's ``ring_clk``
       side must see the reset through its own synchronizer, which takes up to three ``ring_clk`` cycles, and hold
       it for one more. At the nominal clocks both parts are 16 ns. In shift mode both clocks run at 100 MHz, and
       the ``clk`` part decides.
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - The ``ring_clk`` synchronizer takes up to three cycles, and the ``ring_clk`` side must then be in reset for
       one cycle. The ``clk`` side sees the reset through its synchronizer within three ``clk`` cycles.
   * - both
     - each its own minimum
     - The ring head stays idle until both have ended, and the abort follows.

The gray-pointer synchronizers have no reset. Both sides stay idle until both resets have ended, so the cleared
pointers pass the synchronizers before either side moves.

.. list-table:: Ports during and after a reset
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Port
     - During ``rst_n``
     - After ``rst_n``
     - During ``ring_rst_n`` alone
     - After ``ring_rst_n`` alone
   * - ``prc_ready``
     - 0
     - 0 until every lane's walker has finished (256 cycles after the lanes leave reset), then as usual
     - unaffected
     - unaffected
   * - ``gw_valid``
     - 0, and quotes in flight are lost
     - 0 until the first quote, whose sequence number is 0
     - unaffected
     - unaffected
   * - ``mon_*``
     - 0 from the second cycle after a rising edge that finds ``rst_n`` low
     - 0 until the first requote
     - unaffected
     - unaffected
   * - ``ring_out``
     - 0x00, and a frame being sent is cut
     - 0x00 until the next echo
     - 0x00, and a frame being sent is cut
     - 0x00 until the next echo
   * - ``ring_in``
     - 0x00, ignored
     - 0x00 up to the first ``ring_clk`` edge
     - 0x00, ignored
     - 0x00 up to the first ``ring_clk`` edge
   * - quote hold (0x06)
     - cleared
     - 0 until written
     - kept, and still holds the east port
     - kept

The sender must keep ``ring_in`` at 0x00 while either reset is asserted and up to the first ``ring_clk`` edge
after the later of the two ends. A header sampled at the second edge or later starts a frame, so the first access
can follow a reset at once. A frame that starts earlier is not accepted, and its later bytes can be taken as a new
frame. An echo that a reset cuts on ``ring_out`` is followed
by idle bytes, and the risk gate discards every frame on ``ring_out`` during which it asserted a reset.

After ``rst_n`` every flop with a reset holds its reset value, and the walker clears the theo rows and positions and
invalidates the last quotes. The class exposure, the lane class exposure tables, the refused count, the reconciliation
counts, the snapshot and the sequence number are 0. No class is pending, no pass runs, every lane has 32 FIFO credits
and nine priority slots, and the round-robin pointers of the schedulers and of the merge start at class 0 and lane 0.
The class range entries read back 0, so no strike is requoted until the risk gate writes the class ranges again. The
curve and fee rows keep their contents. A frame in the lane ring is lost and returns no echo.

``ring_rst_n`` alone does not disturb the west and east ports or the requotes, and the lane tables and top
registers keep their contents, the quote hold of ECO 2 among them. A frame cut by a ring reset returns no echo. It may still have taken effect if all
its bytes had reached its node, so the risk gate resends it. Every ring access can be repeated without harm,
except that a repeated clear of a count also drops the events counted since the first.


Figures
=======

The testbench reads the figures at the top's ports. The monitor outputs (section Monitor) are the probe point for
the compare stage, and ``gw_*`` for the east port. The bench reaches nothing inside the block, so the same runs apply
to the RTL and to every netlist.

The workload run (``+test=workload``) prints the figures below. The other runs print no figure, but every run checks
the monitor outputs. A first quote transferred at the east port in cycle *T* needs a ``mon_first`` of its class of
its own with compare stage *C* at most *T* - 5, and it must leave by the east bound of BENUE-QSE Specification,
section Latency budget, where *C* is taken as the newest such ``mon_first``. The ``preempt`` run also matches every
``mon_first`` of its last phase with a waiting transaction, as the workload does. In that phase a class whose pass
waits behind another class's pass in a lane that is not its head lane must raise no ``mon_first`` there.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - Figure
     - Definition and method
     - Limit
   * - ``lanes``
     - ``LANES``, read from top register 0: 8, or 6 in ``qse_top6``
     -
   * - ``requote_span_cycles``
     - Cycles from a 256-strike class's first requote after a theo update (its preempting strike) to the last
       strike of its pass leaving the compare stage, both counted, with no other updates, whether or not the
       class's quotes move. It is read from the ``mon_first`` of the class to the last ``mon_last`` pulse, both 2
       cycles behind the compare stage. A lane holds ceil(256 / ``LANES``) strikes of the class, so the span is 32
       cycles at eight lanes and, while the lane's 32 FIFO credits last, 43 at six.
     - ``requote_span_cycles`` x ``LANES`` / 8 at most 32.4 (32 at eight lanes, 32.25 at six)
   * - ``fill_to_quote_cycles``
     - Worst case over the whole run, the full-rate phase included, of the cycles from cycle 0 of a transaction to
       the compare stage of the first requote of its class after its broadcast, taken from ``mon_first`` less 2
       cycles. Each ``mon_first`` answers the oldest accepted transaction of its class that is still waiting, if the
       class has a usable range in its head lane. A transaction whose class shows no ``mon_first`` within 28 cycles
       is a miss and fails the run, and so does a ``mon_first`` earlier than cycle 20 of its transaction or with
       no transaction waiting.
     - 28
   * - ``east_first_quote_cycles``
     - Worst case over the whole run of the cycles from cycle 0 of a transaction that moved the quote of its
       class's first strike to ``gw_valid`` of the first quote of the class that reflects it
     - the bound under load in BENUE-QSE Specification, section Latency budget

The workload consists of four parts:

* a span measurement on an idle engine,
* a transaction that moves every quote of a 256-strike class,
* 500 transactions over ten classes at random spacing with ``gw_ready`` high in 95% of cycles,
* 400 fills back to back over the same classes, which the west port accepts at its full sustained rate of 8 in 17
  cycles at either lane count.

On an idle engine with ``gw_ready`` high, a moved first quote is at the east port (``gw_valid``) by cycle 28.

Probe check
-----------

A separate check, ``tests/bench_probes.sh``, runs the same testbench with probes added (``tb/qse_probe.sv``,
``tb/qse_probe_check.sv``) in a few short runs (smoke, preempt, core reset and the workload). It is not part of the
sign-off runs, because the probes are bound into the design. They are bound to modules which every simulation keeps:
the lane (``qse_lane``, at its ports) and the memory macros. The lane's internal signals, the compare stage among
them, are never probed. A macro probe belongs to the lane whose instance path begins its own, and the two register
files are told apart by their instance names (``u_pos_rf``, ``u_quote_rf``).

.. list-table::
   :header-rows: 1
   :widths: 18 24 58

   * - Probe instance
     - Bound to
     - Signals sampled every cycle
   * - ``lane_probe``
     - ``qse_lane``
     - ``lane_id``, ``rst_n``, ``upd_valid``, ``upd_theo``, ``upd_index``, ``cls_*``, ``qt_*``, ``rn_in``
   * - ``memory_probe``
     - ``fakeram_256x64`` (``u_theo_ram``)
     - ``ce_in``, ``we_in``, ``addr_in``, ``rd_out``
   * - ``memory_probe``
     - ``fakeregfile_128x64`` (``u_pos_rf``, ``u_quote_rf``)
     - ``ren_in``, ``raddr_in``, ``wen_in``, ``waddr_in``, ``wdata_in``, ``wmask_in``
   * - ``memory_probe``
     - ``fakeram7_64x256`` (``u_curve_ram``), ``fakeram7_64x28`` (``u_fee_ram``)
     - ``ce_in``, ``we_in``, ``addr_in``

The probes check each macro enable in every cycle against the memory access schedule of BENUE-QSE Specification,
so an enable that is asserted when no access is due fails the run. A theo RAM read that is neither an update read
nor the walker is a requote read (cycle R at the macro pins). Its curve and fee reads are in the same cycle, its
quote file read in R + 6, and its quote file write in R + 8 if the quote moved. The probes price every requote read
from the theo row that the macro returns, the class exposure that reached the lane's ``cls_*`` pins by the issue
cycle R - 1 and the lane's curve and fee rows, and decide from the newest written quote whether the quote moved.
Every moved quote must later leave at the lane's ``qt_*`` port, a first quote with ``qt_first`` high, unless a newer
first quote of its strike removed it from the FIFO. In the workload run they also measure ``requote_span_cycles``
from the requote reads at the theo RAM pins and ``fill_to_quote_cycles`` from the first requote read of the class's
first strike after the broadcast, and the run fails if either differs from the monitor outputs. The check must
refuse each stuck-enable case in ``tests/cases/`` (``theo_ce_stuck.patch``, ``pos_ren_stuck.patch``,
``quote_ren_stuck.patch``) with ``--case``.
