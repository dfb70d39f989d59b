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

**Release 3.0** (160 MHz grade at 125 mW) is signed off on the layouts of
commit `ed7662d`. A clean checkout of `ed7662d` ran `make signoff release
handoff THREADS=8 SIGNOFF_FLAGS=--record` (2026-12-24, 122 minutes, exit 0),
which we call the release 3.0 run below: `SIGNOFF PASS` at `des_tile` (28),
`des_tile_160` (28), `des_top` (30) and `des_top_160` (30), every own script
passed (flat timing, weight loop, strict antenna, utilization, scan shift,
four-state reset, second bench), the release bars gave `SIGNOFF PASS` at all
four (29, 29, 31, 31) with nothing pending, and `make handoff` built and
read back every view. Its layouts are tile run 12 and top run 29 in
[runs/README.rst](runs/README.rst), and `runs/signoff.csv` holds its figures.

| figure (sign-off, workload, typical corner) | release 2.1 | release 3.0 |
|---|---|---|
| `power_mw`, `des_top_160` (goal at most 125) | 139.75 mW | 115.26 mW |
| `power_mw`, `des_top` (140 MHz) | 122.30 mW | 100.87 mW |
| tile, 160 / 140 MHz | 23.23 / 20.33 mW | 21.91 / 19.17 mW |
| cycles a block (at most 1,110) | 1,103.6 | 1,103.6 |
| setup / hold slack, top at 160 MHz | +0.327 / +0.054 ns | +0.337 / +0.124 ns |

The levers, their estimates and the runs are in
[runs/des_power_30.rst](runs/des_power_30.rst), with the breakdowns in
`runs/power_breakdown_*.txt`. Open: the power check prices SRAM clock edges
from independent pin duties; priced with the states that the wrappers'
logic gives, top run 28 reads 120.37 mW (estimate), still under the goal.
The strict antenna reading's highest ratio stays near 200 (199.64 on top
run 28), above the aim of 190. The top's mutant figure is 26 of 30, exactly
the bar. CI passed on a clean clone of `ed7662d` with an empty HOME in 26.5
minutes, but shared the machine with the release run, so it was not timed
alone. Later commits change documents and run records, and add release
3.1's area goal for `des_top_160`, which `tb/pending` lists until a layout
meets it.

The notes of every release, with what changed and how each rebuilds, are in
[doc/releases.rst](doc/releases.rst).

## Targets and results

Figures from the release 3.0 run, on tile run 12 and top run 29. The last
column names the sign-off configuration or the project's own script in that
run that gave the figure. Flat timing and the weight loop ran on both
levels' sign-off netlists and parasitics of each grade. Slow corner 1.08 V,
125 C; fast 1.32 V, -40 C; typical 1.2 V, 25 C; 5% OCV and 0.2 ns setup
uncertainty in.

| target | limit | 140 MHz | 160 MHz | run |
|---|---|---|---|---|
| core clock, setup | 7.142 ns; 6.25 ns | +1.229 ns (top), +0.868 ns (tile) | +0.337 ns (top), +0.535 ns (tile) | `des_top`, `des_tile`; `des_top_160`, `des_tile_160` |
| hold, every mode and corner | at least 0 | +0.124 ns (top), +0.086 ns (tile) | the same | the same four |
| pair of 1,024 x 1,024 frames | at most 33.3 ms | 32.28 ms | 28.25 ms (1,103.6 cycles a block, at most 1,110) | `des_top`; `des_top_160` |
| power, workload, typical corner | at most 125 mW at 160 MHz | 100.87 mW (tiles 4 x 19.17 mW) | 115.26 mW (tiles 4 x 21.91 mW) | the four |
| flat timing across the hierarchy | no violation | setup +1.074 ns, hold +0.071 ns | setup +0.182 ns, hold +0.071 ns | `make flat-timing` |
| crossings with the 0.31 ns offset | at least 0 | setup +1.510 ns from `s_axil_aclk` to `clk` and +1.074 ns the other way, hold +0.279 and +0.250 ns | setup +0.618 and +0.182 ns, hold +0.279 and +0.250 ns | `make flat-timing` |
| port register mean, slow and fast | 3.69 and 1.57 +/- 0.05 ns | 3.687 and 1.595 ns | the same | `make flat-timing` |
| insertion delay, every flop and SRAM clock pin | at most 5.1 ns | 3.298 to 3.843 ns slow, 1.414 to 1.665 ns fast | the same | `make flat-timing` |
| skew, same | at most 0.6 ns | 0.545 ns slow (0.251 ns fast) | the same | `make flat-timing` |
| weight loop, one cycle, no exception | setup and hold at least 0 | setup +1.543 ns slow, +4.717 ns fast; hold +0.904 ns slow, +0.328 ns fast | setup +0.651 ns slow, +3.825 ns fast; hold the same | `make loop-report` |
| outlines | die at most 6.05e6 and 4.86e5 um2 | 6.038e6 um2 (top), 4.843e5 um2 (tile) | the same | the four |
| top's own cells | at most 32,000 | 16,605 at synthesis; 29,851 placed, 950 spares among them | the same | `des_top_160` |
| tile cells | at most 30,000 | 11,991 at synthesis; 14,477 placed, 304 spares among them | the same | `des_tile_160` |
| utilization at the start | 53% and 60% (+/- 1) | 52.2% (top), 60.3% (tile); placed with spares 54.7% and 65.0% | the same | `make utilization` |
| static IR drop | 3% per rail; the top's share 2%, the tile's 1% | 0.123% (top), 0.052% (tile) | 0.140% (top), 0.060% (tile) | the four |
| DRC and LVS | clean, no waiver | clean | clean | the four |
| strict antenna reading | no marker over the rule | none, highest ratio 199.64 | the same layout | `make antenna-check` |
| coverage | 90% of lines and branches | 99.5% lines and 98.9% branches (top), 100% and 100% (tile) | the same | the four |
| mutants | 85% all, 70% control | 86.7% (26 of 30) and 95.0% (19 of 20) at the top, 93.3% (28 of 30) and 85.0% (17 of 20) in the tile | the same | the four |
| scan chains | at most 1,000 flip-flops each | 24 chains of 156 to 768 flip-flops, all 16,548 of the top with its tiles | the same | `make scan-shift` |

Cells by class in the final databases of the release 3.0 run. The run
keeps no cell count, so `make cell-counts-level` (`scripts/cell_counts.tcl`)
was run afterwards on its databases. The classes are those of
`runs/cell_counts.txt`: spares count with the cells of their kind, and fill
cells and macros are left out.

| level | logic | flop | gate | tie | port | scan | clock | design | rebuffer | setup | hold | antenna | total | area (um2) |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| `des_tile` | 8,608 | 3,071 | 18 | 467 | 167 | 4 | 654 | 124 | 1,158 | 55 | 135 | 16 | 14,477 | 304,489 |
| `des_top` | 12,008 | 4,264 | 50 | 2,335 | 209 | 5 | 1,478 | 311 | 3,269 | 343 | 5,508 | 71 | 29,851 | 526,412 |

## Building and testing

The test command, which `.ci/run` calls on every landing:

    make check

It runs the model's unit tests, then the top's mutants, the top's bench
with coverage and the tile's bench side by side (three `signoff run
--only` calls on `des_top_160` and `des_tile_160`, with 8, 4 and 3 jobs),
then the tile tested where it stands, the
tile's flow through placement with its design checks, equivalence, early
sign-off and layout checks with the spare rules, the top's synthesis with
its early sign-off and its placement with the spare rules, the spare check
on its bad list, the four-state reset checks, the second bench (`make
LEVEL=des_top extra-bench`) and the scan shift simulation. The second bench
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
| `make handoff` | the hand-off views of both levels under `build/handoff/`, with the spare lists, each read back |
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
3.0. `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` from the four runs,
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
only `SIGNOFF PASS` at all four configurations signs release 3.0 off.
Synthesis, layout, simulation and equivalence run on the team's tools, which
are named only in [tools/](tools/README.rst) with their versions. OpenROAD,
Verilator, Yosys and KLayout from the machine (the strict antenna reading
derives its deck from the kit's KLayout antenna deck at run time), the IHP
SG13G2 kit under `$PDK_ROOT` and OpenROAD-flow-scripts' IHP platform under
`$FLOW_HOME` are used where they lie. Python 3 needs NumPy and pytest.
