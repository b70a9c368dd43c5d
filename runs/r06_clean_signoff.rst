Clean rebuild and sign-off
==========================

``make signoff`` ran on a fresh checkout of commit 12149de (RTL of 6973605), with no build folder, and took 33
minutes on 15 cores. It rebuilt both levels from the RTL to GDS, ran the sign-off command on the lane and then on
the top, and ran the project's own checks. Every figure equals that of the runs r02 and r04, so the build
repeats. Slacks and power rest on the typical-only memory models and are estimates.

The lane signs off. The top ends OPEN on the four items of ``signoff/pending``: the two workload goals, and power
and IR drop, which the command cannot run at the top because the locked memory powers name macros that lie inside
the lanes. The top's own IR check stands in for the latter.

Sign-off, lane then top
-----------------------

::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 13 s
   PASS  grid         7 of 7 items passed, 17 s
   PASS  size         2 of 2 items passed, 19 s
   PASS  structure    6 of 6 items passed, 23 s
   PASS  crossings    2 of 2 items passed, 54 s
   PASS  design       14 of 14 items passed, 67 s
   PASS  equiv        6 of 6 items passed, 76 s
   PASS  rtl          6 of 6 items passed, 77 s
   PASS  parasitics   3 of 3 items passed, 81 s
   PASS  electrical   13 of 13 items passed, 82 s
   PASS  slack        36 of 36 items passed, 85 s
   PASS  corners      11 of 11 items passed, 85 s
   PASS  bench        15 of 15 items passed, 86 s
   PASS  macros       19 of 19 items passed, 87 s
   PASS  coverage     3 of 3 items passed, 89 s
   PASS  lvs          7 of 7 items passed, 110 s
   PASS  routing      6 of 6 items passed, 132 s
   PASS  exceptions   3 of 3 items passed, 203 s
   PASS  clocks       10 of 10 items passed, 204 s
   PASS  constrained  19 of 19 items passed, 204 s
   PASS  sdc          22 of 22 items passed, 204 s
   PASS  drc          3 of 3 items passed, 364 s
   PASS  mutants      2 of 2 items passed, 478 s
   PASS  gatesim      24 of 24 items passed, 482 s
   PASS  power        3 of 3 items passed, 541 s
   PASS  ir           2 of 2 items passed, 571 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS qse_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 22 s
   PASS  structure    7 of 7 items passed, 24 s
   PASS  placement    4 of 4 items passed, 30 s
   PASS  crossings    6 of 6 items passed, 57 s
   PASS  design       14 of 14 items passed, 61 s
   PASS  equiv        6 of 6 items passed, 61 s
   PASS  rtl          6 of 6 items passed, 82 s
   PASS  bench        16 of 16 items passed, 94 s
   PASS  parasitics   3 of 3 items passed, 94 s
   PASS  electrical   13 of 13 items passed, 94 s
   PASS  slack        36 of 36 items passed, 96 s
   PASS  corners      11 of 11 items passed, 99 s
   PASS  coverage     3 of 3 items passed, 101 s
   PASS  grid         7 of 7 items passed, 105 s
   PASS  macros       7 of 7 items passed, 172 s
   PASS  clocks       16 of 16 items passed, 303 s
   PASS  constrained  19 of 19 items passed, 303 s
   PASS  exceptions   3 of 3 items passed, 303 s
   PASS  sdc          23 of 23 items passed, 303 s
   PASS  lvs          7 of 7 items passed, 321 s
   PASS  gatesim      24 of 24 items passed, 329 s
   PASS  routing      6 of 6 items passed, 332 s
   OPEN  power        0 of 1 items passed, 336 s
   OPEN  ir           0 of 1 items passed, 336 s
   PASS  mutants      2 of 2 items passed, 656 s
   PASS  drc          3 of 3 items passed, 857 s
   PASS  levels       1 of 1 items passed, 0 s
   OPEN  goals        0 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF OPEN qse_top (not signed off): 27 passed; open: power, ir, goals; not applicable: frozen, antenna, reb

Own checks
----------

::

   VDD 1.000% of the supply (limit 1.8%)
   VSS 0.940% of the supply (limit 1.8%)
   scan scan_in[0] -> scan_out[0]: 2783 flops (2783 here, 0 block chains), parity 1
   scan scan_in[1] -> scan_out[1]: 2784 flops (2784 here, 0 block chains), parity 0
   scan scan_in[0] -> scan_out[0]: 2783 flops, inverted, 1025 bits intact
   scan scan_in[1] -> scan_out[1]: 2784 flops, upright, 1024 bits intact
   scan shift qse_lane: PASS, 2 chains
   scan scan_in[0] -> scan_out[0]: 35097 flops (1695 here, 12 block chains), parity 1
   scan scan_in[1] -> scan_out[1]: 1707 flops (1707 here, 0 block chains), parity 1
   scan scan_in[2] -> scan_out[2]: 12837 flops (1703 here, 4 block chains), parity 1
   scan scan_in[3] -> scan_out[3]: 139 flops (139 here, 0 block chains), parity 1
   scan scan_in[0] -> scan_out[0]: 35097 flops, inverted, 1024 bits intact
   scan scan_in[1] -> scan_out[1]: 1707 flops, inverted, 34414 bits intact
   scan scan_in[2] -> scan_out[2]: 12837 flops, inverted, 23284 bits intact
   scan scan_in[3] -> scan_out[3]: 139 flops, inverted, 35982 bits intact
   scan shift qse_top: PASS, 4 chains
   XPROP PASS prc_ready, gw_valid and ring_out known at every sample after reset, 1451 cycles
   flat func slow: setup registers WNS 43.1 ps TNS 0.0 ps (0 endpoints), setup ports WNS -50.9 ps TNS -3118.5 ps (84 endpoints), hold registers WNS 27.0 ps TNS 0.0
   clock: west port registers at most 144.3 ps at slow (156.5 late), within 150 ps
   clock: east port registers at most 305.4 ps at slow (329.1 late), within 380 ps
   flat func fast: setup registers WNS 362.4 ps TNS 0.0 ps (0 endpoints), setup ports WNS 90.6 ps TNS 0.0 ps (0 endpoints), hold registers WNS 9.4 ps TNS 0.0 ps (0
   flat shift slow: setup registers WNS 425.0 ps TNS 0.0 ps (0 endpoints), setup ports WNS 144.6 ps TNS 0.0 ps (0 endpoints), hold registers WNS 27.0 ps TNS 0.0 ps
   flat shift fast: setup registers WNS 718.7 ps TNS 0.0 ps (0 endpoints), setup ports WNS 518.1 ps TNS 0.0 ps (0 endpoints), hold registers WNS 9.4 ps TNS 0.0 ps 
   check-flat: 0 of 2 x 2 sessions failed
   utilization: synthesized cells 2827.4 um2 and macros 2907.9 um2 are 54.0% of the core
   check_floorplan: build/qse_lane/9_final.def: PASS, 0 faults
   aspect ratio 2.221
   channels: south row, end strips 9.936 and 9.936 um, widest channel 9.936 um
   channels: south strip 8.100 um
   channels: north row, end strips 9.936 and 9.936 um, widest channel 9.936 um
   channels: north strip 8.100 um
   vt with blocks: 183117 cells, SL 0.0%, L 12.6%, R 87.4%
   check_floorplan: build/qse_top/9_final.def: PASS, 0 faults

The flat timing reports port paths apart from register paths. Its port budgets count from the mean clock arrival
over every register of the flat design, lanes included (400 ps at SS), which is about 105 ps later than the mean
over the top's own registers (295 ps) that the top's sign-off uses. Against that later reference the port paths
read -50.9 ps of setup at SS and -44.8 ps of hold at FF; against the top's own registers they pass in the top's
sign-off. The check reports them and does not fail on them, and the pending list carries them.
