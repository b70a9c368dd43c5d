# BENUE-QSE

BENUE-QSE is the quote width and skew engine of an options market-making ASIC, in ASAP7 at 1.0 GHz. Pricing
sends theo updates and fills at the west edge; the engine keeps the delta and vega exposure of 32 option classes,
requotes every strike of a class whenever its exposure changes, and sends moved quotes to the exchange gateway at
the east edge. The risk gate loads skew curves, fees and class ranges and reads the exposures over a byte-wide
register ring at the north edge, on its own 250 MHz clock. The top level `qse_top` holds the west input, the
steering, the class accumulators, the broadcast, the quote merge and the ring head in a spine between two rows of
four hardened lanes (`qse_lane`, 256 strikes and five SRAMs each, 40 SRAMs in all).

![qse_top after routing: eight lanes in two rows about the spine, the ring head at the north pins](doc/images/qse_top.png)

The picture is drawn by `scripts/picture.py` from the top's final DEF (`build/qse_top/9_final.def`) of commit
a9eb0ae.

## Status

The RTL is frozen at commit 6973605 (runs/r05_rtl_freeze.rst). The lane is signed off: the sign-off command gives
SIGNOFF PASS for `qse_lane`. The top is not signed off: its run ends SIGNOFF OPEN on power, IR drop and the two
workload goals, each a row of `signoff/pending`, so the design as a whole is not signed off. One own check, the
flat timing of port paths, is open too. The second revision, which cedes the north 10 um
strip, has not been started; its floorplan margins (no west, east or clock pin within 12 um of the north edge,
channels and end strips under 10 um) are already in revision A.

| Open item | Figure | Cause |
|---|---|---|
| `qse_top:goals:requote_cycles_at_8_lanes` | 44 against 32 | the figure counts the pipe's fixed latency on top of the 32 issue cycles a 256-strike class takes |
| `qse_top:goals:bench_fill_to_quote_cycles` | 31 against 28 | the bench can only measure at the east port, where eight lanes share one quote per cycle; the compare stage is reached by cycle 26 by construction |
| `qse_top:power`, `qse_top:ir` | own check: 1.00% of the top's 1.8% | the command cannot place the locked memory powers at the top, where the memories sit inside the lanes |
| `flat_timing_ports` (own check) | -50.9 ps setup, -44.8 ps hold on port paths | the flat run counts port budgets from the mean over all registers, lanes included, 105 ps later than the top's own registers that the top's sign-off uses |

Mutant survivors that no port can show, the unbalanced scan chains of the top and other known weaknesses are
listed in `runs/r07_mutants_and_weaknesses.rst`.

## Targets and results

Figures come from `make signoff` on a clean checkout of commit 12149de (RTL of 6973605), recorded with report
excerpts in `runs/r06_clean_signoff.rst`; they equal those of the first sign-off runs r02 (lane) and r04 (top).
Every slack rests on the typical-only SRAM Liberty and is an estimate.

| Target | Limit | Measured | Source |
|---|---|---|---|
| core clock, setup at SS with 5% OCV and 30 ps uncertainty | 1.0 GHz | lane +43.6 ps, top +51.7 ps | sign-off, r02, r04 |
| hold at FF with 8 ps uncertainty | met | lane +10.0 ps, top +9.2 ps | sign-off, r02, r04 |
| flat timing across the hierarchy, every mode and corner | met | registers: setup +43.1 ps at SS, hold +9.4 ps at FF; port paths open against the flat clock mean (see pending) | `make check-flat`, r06 |
| ring clock | 250 MHz | met in the same runs | sign-off |
| modes | func, shift at 100 MHz | both timed, shift setup +269 ps at the top | sign-off |
| west port flops' clock tap | at most 150 ps at SS | 144.3 ps | `make check-flat`, r06 |
| east port flops' clock | under 380 ps | 305.4 ps | `make check-flat`, r06 |
| SLVT share of cells | at most 35% | 0% | `make check-final` |
| lane utilization | 54% | 54.0% of the core at the freeze | r05, `make check-final` |
| top outline | about 2.2:1 | 526.608 x 237.06 um, 2.22:1 | `make check-final` |
| channels and end strips | at most 10 um | 9.936 um | `make check-final` |
| layers | lanes M1-M5, top M1-M7 | as required | sign-off routing |
| static IR drop | 3% (lane 1.2%, top 1.8%) | lane 0.67%, top 1.00% (own check) | r02, `make ir-top` |
| class accumulate with forwarding | one cycle | one cycle, 48-bit saturating | bench `r1_busy` |
| fill to first requote | at most 28 cycles | 26 at most at the compare stage by design; 31 as the bench bounds it | open |
| 256-strike requote at 8 lanes | 32 cycles | 32 issue cycles; 44 with the pipe's latency | open |
| size | about 188,000 placed cells, 40 SRAMs | 183,117 placed cells (8 x 19,732 + 25,261), 40 SRAMs, `LANES` = 8 | sign-off, r01 |
| DRC and LVS | clean | 0 markers beyond a stock block's, LVS clean at both levels | sign-off |
| coverage | 90% lines and branches | 100% lines, 98.4% branches | sign-off |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | sign-off |

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off command on both levels for the lock,
the design description, the bench, coverage and (at the top) mutants, runs short benches at 6 and 7 lanes, takes the lane through global and detailed
placement, proves the placed netlist equal to the RTL, runs `signoff run --early` on both levels, and checks the
placed lane against the floorplan and scan targets, including one bad input that must be refused.

`make signoff` rebuilds both levels from a clean checkout to GDS, runs the sign-off command on the lane and then
the top, and runs the project's own checks (`make checks`: scan shift through every chain, a four-state reset
simulation, flat timing, and the targets that the command does not measure). `make checks-bad` shows each own
check failing on its bad input.

The project needs the sign-off command `signoff` installed on the machine; only its SIGNOFF PASS counts as signed
off. Synthesis, layout, simulation and the equivalence check run on the tools described in `tools/README.rst`.
Outputs go under `build/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the design, one module per file |
| `models/` | the project's simulation models of the four memory macros |
| `tb/`, `tests/` | the self-checking testbench with its reference model, short runs at 6 and 7 lanes, the own checks' benches and bad inputs |
| `constraints/` | SDC by level and mode |
| `flow/` | one Tcl script per layout stage and the settings of each level |
| `scripts/` | pictures, GDS merge, the floorplan, scan and flat-timing checks |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | the specification, the interface, the review table and the integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
