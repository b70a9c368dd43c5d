Mutant survivors and known weaknesses
=====================================

The sign-off command's mutant draw on ``qse_top`` (at the RTL of 6973605, with the bench of 4e27972) catches 27
of 30 mutants and 19 of 20 in control logic, above its bars of 26 and 14. The first draw, on the earlier bench,
left eight survivors. Four of them (90, 95 and 109 in the west withholding, 93 in the class accumulator's clock
gate during reset) are now caught by new checks in ``lane_burst`` and ``core_reset``. The other four change no
port value in any run.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why no test can show it
   * - 92
     - ``range_we`` in lane 3's ring node loses its reset
     - A formal proof on the mutated node shows the enable is 0 from the second reset edge on; the one write it can
       make lands while the lane is still in reset, and the 16-cycle minimum reset clears the table after it.
       ``ring_reset`` sweeps the reset over every cycle of a range write and reads every entry back as 0.
   * - 17, 21
     - the read enable of ``u_pos_rf`` or ``u_quote_rf`` stuck at 1
     - An extra read changes only the macro's read data outside the cycles that the design samples; every port
       was compared cycle by cycle over all twelve runs, with and without each mutant, and was identical.
   * - 24
     - the chip enable of ``u_theo_ram`` stuck at 1
     - As for 17 and 21.

Other weaknesses that were found and left as they are:

- The top's scan chains are unbalanced (35,097, 1,707 and 12,837 flops on ``clk``, 139 on ``ring_clk``), because the
  stitcher counts each lane chain as one element. Shift time follows the longest chain.
- ``qse_rf_pos`` and ``qse_rf_quote`` are identical wrappers of the same register file, and
  ``tests/qse_tb_lanes.sv`` repeats the clock and reset generation of ``tb/qse_tb.sv``. Neither was merged after
  the RTL freeze.
- ``prc_ready`` can stay low one cycle longer than its stated conditions, in about 2% of cycles on theo-update and
  mixed traffic; the stated sustained rates are measured with it.
- The bench's workload figure ``fill_to_quote_cycles`` varies with the seed (31 to 34 on seeds 1, 2, 3 and 5, on the RTL
  of f66c5b4 with the bench of that time). Seed
  4 gives 329: a pass strike took the new theo value before the preempting read, so the first quote found nothing
  moved and the class's value left later as a queued quote behind a full FIFO. The compare-stage latency is not
  affected.
