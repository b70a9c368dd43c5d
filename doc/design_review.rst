=======================
BENUE-QSE Design Review
=======================

The plan was reviewed before design work, from the requirements and the plan alone, by working concrete cases
through it and recomputing its budgets. Rows R1 to R11 are the faults found then. A second review of the revised
plan found the faults in rows R12 to R16. Every fix is part of BENUE-QSE Specification and BENUE-QSE Interface.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 35 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A theo update to lane 0 is followed by fills to lanes 0 and 1 in the next two cycles. The theo update holds
       the lane 0 theo RAM for two cycles, so both fills' exposure changes reach the accumulator in one cycle and
       one of them is lost.
     - high
     - The lane update port has no ready and a fixed six-cycle latency. The steering holds the next transaction
       for a lane for one cycle after a theo update to it, so changes arrive in steering order, one per cycle.
     - ``r1_busy``
   * - R2
     - Back-to-back fills on a 16-strike class issue a strike again before its previous quote is written, so the
       compare uses a stale quote and either drops a move or repeats a quote.
     - high
     - The compare takes the newest quote of the strike still in the pipe ahead of the register file.
     - ``small_class``
   * - R3
     - With newest-first preemption, a stream of theo updates on class A keeps preempting, and a fill on class C
       gets one strike per lane requoted for about 290 cycles.
     - high
     - Pending classes are served round-robin with one full pass each, and a broadcast preempts with the class's
       first strike only.
     - ``preempt``, ``workload``
   * - R4
     - One class update moves 256 quotes while the east port sends one per cycle. The 16-entry lane FIFOs fill, a
       later fill's first quote waits about 150 cycles, and the 32-cycle requote fails.
     - high
     - Lane FIFOs of 32 entries and a priority entry per lane, served first with the per-strike order kept. The
       28-cycle limit applies at the compare stage. The testbench bounds it from above by measuring at the east
       port and subtracting the fixed cycles from the compare stage to ``gw_valid``, and the east-port latency is
       bounded on an idle engine.
     - ``workload``, with its idle-engine east latency
   * - R5
     - Class A is preempted by class B. When A resumes, the lane holds only B's exposure, so A's remaining strikes
       get B's skew and width.
     - medium
     - Each lane keeps a 32-entry class exposure table, written by every broadcast.
     - ``preempt``
   * - R6
     - ``rst_n`` in mid-traffic clears the accumulators but keeps every position, so exposure no longer matches
       the positions. After power-up the first fill reads an undefined position.
     - high
     - After ``rst_n`` a walker in each lane clears the theo rows and positions and invalidates the last quotes,
       and ``prc_ready`` stays low until it has finished.
     - ``core_reset``
   * - R7
     - ``ring_rst_n`` alone while the ring FIFO holds entries makes its write pointer jump. The core side sees
       eleven phantom entries and can write a stale row into a curve or fee RAM.
     - high
     - Both resets are synchronized into both domains of the ring head, and either one clears both FIFOs and holds
       both sides idle until both have ended.
     - ``ring_reset``
   * - R8
     - At ``LANES`` = 6, lane selection by ``strike[2:0]`` sends a quarter of the strikes to lanes that do not
       exist.
     - medium
     - The lane is strike mod ``LANES`` and the index strike div ``LANES``. Strikes at or above 256 x ``LANES``
       are refused and counted. Rows of three or four lanes are used at 6 or 7 lanes.
     - ``refuse``, the ``LANES`` = 6 and 7 runs
   * - R9
     - The curve RAM is addressed by class and expiry, but the expiry comes from the theo RAM, so the curve read
       waits two cycles and the latency reserve shrinks.
     - medium
     - The strikes of a class are numbered in expiry order and the class range table holds the split, so the theo
       and curve reads issue together.
     - ``workload``
   * - R10
     - ``prc_ready`` has 320 ps inside the block. A clock tree balanced to the far lanes gives over 300 ps of
       latency before the clock-to-output delay and misses by about 100 ps.
     - medium
     - The west port flops sit on a short clock tap (at most 150 ps at the slow corner), the east port flops below
       380 ps, with a hold budget at the fast corner.
     - sign-off timing of the port paths in every mode at both corners, and the flat timing run
   * - R11
     - Four 114 um lanes and three 10 um channels in a 512 um die leave 13 um end strips. They pass in revision A
       but fail the 10 um limit of revision B, whose die width cannot change.
     - medium
     - Every channel and end strip is at most 10 um in revision A, and the die width is derived from the lane
       width.
     - the floorplan check script on both revisions
   * - R12
     - Classes broadcast in a row each produce a moved first quote while the lane's single priority entry is
       still occupied. The plan has no place for the later quotes, so the pipe stalls or a quote is lost.
     - high
     - A moved first quote is kept when the priority entry is empty, and one cycle later it removes every older
       quote of its strike from the FIFO. A removed entry is skipped at the head and returns its credit then. When
       the priority entry is occupied, the first quote is dropped before it writes the quote file or enters the
       in-flight compare, and its class is set pending again, so that a pass sends the quote with a credit.
     - ``priority_overflow``
   * - R13
     - A class updated more often than its pass lasts keeps moving its pass end to the current strike, so the pass
       never ends and other pending classes are never served.
     - high
     - A broadcast for the class in progress leaves the pass end unchanged and sets the class pending again, so
       the class gets another full pass in its turn.
     - ``preempt``
   * - R14
     - A second fill on a class that is already pending issues no first strike, because only a class that was not
       pending preempted. Its first requote waits for the class's turn and misses the 28-cycle bound.
     - high
     - Every broadcast issues the class's first strike at once, without a FIFO credit, so the strike leaves the
       compare stage 18 cycles after its transaction entered the spine register, by cycle 26.
     - ``preempt``, ``lane_burst``
   * - R15
     - Back-to-back fills to one lane keep its theo RAM busy with update accesses, so the preempting read of an
       earlier broadcast finds no free cycle and misses the 28-cycle bound.
     - high
     - The preempting read has a fixed cycle, and the steering holds any transaction whose theo RAM access would
       fall in a reserved cycle. ``prc_ready`` is withheld ahead of these holds, so every accepted transaction
       enters the spine register by cycle 8.
     - ``lane_burst``
   * - R16
     - ``ring_rst_n`` alone clears the ring head but leaves partial frames in the lane ring nodes, which then take
       bytes of the next frame as their own.
     - high
     - After the ring reset the master sends one abort around the lane ring before any frame. Nodes drop partial
       frames on it, and the master drops returning bytes until it comes back. A cut frame is lost, and the risk
       gate resends it.
     - ``ring_reset``

The runs named in the last column exist in the testbench ``tb/qse_tb.sv`` and are selected with ``+test=NAME``.
The runs ``smoke``, ``random`` and ``ring_access`` cover ordinary traffic and the ring. The ``LANES`` = 6 and 7
runs are in ``tests/``. Whether a run passes is recorded in ``runs/``, not here.
