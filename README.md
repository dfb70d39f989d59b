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

**Release 3.4** closes the last limit that release 3.3 left unmet: the
wide-outline derivative `des_top_wide_160` is laid out again, and its clock
skew in flat timing is now within the 0.6 ns limit. The top's clock stage
had hung an SRAM's clock pin on a net that a small buffer drives, beside
the buffer in front of a clock gate, and that gate's registers came 0.40 ns
late; the derivative's clock stage now passes over any net whose other
loads an SRAM pin would make more than 0.03 ns later
([runs/des_34.rst](runs/des_34.rst)). The testbench's `rst_n` write sweep
is held to a tighter rule than in release 3.3 (below). The RTL, ports,
outline, pins, modes, budgets and both grades are release 3.3's, the tile's
layout is release 3.0's and the 1.4:1 top's release 3.3's, byte for byte.
The derivative's new layout is that of commit `44591a8`.

The release 3.4 run (2026-12-25) ran in a clean checkout of `44591a8`, one
whole sign-off at a time, with the record run and own scripts beside them:

- the sign-off command with its release bars: `SIGNOFF PASS` at
  `des_tile` (29 checks passed), `des_tile_160` (29), `des_top` (31),
  `des_top_160` (31) and `des_top_wide_160` (31), with nothing
  pending and every goal met;
- before the derivative's release run, `signoff run
  signoff/des_top_wide_160.toml --only
  size,placement,power,slack,constrained,exceptions,goals,bench,routing
  --record`, which wrote its new figures into `runs/signoff.csv` (the
  tile's and the top's are unchanged), since a release run compares with
  the record and may not write it;
- every own script: flat timing and the weight loop at both grades and for
  the derivative, the derivative's flat scan ports, the strict antenna
  reading of both tops, utilization, scan shift through every chain, the
  four-state reset checks on the final netlists and the second and third
  benches. All passed;
- `make handoff`, which built and read back the views of both levels and
  of the derivative (read-back: tile 20 of 20, top 24 of 24, derivative 19 of 19 checks
  passed).

Their final DEFs are byte for byte those that the records judged (SHA-256
`0a3752705cdd` tile, `11276fac360f` top, `45fd42e34c82` derivative).

![des_top_wide routed, tiles and SRAMs labelled](doc/images/des_top_wide_outline.png)

Closed in release 3.4: the derivative's clock skew (0.496 ns at the slow
corner, was 0.826 ns); the `rst_n` write sweep of `test=reset_core` again
fails a write answered SLVERR and done, unless the register port took it
before the second `clk` edge after `rst_n` fell, from which the core takes
no new access, and was seen to fail on RTL that breaks that rule.

Open, and not met:

- Flat setup across the hierarchy at 160 MHz reads +0.236 ns raw at the
  1.4:1 top, under the +0.25 ns floor (review finding AR-6); with the
  shared clock path credited, as sign-off's timer does, the worst port
  path reads +0.285 ns. The clock stage's new rule, tried at the top, made
  it +0.215 ns and was not kept there. The derivative reads +0.286
  ns raw and meets it.
- The `rst_n` write sweep is still looser than before release 3.3, which
  held that a write answered SLVERR is never done: one that the register
  port took before it read the core reset may be done, as the
  specification states, since the core can still execute it before its
  own reset. A half-done write fails.
- `test=intake_bursts` draws its bursts from the simulator's random
  generator, and Verilator, which sign-off runs, draws another pattern. The
  run was seen to hang the RTL before release 3.3 in the simulator only.
- The main bench's runs take 41 to 42 s together in Verilator (release 3.4
  run), over the 40 s that sign-off advises for its gate-level and mutant
  checks.
- The strict antenna reading's highest ratio is 199.30 at the top and
  199.79 in the derivative, with no marker, above the aim of 190.
- The derivative's cell area rose from 478,174 to 480,800 um2 (at most
  485,000), mostly in timing repair (`runs/cell_counts_wide.txt`).
- As for release 3.1: 70 of 15,693 compare points of the top's `rtl` check
  rest on 20,000 random cycles, not a proof; the top's mutant figure is 26
  of 30, exactly the bar; density and the kit's extra DRC rules are not run
  at the top; the `RESET_B` tie lever and a cut of the `scan_en` buffers
  were not built; the derivative's SRAM-pin drivers are not held in the
  capture columns.
- CI took 1,902 s (32 minutes) on a clean clone of `39db80f` with an empty
  HOME, alone on the machine, above the 20 minutes aimed at.

## Targets and results

Figures of the release 3.4 run (the tile's and the 1.4:1 top's equal release 3.3's, on the same layouts). The last column names the sign-off
configuration or the project's own script that gave each figure. Flat
timing and the weight loop ran on both levels' sign-off netlists and
parasitics. Slow corner 1.08 V, 125 C; fast 1.32 V, -40 C; typical 1.2 V,
25 C; 5% OCV and 0.2 ns setup uncertainty in.

| target | limit | `des_top` (140 MHz) | `des_top_160` | `des_top_wide_160` | run |
|---|---|---|---|---|---|
| core clock, setup at the top | 7.142 ns; 6.25 ns with at least +0.25 ns | +1.346 ns | +0.454 ns | +0.406 ns | the configurations |
| setup in the tile | the same | +0.868 ns | +0.535 ns | +0.535 ns | `des_tile`, `des_tile_160` |
| hold, every mode and corner | at least +0.05 ns beyond the 0.05 ns uncertainty | +0.118 ns (top), +0.086 ns (tile) | the same | +0.129 ns | the configurations |
| top's own cell area | at most 485,000 um2 | 474,054 um2 | the same layout | 480,800 um2 | sign-off's `cell_area_um2` |
| power, workload, typical corner | at most 125 mW at 160 MHz | 100.71 mW (tiles 4 x 19.17) | 115.08 mW (tiles 4 x 21.91) | 114.26 mW | the configurations |
| pair of 1,024 x 1,024 frames | at most 33.3 ms | 32.28 ms | 28.25 ms (1,103.6 cycles a block) | 28.25 ms | the configurations |
| die | at most 6.05e6 um2; 1.4:1, the derivative 2:1 | 2,899.20 x 2,082.78 um, 6.038e6 um2 | the same | 3,478.08 x 1,738.80 um, 6.048e6 um2 | the configurations |
| flat setup across the hierarchy | +0.25 ns margin at 160 MHz | +1.128 ns | +0.236 ns raw (margin not met), +0.285 ns credited | +0.286 ns raw, +0.306 ns credited | `make flat-timing` |
| flat hold | at least +0.05 ns | +0.071 ns | +0.071 ns | +0.071 ns | `make flat-timing` |
| crossings with the 0.31 ns pin offset | at least 0 | setup +1.199 / +1.177 ns, hold +0.228 / +0.195 ns | setup +0.307 / +0.285 ns, hold the same | setup +0.913 / +0.546 ns, hold +0.279 / +0.297 ns | `make flat-timing` |
| insertion delay, every flop and SRAM clock pin | at most 5.1 ns | 3.315 to 3.786 ns slow, 1.405 to 1.675 ns fast | the same | 3.144 to 3.640 ns slow, 1.379 to 1.643 ns fast | `make flat-timing` |
| skew, same | at most 0.6 ns | 0.471 ns slow (0.270 ns fast) | the same | 0.496 ns slow (0.264 ns fast) | `make flat-timing` |
| port register mean, slow and fast | 3.69 and 1.57 +/- 0.05 ns (the derivative records its own) | 3.686 and 1.587 ns | the same | 3.533 and 1.545 ns (recorded) | `make flat-timing` |
| SRAM clock lead | 0.3 +/- 0.1 ns | 0.262 to 0.365 ns | the same | 0.281 to 0.357 ns | `make flat-timing` |
| weight loop, one cycle, no exception | setup and hold at least 0 | setup +1.405 ns slow, hold +0.328 ns fast | setup +0.513 ns slow, hold +0.328 ns fast | setup +0.774 ns slow, hold +0.317 ns fast | `make loop-report` |
| scan ports flat, func and shift | +0.25 ns setup, +0.05 ns hold | not run | not run | func setup +0.439 ns raw, +0.657 ns credited; shift +9.089 ns raw; hold +0.161 ns raw | `make flat-scan` |
| top's own cells | at most 32,000 | 16,612 at synthesis; 25,594 placed, 950 spares among them | the same | 26,531 placed | the configurations |
| tile cells | at most 30,000 | 11,991 at synthesis; 14,477 placed | the same | the same | `des_tile`, `des_tile_160` |
| utilization at the start | 53% (top) and 60% (tile), +/- 1 | 52.2% (top), 60.3% (tile) | the same | 52.2% | `make utilization` |
| static IR drop | the top's share 2%, the tile's 1% | 0.079% (`VDD`), 0.106% (`VSS`); tile 0.052% | 0.090%, 0.121%; tile 0.060% | 0.104%, 0.114% | the configurations |
| DRC and LVS | clean, no waiver | clean | clean | clean | the configurations |
| strict antenna reading | no marker over the rule | none, highest ratio 199.30 | the same layout | none, highest ratio 199.90 | `make antenna-check` |
| coverage | 90% of lines and branches | 99.5% and 98.9% (top), 100% and 100% (tile) | the same | the same RTL | the configurations |
| mutants | 85% all, 70% control | 26 of 30 and 19 of 20 (top), 28 of 30 and 17 of 20 (tile) | the same | 26 of 30 and 19 of 20 | the configurations |
| scan chains | at most 1,000 flip-flops, by clock gate | 24 chains of 156 to 824, every flip-flop of the top and its tiles | the same | 24 chains of 156 to 768 | `make scan-shift` |
| four-state reset, final netlists | outputs known after reset | pass (top and tile) | the same | pass | `make reset-xcheck` |

Cells by class, from `make cell-counts` on the final databases, are in
`runs/cell_counts.txt` and `runs/cell_counts_wide.txt`.

Earlier releases, with their runs, figures and how each rebuilds, are in
[doc/releases.rst](doc/releases.rst). The metal-only ECO stages last ran at
commit `8df27e9` ([flow/README.rst](flow/README.rst)); no ECO is open, and
neither the build nor CI runs them.

## Building and testing

The test command, which `.ci/run` calls on every landing:

    make check

It runs the model's unit tests, then the top's mutants, the top's bench
with coverage and the tile's bench side by side (three `signoff run
--only` calls on `des_top_160` and `des_tile_160`, with 8, 4 and 3 jobs),
then the tile tested where it stands, the
tile's flow with its design checks, equivalence, early sign-off on the
placed DEF and layout checks with the spare rules, the top's flow through
placement with its early sign-off on the placed DEF and its layout check
with the spare rules, the spare check
on its bad list, the four-state reset checks, the second and third benches
(`make LEVEL=des_top extra-bench`) and the scan shift simulation, and last the
wide-outline derivative's flow through placement with its layout and spare
checks, the layout check on a die of the wrong aspect (`make
check-layout-bad`, which must fail on the outline alone) and its early
sign-off on the placed DEF. For the derivative, CI does not run its clock
tree, routing, sign-off, flat timing or hand-off; its RTL and bench are the
top's, which CI tests once. The second bench
holds the eight weight hold runs and the four vector zero runs, and the
third the two runs of one-beat units (`[[extra_bench]]` in
`signoff/des_top.common.toml`).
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
| `make LEVEL=des_top extra-bench` | the second and third benches' runs on the RTL |
| `make antenna-check` | the strict antenna reading of the top's GDS |
| `make utilization` | each level's utilisation |
| `make cell-counts` | each level's cells by class at every checkpoint, into `runs/` |
| `make signoff-excerpt` | excerpts of the last full and release runs into `runs/signoff/` |
| `make eco-sources`, `ECO=NAME` | an ECO's patched sources and layout stages ([flow/README.rst](flow/README.rst)) |
| `python3 model/make_cases.py` | regenerates `tests/cases/` from the model |

A release is rebuilt and judged from a clean checkout by `make signoff
release signoff-wide release-wide handoff THREADS=8 SIGNOFF_FLAGS=--record`;
`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, which is needed once
after any change of layout, since a release run compares its figures with
the record. The release 3.3 and 3.4 runs took a shorter path: the layouts
(about two minutes a top on 15 cores), `signoff run signoff/NAME.toml
--only size,placement,power,slack,constrained,exceptions,goals,bench,routing
--record` for each top whose layout changed, which may run side by side, then `signoff run
signoff/NAME.toml --release --out build/signoff/NAME` for each of the five
configurations, one at a time (17 to 27 minutes each), then the own
scripts of `make signoff` and `make signoff-wide` and `make handoff`.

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
only `SIGNOFF PASS` at all five configurations (`des_tile`,
`des_tile_160`, `des_top`, `des_top_160` and `des_top_wide_160`) signs
release 3.4 off.
Synthesis, layout, simulation and equivalence run on the team's tools, which
are named only in [tools/](tools/README.rst) with their versions. OpenROAD,
Verilator, Yosys and KLayout from the machine (the strict antenna reading
derives its deck from the kit's KLayout antenna deck at run time), the IHP
SG13G2 kit under `$PDK_ROOT` and OpenROAD-flow-scripts' IHP platform under
`$FLOW_HOME` are used where they lie. Python 3 needs NumPy and pytest.
