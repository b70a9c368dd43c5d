First synthesis and the lane count
==================================

Both levels were synthesized once at the slow corner (SS, LVT and RVT cells, typical-only SRAM Liberty) from the
first complete RTL (commits 74fe663 and b49e2d5), with the lanes as black boxes at the top.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Area (um2)
     - Clock on the synthesis estimate
   * - ``qse_lane``
     - 16,561 (5,435 flops, 97 clock gates, 5 macros)
     - 5,664 (2,831 macros)
     - met, 4 ps spare
   * - ``qse_top``, LANES = 8, lanes excluded
     - 11,348 (5,228 flops, 56 clock gates)
     - 2,178
     - met, 5 ps spare
   * - ``qse_top``, LANES = 7
     - 11,239
     - 2,171
     - met, 12 ps spare
   * - ``qse_top``, LANES = 6
     - 10,935
     - 2,112
     - met, 1 ps spare

At LANES = 8 the synthesized total is 8 x 16,561 + 11,348 = 143,836 cells, against a plan of 188,000 placed cells.
Scan flops, clock trees, repair buffers and tap cells add to that at placement, but even so the largest accepted
lane count comes nearest the plan, so ``LANES`` stays 8. Neither level was padded or cut to reach a size. The lane
is about 25% below the plan's estimate of 22,000 cells, mostly because the requote pipe's multipliers are small
(10 x 13 and 6 x 15 bits) and the last-quote read moved late in the pipe, which saved about 440 flops.

The accumulator loop (one-hot select, 32:1 read, 48-bit prefix add, saturation, class register) arrived in 884 ps in
the full top and in 625 ps when synthesized alone for speed. Every stage of both levels is sized to just meet 1.0 ns
on the synthesis estimate, so placement will show the real margin. These figures rest on typical-only SRAM models
and the synthesis tool's wire estimate, and are estimates.
