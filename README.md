# BENUE-QSE

BENUE-QSE is the quote width and skew engine of an options market-making ASIC, in ASAP7 at 1.0 GHz. Pricing
sends theo updates and fills at the west edge; the engine keeps the delta and vega exposure of 32 option classes,
requotes every strike of a class whenever its exposure changes, and sends moved quotes to the exchange gateway at
the east edge. The risk gate loads skew curves, fees and class ranges and reads the exposures over a byte-wide
register ring at the north edge, on its own 250 MHz clock. The top level `qse_top` holds the west input, the
steering, the class accumulators, the broadcast, the quote merge and the ring head in a spine between two rows of
four hardened lanes (`qse_lane`, 256 strikes and five SRAMs each, 40 SRAMs in all).

![qse_top after routing: eight lanes in two rows about the spine, the ring head at the north pins](doc/images/qse_top.png)

The pictures of the top (`doc/images/qse_top.png`), the lane (`doc/images/qse_lane.png`) and revision B
(`doc/images/qse_top_revb.png`) are drawn by `scripts/picture.py` from the final DEFs of the layouts that were
signed off.

## Status

`make signoff` on a clean checkout of commit 322cbf6 (release 1.0, `runs/r10_release.rst`) gives SIGNOFF PASS
for `qse_lane`, `qse_top` (revision A) and `qse_top_revb` (revision B). Two of the project's own checks fail and
stand in `signoff/pending`:

| Open item | Figure | Cause |
|---|---|---|
| `check_final_lane_utilization` | 56.1% of the lane's core, band 53 to 55% | the outline froze at 54% and the locked die-area goal holds it; the RTL changes for the review findings R14 and R15 added 4% of cells afterwards |
| `flat_timing_revb` | east port registers +12.0 ps from the block's mean at SS, limit 10 ps | revision B's squeezed spine moves the north lanes' pins earlier; the ECO's core root trim cannot move the top's registers further without the fast corner passing 10 ps |

Everything else passes: flat timing of revision A in every mode and corner, the scan shift through all 17 chains
of the top and both of the lane, the four-state reset simulation, revision B's pin and floorplan checks, and the
two levels' IR drops added. Later commits change no RTL or constraint: the mutant test of the preempt run, CI's equivalence job, make targets,
records, and a refactor of the clock balancing scripts that rebuilds the same layouts but for the delay nets'
names; `runs/r10_release.rst` lists them. Every slack rests on the
typical-only SRAM Liberty and is an estimate.

## Targets and results

Figures are from the release run r10 unless the source names another run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| core clock, setup at SS with 5% OCV and 30 ps uncertainty | 1.0 GHz | lane +53.7 ps, top +9.5 ps, revision B +11.1 ps | sign-off, r10 |
| hold at FF with 8 ps uncertainty | met | lane +8.0 ps, top +8.7 ps, revision B +4.8 ps | sign-off, r10 |
| flat timing across the hierarchy, every mode and corner | met | revision A: registers +43.1 ps setup SS, +9.2 ps hold FF; ports +9.9 ps setup SS, +15.5 ps hold FF | `make check-flat`, r08, r10 |
| one balanced clock, group means within 10 ps of the block's mean | met | revision A within +6.8 / -7.8 ps; revision B +12.0 ps (east port registers, SS, open) | `make check-flat`, r08, r10 |
| clock reference (mean insertion at `clk`) | stated | 577 ps SS, 348 ps FF | r08, doc/integration.rst |
| ring clock | 250 MHz | met | sign-off |
| modes | func, shift at 100 MHz | both timed | sign-off |
| scan | full scan, balanced chains | 16 chains of 3,355 flops on clk (33.6 us a load at 100 MHz), 139 on ring_clk | `make check-scan`, r10 |
| SLVT share of cells | at most 35% | 0% | `make check-final` |
| lane utilization | 54% at RTL freeze | 54.0% at the freeze, 56.1% of the frozen core now (open) | r05, `make check-final` |
| lane outline | 10,740 to 10,765 um2 | 119.232 x 90.18 um, 10,752 um2 | lane sign-off goal |
| top outline | about 2.2:1, both revisions | A 526.608 x 244.08 um, 2.16:1; B 526.608 x 234.08 um, 2.25:1 | `make check-final`, `make check-final-revb` |
| channels and end strips | at most 10 um | 9.936 um in both revisions | `make check-final` |
| pins of revision B | west, east and south kept, ring 10 um lower | 307 pins compared, 0 faults | `make check-pins` |
| layers | lanes M1-M5, top M1-M7 | as required | sign-off routing |
| static IR drop per rail | 3% (lane 1.2%, top 1.8%) | VDD 0.642% + 0.532%, VSS 0.670% + 0.697% | sign-off, `make ir-top` |
| class accumulate with forwarding | one cycle | one cycle, 48-bit saturating | bench `r1_busy` |
| fill to first requote (compare stage) | at most 28 cycles | 26 on five seeds (monitor port) | workload, `make workload-seeds` |
| 256-strike requote span at 8 lanes | 32.4 cycles | 32 on five seeds | workload, `make workload-seeds` |
| first moved quote at the east pin | bound under load (specification) | 102 to 267 cycles over the workload's seeds, every quote within its bound | workload |
| size | about 188,000 placed cells, 40 SRAMs | 195,823 placed cells (8 x 21,118 + 26,879), 40 SRAMs, `LANES` = 8 | sign-off |
| DRC and LVS | clean | no marker beyond a stock block's, LVS clean at all three | sign-off |
| coverage | 90% lines and branches | top 99.8% / 98.0%, lane 99.5% / 97.6% | sign-off |
| mutants | 26 of 30, 14 of 20 in control | top 27 of 30 and 19 of 20 (CI run of c1591df), lane 29 of 30 and 18 of 20 | sign-off |

Hand-off: `make views` writes GDS, LEF, Liberty (one corner a session), netlists, SPEF and SDC of both levels
and revisions into `build/views` and `build/views_revb`, and `doc/pins_timing_reva.rst` and
`doc/pins_timing_revb.rst` give each revision's pins and timing by interface (generated by `make summary`).

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off command on both levels for the lock,
the design description, the bench, coverage and (at the top) mutants, runs short benches at 6 and 7 lanes, takes
the lane through global and detailed placement, proves the placed netlist equal to the RTL, runs
`signoff run --early` on both levels, checks the placed lane against the floorplan and scan targets, including one
bad input that must be refused, and reads every document with plain docutils.

`make signoff` rebuilds both levels and both revisions from a clean checkout to GDS, runs the sign-off command on
the lane, the top and revision B, and runs the project's own checks (`make checks`: scan shift through every chain, a four-state reset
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
