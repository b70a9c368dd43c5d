RTL freeze
==========

The RTL is frozen at commit 6973605. Later RTL changes need a reason from a report, a review finding or a failing
test, named in their commit.

The last changes before the freeze came from reports and tests.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - 30e5c8d
     - prc_ready withheld ahead of the steering holds
     - a full-rate fill burst put a transaction in the spine at cycle 11, one cycle over the 28-cycle bound
   * - f66c5b4
     - kept first quotes remove older queued quotes of their strike; qt_urgent and the three-group merge
     - the workload's first quotes reached the east port up to 46 cycles after the handshake
   * - 6973605
     - the broadcast carries the 12 bits of class delta that the lanes read
     - the lane's sign-off structure check found cls_delta[3:0] unread

Figures at the freeze, from the lane's synthesis at the slow corner (typical-only memory Liberty, so the timing
part is an estimate) and the floorplan stage:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - lane synthesized cells
     - 16,300 (2,827.7 um2 of standard cells, 2,907.9 um2 of memories by their LEF outlines)
   * - lane core at 54%
     - (2,827.7 + 2,907.9) / 0.54 = 10,621 um2, so 119.232 x 89.1 um of rows on the 1.728 um width step
   * - lane outline
     - 119.232 x 90.18 um (334 rows, two kept free at each of the north and south edges)
   * - top outline
     - 4 x 119.232 + 5 x 9.936 = 526.608 um wide; 2 x 8.1 + 2 x 90.18 + 40.5 (spine) = 237.06 um high; 2.22:1

The outline is now a fixed setting of the lane floorplan (``LANE_OUTLINE`` in ``flow/qse_lane.mk``) instead of
the formula, so a later netlist change cannot move it. With LANES = 8 the placed design holds 8 x 19,732 lane
cells and 25,261 top cells, 183,117 in all, against the plan's 188,000 (the sign-off runs of r02 and r04).
