# Pongola-DES

Pongola-DES is the dual-energy subtraction engine of a cardiac angiography
image processor. It converts raw 14-bit detector counts to log2, matches each
high-kV frame against the low-kV frame before it in 16x16 blocks over a
+/-7 pixel search, and sends log H - w * log L for every pixel, with one weight
w per 64x64 region adapted by a delayed LMS loop. It is built in IHP SG13G2 as
a hardened matching tile (`des_tile`, 30 SAD elements), placed four times,
under a top (`des_top`) that holds the log table, the feeders, vector
smoothing, the subtraction pipeline, the register file and ten SRAMs. One
layout per level serves two speed grades: 160 MHz, and the 140 MHz of
releases 1.0 and 1.1.

![des_top routed](doc/images/des_top.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the review findings with their
covering tests are in [doc/design_review.rst](doc/design_review.rst), and what
chip integration needs to know is in [doc/integration.rst](doc/integration.rst).

## Status

**Release 3.2** (the wide-outline derivative) adds `des_top_wide_160`: the
same engine, RTL, testbench and tile layout, laid out again at the top in a
2:1 die (3,478.08 x 1,738.80 um) at 160 MHz for a chip that places it along
its south edge. Its layouts are those of commit `3c7d8ca`. A clean checkout of `3c7d8ca`
ran `make signoff-wide THREADS=8 SIGNOFF_FLAGS=--record` (2026-12-25, 95
minutes, while only the checks of this page's records shared the machine)
and then `make release-wide` (25 minutes), which we call the release 3.2
run: `SIGNOFF PASS` at `des_tile_160` (28) and `des_top_wide_160` (30),
with every goal met; every own script on the derivative's layout passed
(flat timing, the flat scan ports, the weight loop, the strict antenna
reading, utilization, scan shift through every chain and the four-state
reset check on its final netlist); and the release bars gave `SIGNOFF
PASS` at `des_top_wide_160` (31) with nothing pending. `runs/signoff.csv`
holds its figures. Its final DEF and GDS are those of run W8, byte for byte
(SHA-256 `93cd5b2b174c` and `4f04770ff3aa`). For its hand-off, the same checkout ran the tile's 140 MHz sign-off
(`SIGNOFF PASS des_tile`, 29) and `handoff-level` of the tile and the
derivative: the tile's read-back passed 20 of 20, and the derivative's
first read-back failed its spare count (it held the wide top's six route
clusters to the top's four). `da8d565` gives the read-back the derivative's
settings; run again on the same views, it passed 19 of 19 (GDS, LEF,
Liberty at three corners, netlists, SPEF, SDC of both modes, the scan
description, the spare list and the weight loop reports, in
`build/handoff/des_top_wide/`).

![des_top_wide routed, tiles and SRAMs labelled](doc/images/des_top_wide_outline.png)

| target (160 MHz) | limit | `des_top_160` (release 3.1, top run 35) | `des_top_wide_160` (release 3.2 run) |
|---|---|---|---|
| die | at most 6.05e6 um2; 2:1 for the derivative | 2,899.20 x 2,082.78 um, 6.038e6 um2 | 3,478.08 x 1,738.80 um, 6.048e6 um2, aspect 2.000 |
| setup, top | margin at least +0.25 ns | +0.393 ns | +0.318 ns |
| hold, every mode and corner | at least +0.05 ns with the uncertainty | +0.114 ns | +0.077 ns |
| top's own cell area | at most 485,000 um2 | 472,172 um2 | 475,202 um2 |
| power, workload, typical corner | at most 125 mW | 114.25 mW | 114.37 mW |
| pair of 1,024 x 1,024 frames | at most 33.3 ms | 28.25 ms (1,103.6 cycles a block) | 28.25 ms (1,103.6) |
| flat setup across the hierarchy | margin at least +0.25 ns | +0.187 ns raw; +0.305 ns credited (recorded later) | +0.163 ns raw (open); +0.263 ns credited |
| flat hold | at least +0.05 ns | +0.071 ns | +0.071 ns |
| scan ports flat, func and shift | +0.25 ns setup, +0.05 ns hold | not run | func setup +0.176 ns raw, +0.509 ns credited; shift +9.126 ns; hold +0.154 ns raw |
| crossings with the 0.31 ns offset | at least 0 | setup +0.657 / +0.322 ns | setup +0.858 / +0.483 ns, hold +0.215 / +0.268 ns |
| insertion delay, skew | at most 5.1 ns, 0.6 ns | 3.319 to 3.836 ns, 0.518 ns | 3.214 to 3.717 ns, 0.503 ns |
| port register mean, slow / fast | 3.69 / 1.57 +/- 0.05 ns (derivative: recorded) | 3.670 / 1.567 ns | 3.580 / 1.517 ns |
| weight loop, one cycle | setup and hold at least 0 | setup +0.916 ns slow, hold +0.291 ns fast | setup +0.608 ns slow, hold +0.325 ns fast |
| top's own cells | at most 32,000 | 25,465 placed | 26,042 placed |
| utilization at the start | 53% +/- 1 | 52.2% | 52.2% |
| static IR drop, top | 2% | 0.090% | 0.116% |
| DRC, LVS | clean | clean | clean |
| strict antenna reading | no marker | none, highest 199.54 | none, highest 199.66 |
| scan chains | at most 1,000, by clock gate | 24 of 156 to 768 | 24 of 156 to 768 |
| four-state reset, final netlist | outputs known | pass | pass |

The derivative's figures come from the release 3.2 run on the layout of
`3c7d8ca` (sign-off of `des_top_wide_160`, `make flat-timing`, `flat-scan`,
`loop-report`, `antenna-check`, `utilization`, `scan-shift` and
`reset-xcheck`, all with `VARIANT=wide`); release 3.1's from its release run
(top run 35), but for its credited flat reading, which the new flat timing
gave on the same layout today. "Credited" is flat timing with the clock
path that a port budget's reference register shares with the path's own
register credited, as sign-off's timer does; the raw reading leaves that
credit out. The floorplan against the plan, each run that decided the
layout, the congestion map, the clock and the area by class are in
[runs/des_wide_32.rst](runs/des_wide_32.rst).

Closed for release 3.2: the derivative's configuration on its locked limits
with every goal met (area 475,202 um2, power 114.37 mW, die 6,047,686 um2);
the floorplan from the data flow, with the tiles, SRAMs and pins at release
3.1's places and the layout check holding the die's aspect (and failing on
the draft's die, `make check-layout-bad`); the clock's band and branch point
derived from the floorplan; the strict antenna reading with no marker; the
scan chains by clock gate and the SRAM ties shared; the review findings
WR-1 to WR-8, each with its test or run (doc/design_review.rst); release
3.1's final DEFs rebuilt byte for byte from a clean checkout of `3af17ec`.

Open, and not met:

- Flat setup across the hierarchy reads +0.163 ns raw, under the +0.25 ns
  floor; with the shared clock path credited it reads +0.263 ns. The cause
  of release 3.1's 0.296 ns between flat timing and its own sign-off is the
  flat timer, which credits no shared clock path on port paths with a
  reference register (0.284 ns of it), where sign-off's timer does; the
  last 0.012 ns is the reference register that flat timing picks with the
  tiles in the mean. The fix is in the measurement. Two layout attempts at
  the raw figure (the shorter trunk, and the tiles aimed at the top's mean)
  left it at +0.163 ns. WR-8 and AR-6 are met by the credited reading and
  stay open for the raw one.
- The GDS hashes recorded for release 3.1 are not reproduced: the stream
  wrote its date into the GDS headers. Its final DEFs are, byte for byte,
  and from `b95b109` the stream writes no date.
- The registers that drive SRAM pins are not held in their capture
  columns, as in release 3.1; holding them there (run W6) overflowed global
  route. Only the read data's registers stand in the columns.
- As for release 3.1: 69 of 15,687 compare points of the derivative's
  `rtl` check rest on 20,000 random cycles, not a proof; the top's mutant
  figure is 26 of 30, exactly the bar; density and the kit's extra DRC rules
  are not run at the top; the `RESET_B` tie lever and a cut of the
  `scan_en` buffers were not built.

CI: `.ci/run` (which calls `make check`) passed on a clean clone of
`1ed8f0a` with an empty HOME and nothing else running on the machine, in
1,834 s (30.6 minutes, 2026-12-25). For the derivative it runs the flow
through placement (synthesis, floorplan, scan, power grid, placement,
stitching) with the layout and spare checks, the layout check on the
draft's die, which must fail on the outline alone, and the early sign-off
on the placed DEF; it does not run its clock tree, routing, sign-off, flat
timing or hand-off, and its RTL and bench, the top's, are tested once. The
whole run took 73 s less than release 3.1's 1,907 s at `bf9cdae`, though the
derivative's steps were added; they were not timed on their own, so the
run-to-run spread of the bench streams, which take about 27 minutes, hides
what they cost. CI stays above the 20 minutes aimed at, and that is open.
No check was dropped to shorten it.

**Release 3.1** (area recovery at the top) is signed off on the layouts of
commit `930deb4`. A clean checkout of `930deb4` ran `make signoff release
handoff THREADS=8 SIGNOFF_FLAGS=--record` (2026-12-24, 244 minutes while
other `signoff run --only` calls shared the machine; make ran to its
last step with no error), which we call the release 3.1 run below: `SIGNOFF PASS` at `des_tile`
(28), `des_tile_160` (28), `des_top` (30) and `des_top_160` (30), with the
area goal (`cell_area_um2` of `des_top_160` at most 485,000 um2) and the
power goal met; every own script passed (flat timing, weight loop, strict
antenna, utilization, scan shift, four-state reset, second bench); the
release bars gave `SIGNOFF PASS` at all four (29, 29, 31 and 31) with nothing
pending; and `make handoff` built and read back every view. Its layouts are
tile run 13 and top run 35 in [runs/README.rst](runs/README.rst), and
`runs/signoff.csv` holds its figures. The tile's layout is release 3.0's,
byte for byte.

Commit `5acafd7` then changed only the `ties` test case and its generator
(a near tie across tiles, which catches a tile mutant that had survived
since release 3.0; see [tb/README.rst](tb/README.rst)). The layouts do not
depend on it. Its bench, coverage and mutant checks were run again on the
release 3.1 layouts with `signoff run --only`: `des_tile_160` (lock,
design, bench, mutants: 28 of 30 and 17 of 20 caught, the new catch by
`test=ties`) and `des_top_160` (lock, design, bench, coverage, mutants:
26 of 30 and 19 of 20 caught, 99.5% of lines and 98.9% of branches, as in
the release run), and the gate-level runs of both (`--only
lock,design,gatesim`: 24 of 24 runs passed at each level). The tile's
coverage, run again apart (`--only lock,design,bench,coverage`), stays at
100% of lines and branches.

Area of the top's own standard cells by class, from `make cell-counts`
(`runs/cell_counts.txt`) on the final databases of the release 3.0 and 3.1
runs; the sum is sign-off's `cell_area_um2`:

| class (um2) | release 3.0 | release 3.1 | change |
|---|---|---|---|
| flip-flops | 267,606 | 267,606 | 0 |
| logic | 102,806 | 104,426 | +1,620 |
| synthesis buffers (design) | 2,762 | 2,805 | +43 |
| repair buffers (rebuffer) | 26,606 | 26,247 | -359 |
| setup repair (resized, cloned) | 3,458 | 1,441 | -2,017 |
| port buffers | 2,130 | 2,099 | -31 |
| scan | 42 | 45 | +3 |
| hold cells | 51,476 | 23,386 | -28,090 |
| tie cells | 15,495 | 5,871 | -9,624 |
| clock cells | 40,127 | 24,320 | -15,807 |
| clock gates | 1,542 | 1,542 | 0 |
| spares | 12,247 | 12,247 | 0 |
| antenna diodes | 114 | 136 | +22 |
| **top, `cell_area_um2` (goal at most 485,000)** | **526,412** | **472,172** | **-54,240** |
| tile, unchanged layout | 304,489 | 304,489 | 0 |

| figure (sign-off, workload, typical corner) | release 3.0 | release 3.1 |
|---|---|---|
| `power_mw`, `des_top_160` (goal at most 125) | 115.26 mW | 114.25 mW |
| `power_mw`, `des_top` (140 MHz) | 100.87 mW | 99.99 mW |
| tile, 160 / 140 MHz | 21.91 / 19.17 mW | 21.91 / 19.17 mW |
| hold cells at the top | 5,508 | 2,297 |
| setup / hold slack, top at 160 MHz | +0.337 / +0.124 ns | +0.393 / +0.114 ns |

The breakdown of release 3.0, each lever with its plan estimate, its
measured effect and its run (failed trials too), and the figures of top
run 34, which the release run rebuilt with the same stage keys, are in
[runs/des_area_31.rst](runs/des_area_31.rst), with the tables by cause in
`runs/area_breakdown_30.txt` and `runs/area_breakdown_31.txt`.

Closed: the area goal; release 3.0's records (targets, Tools, release
notes, drop-in figures, pictures, excerpts, cell counts, survivors); the
chains ordered by clock gate with the hand-off's scan description; the
SRAM ties shared by kind; downsizing at global route ahead of the antenna
repair; the review findings AR-1 to AR-5 (doc/design_review.rst).

Open, and not met:

- Setup across the hierarchy at 160 MHz is +0.187 ns in flat timing
  (`s_axis_tvalid` into `u_stream_in.entry_data`), under the +0.25 ns floor,
  where the top alone reads +0.483 ns on that path and sign-off +0.393 ns
  on the top. Release 3.0 read +0.182 ns flat. One trial that tightened the
  stream inputs' budget in the top's repairs reached +0.207 ns and was not
  kept (runs/des_area_31.rst). AR-6 stays open with it.
- The strict antenna reading's highest ratio is 199.54 (an SRAM write-data
  input, `u_window0.u_macro` `A_DIN[17]`), with no marker, above the aim
  of 190. Three attempts (a repair margin of 25, diodes at every port,
  block and tile-driven gate, and those with a margin of 50) missed; each is
  in runs/des_area_31.rst. A fix needs the strict reading inside an ECO
  stage, which was not built.
- Not built: the `RESET_B` tie lever (about 700 um2, since those ties were
  already shared) and a cut of the `scan_en` buffers over what the fanout
  limit needs. The top's core-clock chains run from 409 to 751 flip-flops,
  less even than before, within the limit of 1,000.
- As in release 3.0: 64 of 15,687 compare points of the `rtl` check rest on
  20,000 random cycles, not a proof; the power check prices SRAM clock
  edges from independent pin duties; the top's mutant figure is 26 of 30,
  exactly the bar; density and the kit's extra DRC rules at the top are
  not run.

The notes of every release, with what changed and how each rebuilds, are in
[doc/releases.rst](doc/releases.rst).

## Targets and results

Figures of release 3.1's four configurations, from the release 3.1 run,
on tile run 13 and top run 35; the derivative's are in the table under
Status. The last
column names the sign-off configuration or the project's own script in that
run that gave the figure. Flat timing and the weight loop ran on both
levels' sign-off netlists and parasitics of each grade. Slow corner 1.08 V,
125 C; fast 1.32 V, -40 C; typical 1.2 V, 25 C; 5% OCV and 0.2 ns setup
uncertainty in.

| target | limit | 140 MHz | 160 MHz | run |
|---|---|---|---|---|
| core clock, setup | 7.142 ns; 6.25 ns; margin at least +0.25 ns at 160 MHz | +1.285 ns (top), +0.868 ns (tile) | +0.393 ns (top), +0.535 ns (tile) | `des_top`, `des_tile`; `des_top_160`, `des_tile_160` |
| hold, every mode and corner | at least 0 | +0.114 ns (top), +0.086 ns (tile) | the same | the same four |
| top's own cell area | at most 485,000 um2 | 472,172 um2 | the same layout | `des_top_160` |
| pair of 1,024 x 1,024 frames | at most 33.3 ms | 32.28 ms | 28.25 ms (1,103.6 cycles a block, at most 1,110) | `des_top`; `des_top_160` |
| power, workload, typical corner | at most 125 mW at 160 MHz | 99.99 mW (tiles 4 x 19.17 mW) | 114.25 mW (tiles 4 x 21.91 mW) | the four |
| flat timing across the hierarchy | no violation; +0.25 ns setup margin at 160 MHz | setup +1.079 ns, hold +0.071 ns | setup +0.187 ns (margin not met), hold +0.071 ns | `make flat-timing` |
| crossings with the 0.31 ns offset | at least 0 | setup +1.549 ns from `s_axil_aclk` to `clk` and +1.214 ns the other way, hold +0.271 and +0.278 ns | setup +0.657 and +0.322 ns, hold the same | `make flat-timing` |
| port register mean, slow and fast | 3.69 and 1.57 +/- 0.05 ns | 3.670 and 1.567 ns | the same | `make flat-timing` |
| insertion delay, every flop and SRAM clock pin | at most 5.1 ns | 3.319 to 3.836 ns slow, 1.399 to 1.670 ns fast | the same | `make flat-timing` |
| skew, same | at most 0.6 ns | 0.518 ns slow (0.271 ns fast) | the same | `make flat-timing` |
| weight loop, one cycle, no exception | setup and hold at least 0 | setup +1.808 ns slow, +4.847 ns fast; hold +0.802 ns slow, +0.291 ns fast | setup +0.916 ns slow, +3.955 ns fast; hold the same | `make loop-report` |
| outlines | die at most 6.05e6 and 4.86e5 um2 | 6.038e6 um2 (top), 4.843e5 um2 (tile) | the same | the four |
| top's own cells | at most 32,000 | 16,605 at synthesis; 25,465 placed, 950 spares among them | the same | `des_top_160` |
| tile cells | at most 30,000 | 11,991 at synthesis; 14,477 placed, 304 spares among them | the same | `des_tile_160` |
| utilization at the start | 53% and 60% (+/- 1) | 52.2% (top), 60.3% (tile); placed with spares 53.8% and 65.0% | the same | `make utilization` |
| static IR drop | 3% per rail; the top's share 2%, the tile's 1% | 0.079% (top), 0.052% (tile) | 0.090% (top), 0.060% (tile) | the four |
| DRC and LVS | clean, no waiver | clean | clean | the four |
| strict antenna reading | no marker over the rule | none, highest ratio 199.54 | the same layout | `make antenna-check` |
| coverage | 90% of lines and branches | 99.5% lines and 98.9% branches (top), 100% and 100% (tile) | the same | the four |
| mutants | 85% all, 70% control | 86.7% (26 of 30) and 95.0% (19 of 20) at the top, 90.0% (27 of 30) and 85.0% (17 of 20) in the tile | the same | the four |
| scan chains | at most 1,000 flip-flops each | 24 chains of 156 to 768 flip-flops, all 16,548 of the top with its tiles, spares included | the same | `make scan-shift` |

Cells by class in the final databases of the release 3.1 run, from `make
cell-counts` (`scripts/cell_counts.tcl`, `runs/cell_counts.txt`). Spares
have their own column here (release 3.0's table counted them with their
kind), and fill cells and macros are left out.

| level | flop | logic | design | rebuffer | setup | port | scan | hold | tie | clock | gate | spare | antenna | total | area (um2) |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| `des_tile` | 3,055 | 8,400 | 124 | 1,158 | 55 | 167 | 4 | 135 | 403 | 654 | 18 | 304 | 0 | 14,477 | 304,489 |
| `des_top` | 4,214 | 11,578 | 338 | 3,368 | 154 | 209 | 6 | 2,297 | 809 | 1,467 | 50 | 950 | 25 | 25,465 | 472,172 |

## Building and testing

The test command, which `.ci/run` calls on every landing:

    make check

It runs the model's unit tests, then the top's mutants, the top's bench
with coverage and the tile's bench side by side (three `signoff run
--only` calls on `des_top_160` and `des_tile_160`, with 8, 4 and 3 jobs),
then the tile tested where it stands, the
tile's flow through placement with its design checks, equivalence, early
sign-off and layout checks with the spare rules, the top's flow through
placement with its early sign-off on the placed DEF and its layout check
with the spare rules, the spare check
on its bad list, the four-state reset checks, the second bench (`make
LEVEL=des_top extra-bench`) and the scan shift simulation, and last the
wide-outline derivative's flow through placement with its layout and spare
checks, the layout check on a die of the wrong aspect (`make
check-layout-bad`, which must fail on the outline alone) and its early
sign-off on the placed DEF. For the derivative, CI does not run its clock
tree, routing, sign-off, flat timing or hand-off; its RTL and bench are the
top's, which CI tests once. The second bench
holds the eight weight hold runs and the four vector zero runs
(`[[extra_bench]]` in `signoff/des_top.base.toml`).
Other targets:

| target | result |
|---|---|
| `make tile-place`, `make top-place` | a level through placement |
| `make tile-gds tile-views` | the tile's GDS, LEF and Liberty views (slow, typical, fast) |
| `make top-gds` | the top's GDS, with the tiles and SRAMs merged |
| `make signoff` | both levels rebuilt to GDS; the sign-off command on `des_tile`, `des_tile_160`, `des_top` and `des_top_160` in that order; flat timing and the weight loop at both grades, the strict antenna reading, utilisation, scan shift and the four-state reset checks on the final netlists, and the second bench |
| `make release` | the sign-off command with its release bars on all four configurations, after `make signoff` |
| `make signoff-wide` | the wide-outline derivative: the tile to its views and its 160 MHz sign-off, `des_top_wide_160` to GDS and its sign-off, then flat timing, the flat scan ports, the weight loop, the strict antenna reading, utilisation, scan shift and the four-state reset check on its layout |
| `make release-wide` | the derivative's release bars, after `make signoff-wide` |
| `make LEVEL=des_top VARIANT=wide place` (or any stage) | the derivative's flow, into `build/des_top_wide/`, with `flow/des_top/wide.mk` over the top's settings |
| `make LEVEL=des_top VARIANT=wide check-layout-bad` | the layout check on the derivative's placed DEF with a die of aspect 1.983, which must fail on the outline alone |
| `make LEVEL=des_top VARIANT=wide GRADE=160 flat-scan` | the scan and test ports flat in func and shift, raw and credited |
| `make LEVEL=des_top VARIANT=wide outline-picture` | the small routed picture with tiles and SRAMs labelled |
| `make cell-counts CELL_TOP=des_top_wide CELL_TAG=wide_32` | the derivative's cells by class, into `runs/cell_counts_wide.txt` |
| `make handoff` | the hand-off views of both levels and of the derivative under `build/handoff/`, with the spare lists, each read back |
| `make LEVEL=des_top ECO=NAME eco` | an ECO's plan, connections, scratch route and splice on the base's routed top; no ECO is open, so no configuration uses it now |
| `make LEVEL=des_tile check-layout` | the floorplan check with the spare rules; `make check-spares-bad` runs it on the bad list |
| `make LEVEL=des_tile compare-views` | the timing views under the 140 MHz constraints, compared with the 160 MHz ones, into `runs/` |
| `make LEVEL=des_top GRADE=140 signoff` | one level's sign-off run at one grade (160 by default) |
| `make GRADE=140 flat-timing` | timing across the hierarchy at one grade, with insertion delay, skew, SRAM clock offsets, tile latency, port register mean and crossings |
| `make GRADE=140 loop-report`, `make loop-excerpt` | the weight loop's timing at both corners, and the copies of both grades in `runs/` |
| `make LEVEL=des_top extra-bench` | the second bench's runs on the RTL |
| `make antenna-check` | the strict antenna reading of the top's GDS |
| `make utilization` | each level's utilisation |
| `make cell-counts` | each level's cells by class at every checkpoint, into `runs/` |
| `make signoff-excerpt` | excerpts of the last full and release runs into `runs/signoff/` |
| `make eco-sources`, `ECO=NAME` | an ECO's patched sources and layout stages ([flow/README.rst](flow/README.rst)) |
| `python3 model/make_cases.py` | regenerates `tests/cases/` from the model |

A release is rebuilt and judged from a clean checkout by `make signoff
release handoff THREADS=8`, which took 122 minutes on 15 cores for release
3.0 with the machine to itself, and 244 minutes for release 3.1 while
other sign-off runs shared it. `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` from the four runs,
which is needed once after any change of layout.

A stage runs again when the content of its inputs changes, and `THREADS` is
one of them: give every call on one build the same value (8 here), or every
stage is built again. `GRADE` is not: the stages always take the 160 MHz
periods.

`build/` is ignored. Point it at a cache folder (`ln -s /var/cache/NAME/build
build`) before the first build. The flow is described in
[flow/README.rst](flow/README.rst), the testbench in
[tb/README.rst](tb/README.rst), the own checks in
[tests/README.rst](tests/README.rst) and the runs in
[runs/README.rst](runs/README.rst).

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only `SIGNOFF PASS` at all four configurations signs release 3.1 off, and
at `des_top_wide_160` (after `des_tile_160`) release 3.2's derivative.
Synthesis, layout, simulation and equivalence run on the team's tools, which
are named only in [tools/](tools/README.rst) with their versions. OpenROAD,
Verilator, Yosys and KLayout from the machine (the strict antenna reading
derives its deck from the kit's KLayout antenna deck at run time), the IHP
SG13G2 kit under `$PDK_ROOT` and OpenROAD-flow-scripts' IHP platform under
`$FLOW_HOME` are used where they lie. Python 3 needs NumPy and pytest.
