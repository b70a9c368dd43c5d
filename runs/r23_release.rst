=========================
r23: release 1.4 sign-off
=========================

Release 1.4 adds the 1,100 MHz grade, ``qse_lane_1100`` and ``qse_top_1100``. One clean run of all seven designs
(about three hours) could not be fitted beside the grade's work, so the release stands on ``make signoff-1000`` and
``make signoff-1100 SIGNOFF_FLAGS=--record``, each on its own clean checkout of commit f1015b3 with a fresh build
folder and the flow's defaults (8 threads), run side by side. ``make signoff`` runs the same steps in one go.

A first pair of runs on 4bbfcba was stopped after the grade's lane had failed its power and IR checks: once every
bench run carried its ring clock offset, sign-off no longer took ``power.workload = "test=workload ..."`` as one of
the bench's runs. f1015b3 names the run as it stands.

Verdicts
========

The 1,000 MHz designs (``make signoff-1000``, 145 minutes)::

   SIGNOFF PASS qse_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS qse_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS qse_top_revb: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   SIGNOFF PASS qse_top_eco1: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   SIGNOFF PASS qse_top_revb_eco1: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   signoff steps failed: none

Their final DEFs, netlists and GDS equal release 1.3's (runs/r20) byte for byte, and so their figures and own checks
are r20's; the recorded figures in ``runs/signoff.csv`` did not change. The only new lines are the Vt shares over
all cells, which read 0.0% SLVT at every level. The ECO revisions' pictures now draw the cells that ECO 1 added in a
colour of their own.

The grade (``make signoff-1100``, 66 minutes)::

   SIGNOFF PASS qse_lane_1100: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS qse_top_1100: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   signoff steps failed: none

The lock check is not applicable in a checkout outside the project's folder; ``signoff lock`` passes in the
project's own folder and in CI. Record is not applicable in a run that writes it. The pending list is empty.

Own checks of the grade
=======================

::

   scan shift qse_lane: PASS, 2 chains
   scan chains qse_top: 17, longest 3362 flops, 33.62 us a load at 100 MHz
   scan shift qse_top: PASS, 17 chains
   xprop: PASS (simulator exit 0, log build/checks_1100/xprop/xprop.log)
   flat func slow: setup registers WNS 38.6 ps, setup ports WNS 14.1 ps, hold registers WNS 24.9 ps, hold ports WNS 30.4 ps
   flat func fast: setup registers WNS 310.5 ps, setup ports WNS 147.1 ps, hold registers WNS 10.3 ps, hold ports WNS 10.4 ps
   check-flat: 0 of 2 x 2 sessions failed
   vt level: 21110 cells, SL 6.5%, L 12.6%, R 81.0%                              (lane)
   vt level, all cells: 48151 cells, SL 5.2%, L 10.0%, R 84.8%
   utilization: synthesized cells 2906.6 um2 and macros 2907.9 um2 are 54.7% of the core
   vt level: 22927 cells, SL 17.9%, L 10.5%, R 71.5%                             (top)
   vt level, all cells: 164994 cells, SL 7.9%, L 4.2%, R 87.9%
   vt with blocks: 191807 cells, SL 7.8%, L 12.3%, R 79.8%
   vt with blocks, all cells: 550202 cells, SL 6.0%, L 8.3%, R 85.7%
   check_floorplan: build/qse_lane_1100/9_final.def: PASS, 0 faults
   check_floorplan: build/qse_top_1100/9_final.def: PASS, 0 faults
   check_pins: build/qse_lane_1100/9_final.def against build/qse_lane/9_final.def: PASS, 0 faults
   check_pins: build/qse_top_1100/9_final.def against build/qse_top/9_final.def: PASS, 0 faults
   ir VDD: lane 0.704 % + top 0.583 % = 1.287 % (pass, at most 3.0)
   ir VSS: lane 0.734 % + top 0.764 % = 1.498 % (pass, at most 3.0)
   check_lane_budgets: 219 lane ports ... against signoff/qse_lane_1100.toml: PASS, 0 faults
   bad-lane-budgets-1100: refused, FAIL output qt_ask[0]: the top takes 376.5 ps, over the lane's budget of 300 ps
   bad-vt-list-1100: refused, ... 92 cell masters have no timing view, such as A2O1A1Ixp33_ASAP7_75t_SL ...
   bad-final-lane-1100: refused, FAIL vt: SL cells are 46.9% of the level's logic cells, over 35%
   bad-final-top-1100: refused, FAIL vt: SL cells are 82.7% of all the level's cells, over 35%

Flat timing read the top on the flow's extraction and the lane on sign-off's, since sign-off's export of the top
lists the ring head's fence group in another order than the final DEF (as in release 1.3). The least margin of the
lane budgets is 29.8 ps, on ``mon_*``.

The grade's figures
===================

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (sign-off unless named)
     - Lane, 1,100 MHz
     - Top, 1,100 MHz
     - Revision A with ECO 1, 1,000 MHz (r20)
   * - setup slack at SS
     - +29.6 ps
     - +21.1 ps
     - +49.8 ps
   * - hold slack at FF
     - +10.3 ps
     - +1.8 ps
     - +6.0 ps
   * - flat setup, registers and ports (SS)
     -
     - +38.6 ps, +14.1 ps
     - +24.1 ps, +52.4 ps
   * - flat hold, registers and ports (FF)
     -
     - +10.3 ps, +10.4 ps
     - +10.6 ps, +9.7 ps
   * - group means from the block's (SS, FF)
     -
     - within 4.7 ps, 4.5 ps
     - within 7.0 ps, 1.5 ps
   * - clock reference at ``clk`` (SS, FF)
     -
     - 415.1 ps, 270.2 ps
     - 416 ps, 270 ps (revision A)
   * - placed cells
     - 21,110 (20,098)
     - 22,927
     - 22,736
   * - placed density of the lane's core
     - 62.1% (60.9%)
     -
     -
   * - hold cells (``make census-1100``, FF)
     - 516 (452)
     - 1,234
     - 912
   * - workload power
     - 37.56 mW (34.15)
     - 304.45 mW
     - 276.75 mW
   * - leakage (TT)
     - 0.665 mW (0.651)
     - 0.079 mW
     - 0.015 mW
   * - coverage, lines and branches
     -
     - 99.76%, 97.84%
     - 99.76%, 97.84%
   * - mutants, all and control
     - 29 of 30, 18 of 20
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20

Lane figures in parentheses are the 1,000 MHz lane's (r20). Over the chip the grade holds 191,807 placed cells
(eight lanes and the top), 5.0% more than the 1,000 MHz designs' 182,618. The power rests on the typical-only
memory views, at 2.2 mW a memory, and is an estimate, as is every slack. The SLVT cells carry 90.3% of the top's
cell leakage (0.071 of 0.079 mW) and 67% of the lane's (0.0136 of 0.0201 mW; the memories add 0.645 mW). The quote
count's gate is open in 59.6% of the workload's cycles at 909 ps.

Slack by class on sign-off's extraction (``make path-classes-1100``): the lane's worst are its ports, ``exp_delta``
out +20.9 ps and ``upd_data`` in +30.0 ps, then the multipliers +38.6 ps and the scheduler +41.7 ps; the top's are the
west inputs +21.6 ps, the accumulate loop +55.7 ps, the lanes' exposure into the accumulator +62.9 ps, the merge
+88.0 ps and the quote count +89.1 ps.

SLVT, LVT and RVT cells by kind and unit (``scripts/vt_mix.py``):

.. code-block:: text

   cells                           count           SLVT            LVT            RVT
   lane                            21110    1363   6.5%    2656  12.6%   17091  81.0%
     flops                          6071      64   1.1%     220   3.6%    5787  95.3%
     logic                         12646     842   6.7%    1918  15.2%    9886  78.2%
     repair buffers                 1385     457  33.0%     132   9.5%     796  57.5%
     hold                            516       0   0.0%       0   0.0%     516 100.0%
     clock tree                      492       0   0.0%     386  78.5%     106  21.5%
     unit u_exposure                4567     406   8.9%     837  18.3%    3324  72.8%
     unit u_fifo                    4551      48   1.1%     175   3.8%    4328  95.1%
     unit u_sched                   4243     273   6.4%     514  12.1%    3456  81.5%
     unit u_pipe                    3842     245   6.4%     531  13.8%    3066  79.8%
     unit u_ring                    1430      68   4.8%     104   7.3%    1258  88.0%
     unit ports                      338     289  85.5%      45  13.3%       4   1.2%
   top                             22927    4111  17.9%    2413  10.5%   16403  71.5%
     flops                          5352     105   2.0%     124   2.3%    5123  95.7%
     logic                          6360    1188  18.7%    1223  19.2%    3949  62.1%
     repair buffers                 9547    2816  29.5%     691   7.2%    6040  63.3%
     hold                           1234       2   0.2%       0   0.0%    1232  99.8%
     clock tree                      434       0   0.0%     375  86.4%      59  13.6%
     unit u_class_acc               9837    1873  19.0%    1012  10.3%    6952  70.7%
     unit u_quote_merge             4987     476   9.5%     256   5.1%    4255  85.3%
     unit lane pins                 1761     775  44.0%     192  10.9%     794  45.1%
     unit u_west_input              1268     162  12.8%      62   4.9%    1044  82.3%
     unit u_broadcast                911     330  36.2%     139  15.3%     442  48.5%
     unit u_recon_counts             705      68   9.6%      41   5.8%     596  84.5%
   8 lanes and the top            191807   15015   7.8%   23661  12.3%  153131  79.8%

A cell's unit is its own name's first level, or that of the first named cell that its output reaches; the
synthesized logic carries no unit name of its own. The smaller units are left out here.

Scan order. Of the top's 5,335 steps between two of its own flops, 5,232 keep the clock tree's order within 5 ps
(every step below one leaf buffer does), 28 miss it by 5 to 10 ps and 75 by 10 to 40 ps, all of them steps across
clock gates or between gated branches; hold repair covers those (39 hold cells). Revision A had 5,117 of 5,234
within 5 ps and 85 beyond 10 ps (r16). The grade's chains hold no ECO segment.

The grade's constraints against the 1,000 MHz files (``diff``, the top's functional file)::

   4c4
   < create_clock -name clk -period 1000 [get_ports clk]
   ---
   > create_clock -name clk -period 909 [get_ports clk]
   25c25
   < set_input_delay {*}$core -max 650 $west_inputs
   ---
   > set_input_delay {*}$core -max 591 $west_inputs
   27c27
   < set_output_delay {*}$core -max 650 [get_ports prc_ready]
   ---
   > set_output_delay {*}$core -max 591 [get_ports prc_ready]
   31c31
   < set_input_delay {*}$core -max 450 [get_ports gw_ready]
   ---
   > set_input_delay {*}$core -max 410 [get_ports gw_ready]
   34c34
   < set_output_delay {*}$core -max 450 $east_outputs
   ---
   > set_output_delay {*}$core -max 410 $east_outputs
   39c39
   < set_output_delay {*}$core -max 400 $monitor_outputs
   ---
   > set_output_delay {*}$core -max 364 $monitor_outputs
   52c52
   < set_input_delay {*}$core -max 400 $core_test
   ---
   > set_input_delay {*}$core -max 364 $core_test
   56c56
   < set_output_delay {*}$core -max 400 $core_scan_out
   ---
   > set_output_delay {*}$core -max 364 $core_scan_out
   70c70
   < set_max_delay 1000 -ignore_clock_latency -from $resets
   ---
   > set_max_delay 909 -ignore_clock_latency -from $resets
   77,78c77,78
   < set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
   < set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
   ---
   > set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
   > set_max_delay 909 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]

The top's shift file changes only its three ``set_max_delay 1000`` lines to 909, and the lane's functional file its
period, its port budgets with their comments (BENUE-QSE Specification, section Lane budgets) and its test ports.
