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
(`doc/images/qse_top_revb.png`) are drawn by `scripts/picture.py` from the final DEFs of the sign-off runs below.

## Status

Figures come from the sign-off runs of commit 50728ce on the working build (`make signoff-lane`, then
`signoff run` on `qse_top` and `qse_top_revb` with `--record`), recorded in `runs/r09_closure.rst`. A
`make signoff` on a clean checkout was not run for this state; the last clean run is r06, on older RTL.

* `qse_lane`: SIGNOFF PASS.
* `qse_top` (revision A) and `qse_top_revb` (revision B): see `runs/r09_closure.rst` and `signoff/pending`.
* Own checks: flat timing passes on revision A in every mode and corner, with every group of registers within
  10 ps of the block's mean; it fails on revision B at the slow corner (pending). The scan shift, four-state
  reset, pin and revision B floorplan checks pass. The lane's utilization in its frozen outline (56.1%) is outside
  the own check's band (pending).

Every slack rests on the typical-only SRAM Liberty and is an estimate.

## Targets and results

| Target | Limit | Measured | Source |
|---|---|---|---|
| core clock, setup at SS with 5% OCV and 30 ps uncertainty | 1.0 GHz | lane +53.7 ps | lane sign-off, r09 |
| hold at FF with 8 ps uncertainty | met | lane +8.0 ps | lane sign-off, r09 |
| flat timing across the hierarchy, every mode and corner | met | registers +43.1 ps setup SS, +9.2 ps hold FF; ports +9.9 ps setup SS, +15.5 ps hold FF | `make check-flat`, r08 |
| one balanced clock: group means within 10 ps of the block's mean | met | revision A: +6.8 ps at most slow, -6.3 ps fast; revision B: +12.4 ps slow (open) | `make check-flat`, r08, r09 |
| ring clock | 250 MHz | met in the same runs | sign-off |
| modes | func, shift at 100 MHz | both timed | sign-off |
| scan | full scan, chains balanced | 16 chains of 3,355 flops on clk (31.0 us a load at 100 MHz with the old lane, 33.6 us now), 139 on ring_clk | `make check-scan` |
| SLVT share of cells | at most 35% | 0% | `make check-final` |
| lane utilization | 54% at the freeze | 54.0% at the freeze, 56.1% of the frozen core now (open) | r05, `make check-final` |
| lane outline | 10,740 to 10,765 um2 | 119.232 x 90.18 um, 10,752 um2 | lane sign-off goal |
| top outline | about 2.2:1, both revisions | A 526.608 x 244.08 um, 2.16:1; B 526.608 x 234.08 um, 2.25:1 | `make check-final`, `make check-final-revb` |
| channels and end strips | at most 10 um | 9.936 um in both revisions | `make check-final` |
| pins of revision B | west, east, south unchanged, ring 10 um lower | 307 pins compared, 0 faults | `make check-pins` |
| layers | lanes M1-M5, top M1-M7 | as required | sign-off routing |
| static IR drop | 3% (lane 1.2%, top 1.8%) | lane 0.64% VDD, 0.67% VSS | lane sign-off, `make ir-top` |
| class accumulate with forwarding | one cycle | one cycle, 48-bit saturating | bench `r1_busy` |
| fill to first requote | at most 28 cycles | 26 (monitor port, 1,892 transactions, five seeds) | workload, `tests/workload_seeds.sh` |
| 256-strike requote span at 8 lanes | 32.4 cycles | 32 | workload |
| size | about 188,000 placed cells, 40 SRAMs | lane 17,350 synthesized cells, `LANES` = 8, 40 SRAMs | sign-off |
| DRC and LVS | clean | lane: no marker beyond a stock block's, LVS clean | sign-off |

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
