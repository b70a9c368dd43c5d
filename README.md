# BENUE-QSE

BENUE-QSE is the quote width and skew engine of an options market-making ASIC, in ASAP7 at 1.0 GHz, with a
1,100 MHz speed grade. Pricing sends theo updates and fills at the west edge. The engine keeps the delta and vega
exposure of 32 option classes, requotes every strike of a class whenever its exposure changes, and sends moved
quotes to the exchange gateway at the east edge. The risk gate loads skew curves, fees and class ranges and reads
the exposures over a byte-wide register ring at the north edge, on its own 250 MHz clock. The top level `qse_top`
holds the west input, the steering, the class accumulators, the broadcast, the quote merge and the ring head in a
spine between two rows of four hardened lanes (`qse_lane`, 256 strikes and five SRAMs each, 40 SRAMs in all).
Revision B (`qse_top_revb`) cedes a 10 um strip along the north edge. The six-lane derivative `qse_top6` is the same
engine with six lanes and 30 SRAMs, on a die of its own, 397.44 x 260.82 um.

![qse_top after routing: eight lanes in two rows about the spine, the ring head at the north pins](doc/images/qse_top.png)

## Status

Sign-off is as the requirements define it: one run of `make signoff` gives SIGNOFF PASS at every level and the
project's own checks pass. Until then each miss stands in signoff/pending with its figure, under the check's name
where it is one of the project's own checks. By that definition the block is not signed off: `qse_top6` is
SIGNOFF OPEN on its pending row. Every own check passes (runs/r37, and runs/r38 for the grade); apart from them,
two of the bad inputs of `make checks-bad`, which show each check failing, are not refused as written (below).

Release 1.10 (layouts of 7165036, runs/r38) is the current release. It lays out the 1,100 MHz grade again, so
that the grade meets its own checks: its lane is synthesized like the 1,000 MHz lane, which keeps its cells at
54.0% of the frozen core, and the grade top's west clock trim leaves the leaf of the `prc_ready` register without
a pad. No other design changed: on clean checkouts their final DEFs equal release 1.9's byte for byte (runs/r38),
and their figures are release 1.9's (runs/r37, built and signed off on a clean checkout of 80f4acc).

- SIGNOFF PASS with every own check passing: the lane `qse_lane` (+68.4 / +11.4 ps), revisions A and B
  (`qse_top` +41.9 / +8.5 ps, `qse_top_revb` +48.5 / +5.2 ps), both with ECO 1 (`qse_top_eco1` +29.6 / +3.2 ps,
  `qse_top_revb_eco1` +41.3 / +1.4 ps), the spare base (`qse_top_spares` +40.6 / +12.1 ps), ECO 2 in V1 to V4 and
  M2 to M5 (`qse_top_eco2` +8.7 / +12.1 ps), all from runs/r37, and the 1,100 MHz grade (`qse_lane_1100` +25.2 / +10.4 ps,
  `qse_top_1100` +8.6 / +7.3 ps, runs/r38), whose `check-final-1100` (54.0%) and `check-flat-1100` (ports +12.6 ps,
  registers +35.0 ps at SS) pass with its other own checks.
- Open: `qse_top6` (+26.6 / +12.3 ps) is SIGNOFF OPEN on its one pending row: with every quote moved, its requote
  span is 59 cycles at six lanes (44.25 against 32.4), since a lane's 32 FIFO credits run out. Its bench, coverage,
  mutant and gate-level runs pass with the locked testbench, which places `priority_overflow` by lane count.
- Open: `make checks-bad` refused 13 of its 15 bad inputs in its last run, on the clean checkout of 7165036
  (runs/r38). `bad-final-top` is refused, but on other lines than the aspect ratio that it targets, and
  `bad-scan-balance-top` moved a `ring_clk` flop, so the balance check rightly passed that layout.
- The other open items are in BENUE-QSE Releases, section Open items ([doc/releases.rst](doc/releases.rst)).

The figures below come from runs/r37 (the clean checkout of release 1.9) and, for the grade, runs/r38 (the clean
checkout of 7165036) where the table names them, and otherwise from the earlier runs that it names, whose
quantities the releases did not measure again. Slacks and power rest on the typical-only SRAM models and are
estimates.

## Targets and results

| Target | Limit | Measured | Source |
|---|---|---|---|
| core clock, setup at SS (5% OCV, 30 ps uncertainty) / hold at FF (8 ps) | 1.0 GHz, met | lane +68.4 / +11.4 ps, top +41.9 / +8.5 ps, revision B +48.5 / +5.2 ps | sign-off, runs/r37 |
| the same with ECO 1 | 1.0 GHz, met | A +29.6 / +3.2 ps, B +41.3 / +1.4 ps | sign-off, runs/r37 |
| the same, 1,100 MHz grade | 0.909 ns, met | lane +25.2 / +10.4 ps, top +8.6 / +7.3 ps | sign-off, runs/r38 |
| the same, spare base and ECO 2 | 1.0 GHz, met | spare base +40.6 / +12.1 ps, ECO 2 +8.7 / +12.1 ps | sign-off, runs/r37 |
| ECO 2 in metal alone | no cell added or moved, masks V1 to M5, 99% of nets kept | 0 cells; V1 to V4 and M2 to M5 changed; 99.70% of the base's nets kept as routed | `check-masks-eco2`, `check-routes-eco2`, sign-off, runs/r37 |
| flat timing across the hierarchy, every mode and corner | met | revision A registers +38.9 ps setup SS, +11.4 ps hold FF, ports +37.9 / +18.1 ps; revision B registers +52.4 / +11.4 ps, ports +43.6 / +8.5 ps | `make check-flat`, `check-flat-revb`, runs/r37 |
| one balanced clock, group means within 10 ps of the block's mean | met | A within 5.0 ps at SS and 4.5 ps at FF, B within 1.6 and 5.3 ps | `make check-flat`, `check-flat-revb`, runs/r37 |
| clock reference (mean insertion at `clk`) | stated | A 403.9 ps SS, 257.4 ps FF at the top's own registers; B 404.0 / 260.2 ps | `make check-flat`, `check-flat-revb`, runs/r37 |
| ring clock; modes | 250 MHz; func, shift at 100 MHz | met; both timed | sign-off, runs/r37 |
| scan | full scan, balanced chains | 16 chains of 3,355 flops on clk (33.6 us a load at 100 MHz), 140 on ring_clk, in the clock tree's order | `make check-scan`, runs/r37 |
| SLVT share of cells | at most 35% | 0% at 1.0 GHz (top 28.4% LVT, lane 11.7% LVT) | `make check-final`, runs/r37 |
| lane utilization | 54% at RTL freeze | 54.0% at the freeze (runs/r05); 54.2% of the frozen core in release 1.9 (2,855.2 um2 of synthesized cells) | `make check-final`, runs/r37 |
| lane outline | 10,740 to 10,765 um2 | 119.232 x 90.18 um, 10,752 um2 | sign-off goal, runs/r37 |
| top outline | about 2.2:1 | A 526.608 x 244.08 um, 2.16:1; B 526.608 x 234.08 um, 2.25:1 | `make check-final`, `check-final-revb`, runs/r37 |
| channels and end strips | at most 10 um | 9.936 um in both revisions | `make check-final`, runs/r37 |
| pins of revision B | west, east, south kept, ring 10 um lower | 307 pins, 0 faults | `make check-pins`, runs/r37 |
| layers | lanes M1-M5, top M1-M7 | as required | sign-off, runs/r37 |
| static IR drop per rail | 3% (lane 1.2%, top 1.8%) | VDD 0.642% + 0.530%, VSS 0.670% + 0.694% | `make ir-top`, runs/r37 |
| class accumulate with forwarding | one cycle | one cycle, 48-bit saturating | bench `r1_busy`, runs/r20 |
| fill to first requote (compare stage) | at most 28 cycles | 26 on five seeds (monitor port) | `make workload-seeds`, runs/r10 |
| 256-strike requote span at 8 lanes | 32.4 cycles | 32 on five seeds | `make workload-seeds`, runs/r10 |
| first moved quote at the east pin | bound under load | 102 to 267 cycles over the workload's seeds, every quote within its bound | workload, runs/r10 |
| size | about 188,000 placed cells, 40 SRAMs | 181,046 (8 x 19,942 + 21,510), 40 SRAMs, `LANES` = 8 | final DEFs, runs/r37 |
| hold cells | recovered at their cause | lane 393 (33 on scan inputs), top 894 (39), revision B 1,203 (49) | `make hold-census`, runs/r37 |
| workload power | no more than 1.1's (lane 34.32 mW, top 278.2 mW) | lane 34.12 mW, top 276.43 mW | sign-off, runs/r37 |
| six-lane derivative: setup at SS / hold at FF | 1.0 GHz, met | +26.6 / +12.3 ps | sign-off, runs/r37 |
| six-lane derivative: flat timing and group means | met, within 10 ps | registers +27.9 / +11.4 ps, ports +29.8 / +13.2 ps, groups within 9.0 ps (SS) and 5.2 ps (FF) | `make check-flat-top6`, runs/r37 |
| six-lane derivative: outline | two rows of three, channels and strips at most 10 um | 397.44 x 260.82 um, 1.52:1, 103,660 um2 (19.4% less than revision A), channels 9.936 um | `make check-final-top6`, runs/r37 |
| six-lane derivative: pins | revision A's groups, order and pitch | 307 pins, 0 faults against its plan and against revision A | `make check-pins-top6`, runs/r37 |
| six-lane derivative: size and throughput | 6 lanes, 30 SRAMs | 140,301 placed cells (6 x 19,942 + 20,649), 30 SRAMs; 6 strikes a cycle; a 256-strike class in 43 cycles with unmoved quotes (32.25 at 8 lanes), but 59 with every quote moved: 44.25 against 32.4, missed (signoff/pending) | sign-off, runs/r37 |
| six-lane derivative: workload power at TT | estimate | 208.2 mW (revision A 276.4 mW) | sign-off, runs/r37 |
| six-lane derivative: static IR drop per rail | top 1.8%, with the lane 3% | VDD 0.530% (1.172%), VSS 0.694% (1.364%) | `make ir-top6`, runs/r37 |
| six-lane derivative: scan | full scan | 12 chains of one lane chain (3,035 or 3,036), 4 of 1,260 to 1,263 top flops, 30.4 us a load | `make check-scan-top6`, runs/r37 |
| DRC and LVS | clean | no marker beyond a stock block's, LVS clean at every level | sign-off, runs/r37 |
| coverage | 90% lines and branches | top 99.75% / 98.25%, lane 99.52% / 97.65% | sign-off, runs/r37 |
| mutants | 26 of 30, 14 of 20 in control | top 27 of 30 and 19 of 20, lane 29 of 30 and 18 of 20 | sign-off, runs/r37 |

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off command for the lock, the design
description, the bench and coverage on both levels, with mutants at the top. It does the same for the lock, the
patched design description and the patched bench of `qse_top_eco1` and `qse_top_eco2`, so that the patches must
apply to the frozen files, for the lock, the patched design description and the patched bench of `qse_top6` at six
lanes, and for the lock and the design description of `qse_top_1100`. It runs `signoff run --early` on the six-lane
top's synthesized netlist and the bench's `priority_overflow` run at six lanes on five seeds (`make top6-overflow`).
It also runs the project's own tests at eight and six lanes (`make own-tests`), the counts' saturation test and
short benches at 6 and 7 lanes, takes the lane through global and detailed placement, proves
the placed netlist equal to the RTL, runs `signoff run --early` on both levels, checks the placed lane against the
floorplan and scan targets (one bad input must be refused), and reads every document with plain docutils.

`make signoff` rebuilds every design from a clean checkout to GDS, with ECO 1 (`make eco1`), the grade
(`make grade1100`), the spare base (`make spares`), ECO 2 (`make eco2`) and the six-lane derivative (`make top6`),
and runs the sign-off command on all ten. It then runs the project's own checks (`make checks`): scan shift through
every chain, a four-state reset simulation, flat timing, the targets that the command does not measure, and the
grade's lane budgets and Vt shares. `make signoff-1000`, `make signoff-1100`, `make signoff-eco2` and
`make signoff-top6` run the same steps in four parts, and
`make checks-bad` runs each own check on a bad input that it must refuse; its last run, on the clean checkout of
7165036, refused 13 of the 15 as written (runs/r38). `make port-margins`, `make rc-fit`, `rc-clock`,
`rc-fit-bad`, `make hold-census` and `make rc-path` redo the studies of runs/r12, runs/r15 and runs/r16.

`make views` writes GDS, LEF, Liberty (one corner a session), netlists, SPEF and SDC of both levels and of six tops
into `build/views*`, `make views-top6` those of the six-lane top into `build/views_top6`, and `make summary` and
`make summary-top6` generate each top's pins and timing summary in `doc/pins_timing_*.rst`
(BENUE-QSE Integration Notes, section Hand-off views). `make eco2-picture` draws the region of ECO 2's change
into `doc/images/qse_top_eco2_change.png`. Outputs go under `build/`.

## Tools

The project needs the sign-off command `signoff` installed on the machine. The block is signed off when one run
of `make signoff` gives SIGNOFF PASS at every level and the project's own checks pass (section Status).
Synthesis, layout, simulation and the equivalence check run on the four tools that `tools/README.rst` describes
with their versions and the steps that each runs.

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
| `eco/` | ECO 1's and ECO 2's netlist changes and their patches of the frozen RTL, model and bench |
| `doc/` | the specification, the interface, the review table, the integration notes and the releases |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
