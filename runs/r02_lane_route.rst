Lane clock tree, routing and sign-off
=====================================

The placed lane (16,295 synthesized cells, 5,534 flops, 97 clock gates, five memories) was taken through the clock
tree, global and detailed routing, fill, extraction and the hand-off views, and then through whole sign-off
runs. The first runs were on commit 30e5c8d with the quote FIFO's ``qt_urgent`` output, which the functional
constraints now list with the other quote outputs; the figures below are those of commit 6973605, which
narrowed the class broadcast to the 12 bits that the lanes read.

Clock tree
----------

The tree is planned with M5's resistance (``set_wire_rc -clock -layer M5``), bounded to 30 ps of skew, and built
from LVT buffers. A first tree that hung the memories' clock pins on the nearest leaf net clocked the quote
memory 80 ps after the flops around it, because each 25 fF clock pin loaded a leaf net sized for 30 flops. Each
memory now gets a buffer of its own at its clock pin, driven from the input of the nearest ungated leaf buffer,
so that it sits at the leaves' depth. One first attempt picked a leaf behind a clock gate for the quote memory,
which is why the leaf is now traced back to the port through buffers alone.

Hold into the memories dominates the hold repair: every memory input asks 50 ps, so 879 endpoints took 1,393
buffers (+2.0% of cell area). The scan enable already had a buffer tree from placement (one inverter pair
fanning out to 16 inverters and then to the flops), and it kept it.

The tree builder reported a latency of 208.8 to 221.9 ps at the registers, 13.1 ps of skew, a largest slew of
42.6 ps at a register and 12,112 um of clock wire. Its log lines, and the repair's count of hold buffers, are
quoted in the log excerpts in ``tools/`` (section Lane clock tree and hold repair).

Routing
-------

Global routing with the platform's 25% adjustment on M2 to M5 ended with 10 gcell edges over the adjusted
capacity and free tracks on all of them (tightest area about 102% beside the curve memory), so detailed routing
started from it directly and closed with no violation. ASAP7's technology LEF has no
antenna rules, and ``check_antennas`` found nothing.

Power grid
----------

The first sign-off run read 1.16% of drop on VDD against the lane's 1.2%, all of it at the fee memory, which
sign-off feeds at one point in its middle over its M4 bars: the M5 straps at 5.4 um crossed it 3.4 um and 2.0 um
from that point. At a pitch of 2.7 um the drop fell to 0.64% (VDD) and 0.67% (VSS).

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Cell area (um2)
     - Other
   * - placement (ideal clock)
     - +45.3
     - 0
     - -4.2
     - 6,271 with memories
     -
   * - clock tree
     - +35.6
     - 0
     - +10.0
     - 6,472 with memories
     - skew 13.1 ps
   * - global route
     - +30.6
     - 0
     - +10.2
     - 6,520
     - overflow 0, 10 edges over the adjusted capacity
   * - routed, own extraction
     - +37.9
     - 0
     - +9.8
     - 6,520
     - 0 router violations
   * - sign-off (SS / FF)
     - +43.6
     - 0
     - +10.0
     - 3,580 without memories
     - IR 0.67%, 34.0 mW, 0 DRC, latency 198 ps, skew 14.7 ps

On commit 30e5c8d sign-off ended OPEN on one item, ``structure:unread_input``: the lane never read
``cls_delta[3:0]``. With the narrower broadcast of commit 6973605 every check passed (SIGNOFF PASS), the DRC with
no marker outside the rules that stock blocks break (19,965 such markers, not judged). Memory timing rests on the
typical-only memory models, so the slacks are estimates.

Each stage takes seconds on 8 threads: clock tree 7 s, global route 5 s, detailed route 4 s, finishing with
extraction, GDS and picture 20 s, the three views 7 s. The whole sign-off run took about 10 minutes.
