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

**Release 2.0** is the 160 MHz grade with ECO 1, the weight hold, folded
into the sources. It is commit `486247c`, signed off at both grades. On a
clean checkout, cloned at `6dd9f11`, `make signoff release handoff THREADS=8
SIGNOFF_FLAGS=--record` (2026-12-23, 107 minutes) built one layout per
level against the 160 MHz constraints and gave `SIGNOFF PASS des_tile:
28 passed`, `SIGNOFF PASS des_tile_160: 28 passed`, `SIGNOFF PASS
des_top: 30 passed` and `SIGNOFF PASS des_top_160: 30 passed`.
The sign-off runs wrote their figures to `runs/signoff.csv` (`--record`),
so their record check did not compare. Every own script passed, flat timing
and the weight loop at both grades. The release bars, which compare the
record too, gave `SIGNOFF PASS` at all four (29, 29, 31 and
31 passed), with nothing pending, and `make handoff` read back every
view of both levels (18 checks of the tile's 14 files and 22 of the top's
18, with SDC by mode and grade). The commits after `6dd9f11`
change only documents and run records (the figures that `--record` wrote
to `runs/signoff.csv` among them). The layouts are tile run 7 and top run 22
of [runs/README.rst](runs/README.rst), and the excerpts in
[runs/signoff/](runs/signoff/) come from that checkout.

**Release 1.1** (140 MHz, release 1.0 with ECO 1 made on its routed top) is
commit `fb893df`, and **release 1.0** is commit `18b4033`. Both were signed
off from clean checkouts, as their READMEs describe, and rebuild from their
commits (see the release notes).

| item | state | evidence |
|---|---|---|
| specification, interface, review table | closed | [doc/](doc/plan.rst): DR-1 to DR-11, the later cases, EC-1 to EC-6 and GR-1 to GR-6, each with a test or run |
| reference model and cases | closed | `make check-model` (pytest), `tests/cases/` with their generator |
| RTL, full size (four tiles of 30 elements, ten SRAMs) | closed | release 1.1's function, ECO 1 folded in; sign-off design, rtl and equiv checks |
| testbench, 12 runs against the model, the hold among them | closed | release 1.1's testbench; five cases carry a hold sequence; sign-off bench 16 of 16 and gatesim 24 of 24 at both grades |
| hold runs only the testbench's own tasks judge | closed | second bench (`[[extra_bench]]`), `make extra-bench` 8 of 8, in CI and `make signoff`; the sign-off command plays it only in mutants and coverage |
| `des_tile` and `des_tile_160` on one layout | closed | `SIGNOFF PASS` at both grades, release bars too (tile run 7) |
| `des_top` and `des_top_160` on one layout | closed | `SIGNOFF PASS` at both grades, release bars too (top run 22); each reads its own grade's tile run |
| drop-in: outline, pins, tile placements | closed | release 1.x's outlines kept by the floorplan settings; die 6.038e6 and 4.843e5 um2 |
| drop-in: mean clock arrival at the port registers | closed | `make flat-timing`: 3.716 ns slow, 1.609 ns fast, against 3.69 and 1.57 +/- 0.05 ns |
| register-port crossings with the 0.31 ns pin offset | closed | in both grades' constraints; flat timing at 160 MHz: setup +0.435 and +0.219 ns, hold +0.303 and +0.249 ns |
| flat timing, skew, SRAM clock offsets, tile latency | closed | `make flat-timing` at both grades, all PASS |
| weight loop in one cycle, no exception | closed | `make loop-report` at both grades and corners, [runs/weight_loop_160.txt](runs/weight_loop_160.txt), [runs/weight_loop_140.txt](runs/weight_loop_140.txt) |
| antennas across the tile and SRAM edges | closed | `make antenna-check`: no marker, highest ratio 197.22 against 200 |
| scan shift through every chain, four-state reset | closed | on both levels' final netlists |
| hand-off views | closed | `make handoff`: both levels, SDC by mode and grade, loop report of each grade, read back |
| mutant survivors | within the bars | as in release 1.1; [tb/README.rst](tb/README.rst) gives the reason for each. The tile's row index mutant is proved equivalent or left a survivor as the sign-off command's prover ends within its 20 s processor limit or not |
| equivalence of 65 of about 15,700 compare points | open | the rtl check rests them on 20,000 random cycles, not a proof (multiplier product bits in `log_convert` and `subtract`) |
| layout density; the kit's extra DRC rules at the top | not run | sign-off leaves density out at both levels, and the extra rules out above 10,000 cells, also at a release, and says so |

`signoff/pending` holds no row, and `tb/pending` holds only the locked `*`
row, which lists nothing. Thin margins that a chip team should know, at
160 MHz: the top's worst setup path in flat timing has +0.050 ns, the
top's flat clock skew is 0.518 ns against 0.6 ns, and the strict antenna
reading's highest ratio is 197.22 against 200.

## Release notes

### Release 2.0

What changed:

- A 160 MHz grade (`clk` 6.25 ns, `s_axil_aclk` 12.5 ns, scan shift still
  20 ns) of release 1.1's function, as a drop-in replacement: the same
  ports, outline, pin sides and order, tile footprint and placements,
  SRAMs, modes and port budgets in ns, and the mean clock arrival at the
  port registers within 0.05 ns of release 1.x. A workload pair takes
  28.25 ms instead of 32.28 ms.
- One layout per level, built against the 160 MHz constraints, is judged
  by four configurations: `des_tile` and `des_top` at 140 MHz,
  `des_tile_160` and `des_top_160` at 160 MHz. The constraint files take
  the periods from `CLK_PERIOD_NS` and `AXIL_PERIOD_NS`, which each
  configuration's modes set, and each grade has its own design file.
- Both grades' constraints carry the 0.31 ns tolerance of offset between
  the `s_axil_aclk` and `clk` pins on every crossing.
- ECO 1 is folded into `rtl/`, `model/` and `tb/`. Its configuration,
  design file, patches and targets are retired, and its flow
  (`flow/des_top/eco.tcl`, `scripts/eco_plan.py`) stays for the next ECO.
- Five of the main bench's cases carry a hold sequence, so the twelve runs
  play the hold on the RTL and on the netlists. The hold checks that only
  the testbench's own tasks make stay a second bench.
- Layout: the tiles' port budgets scale with the period, the top's trunk
  carries two more buffers, and the clock trim takes out hold cells that
  no longer hold anything before it repairs setup and then hold. The
  records are [runs/des_grade_160.rst](runs/des_grade_160.rst).
- Flat timing reports the port-register mean against release 1.x and the
  crossings' least slacks. The own timing scripts and the hand-off run at
  both grades.

What stays open:

- The 65 compare points, density and the kit's extra rules, as in release
  1.x.
- The second bench is judged by `make extra-bench`, not by the sign-off
  command's bench check.
- The bench takes about 34 s of the 40 s that the sign-off command wants
  for all its runs together.
- One set of Liberty views of each level serves both grades. Their arcs
  do not depend on the period, but this was not checked view against view.

How to rebuild:

- Release 2.0: `make signoff release handoff THREADS=8` at its commit. The
  views are in `build/handoff/des_tile/` and `build/handoff/des_top/`.
- Release 1.1: `git checkout fb893df`, then the same command. It builds
  release 1.0's tile and top and the ECO on them, and the views of release
  1.1's top are in `build/handoff/des_top_weight_hold/`.
- Release 1.0: `git checkout 18b4033`, then the same command.

### Release 1.1

Release 1.0 with ECO 1, the weight hold (`CTRL` bit 3, written only while
idle, read back, reset by `rst_n`), made on release 1.0's routed top: 59
gates, 4 fan-out buffers and one scan register added, 79 gates removed, no
cell moved, 268 nets routed again, chain 18 of 581 flip-flops. Its worst
setup path was in the weight loop (+0.824 ns at 140 MHz), since the ECO's
gates were of drive strength 1 and not repaired. Release 2.0 synthesizes
the hold with the loop instead. Its records stay in
[runs/des_top_weight_hold_01_eco.rst](runs/des_top_weight_hold_01_eco.rst),
[runs/signoff/des_top_weight_hold.txt](runs/signoff/des_top_weight_hold.txt)
and [runs/weight_loop_weight_hold.txt](runs/weight_loop_weight_hold.txt).

## Targets and results

Figures from the sign-off runs of tile run 7 and top run 22 in the clean
checkout above, unless a script is named. The own scripts ran on the same
layouts, flat timing and the weight loop on both levels' sign-off netlists
and parasitics of each grade. Slow corner 1.08 V, 125 C; fast 1.32 V,
-40 C; 5% OCV and 0.2 ns setup uncertainty in.

| target | limit | 140 MHz | 160 MHz |
|---|---|---|---|
| core clock | 7.142 ns; 6.25 ns | setup slack +1.108 ns (top), +0.830 ns (tile) | +0.216 ns (top), +0.481 ns (tile) |
| register clock | 14.284 ns; 12.5 ns | included in the above | included in the above |
| hold, every mode and corner | at least 0 | +0.078 ns (top), +0.098 ns (tile) | +0.078 ns (top), +0.098 ns (tile) |
| pair of 1,024 x 1,024 frames | at most 33.3 ms | 32.28 ms | 28.25 ms (1,103.6 cycles a block) |
| flat timing across the hierarchy | no violation | setup +0.942 ns, hold +0.093 ns | setup +0.050 ns, hold +0.093 ns |
| crossings with the 0.31 ns offset, setup | at least 0 | +1.327 and +1.111 ns | +0.435 and +0.219 ns |
| port register mean, slow and fast | 3.69 and 1.57 +/- 0.05 ns | 3.716 and 1.609 ns | the same |
| insertion delay, every flop and SRAM clock pin | at most 5.1 ns | 3.326 to 3.844 ns, slow | the same |
| skew, same | at most 0.6 ns | 0.518 ns | the same |
| SRAM clocks ahead of their registers | 0.3 +/- 0.1 ns | 0.244 to 0.385 ns | the same |
| weight loop, one cycle, no exception | setup and hold at least 0 | setup +1.816 ns slow; hold +0.856 ns slow, +0.316 ns fast | setup +0.924 ns slow, +3.950 ns fast; hold +0.856 ns slow, +0.316 ns fast |
| outlines | die at most 6.05e6 and 4.86e5 um2 | 6.038e6 um2 (2,868.48 x 2,052.54 um core), 4.843e5 um2 (192 rows) | the same |
| utilization at the start | 53% and 60% | 60.5% (tile), 52.9% (top) | the same |
| top's own cells | at most 32,000 | 21,433 at synthesis; 29,893 placed | the same |
| static IR drop | 3% per rail; the top's share 2%, the tile's 1% | 0.13% at the top, 0.08% in the tile | 0.15% at the top, 0.09% in the tile |
| DRC and LVS | clean, no waiver | clean at both levels | clean |
| coverage | 90% of lines and branches | 99.5% lines, 99.0% branches | the same |
| mutants | 85% all, 70% control | 86.7%, 95.0% in control | the same |
| power, workload, typical corner | none set | 121.0 mW (tiles 4 x 20.1 mW) | 138.2 mW (tiles 4 x 23.0 mW) |

## Building and testing

The test command, which `.ci/run` calls on every landing:

    make check

It runs the model's unit tests, the testbench with mutants and coverage
(`signoff run signoff/des_top_160.toml --only
lock,design,bench,mutants,coverage`), the tile tested where it stands, the
tile's flow through placement with its design checks, equivalence, early
sign-off and layout checks, the top's synthesis with its early sign-off, the
four-state reset checks, the second bench (`make extra-bench`) and the scan
shift simulation. It took 19.7 minutes on a clean clone of `5609f21` with an empty HOME.
Other targets:

| target | result |
|---|---|
| `make tile-place`, `make top-place` | a level through placement |
| `make tile-gds tile-views` | the tile's GDS, LEF and Liberty views (slow, typical, fast) |
| `make top-gds` | the top's GDS, with the tiles and SRAMs merged |
| `make signoff` | both levels rebuilt to GDS; the sign-off command on `des_tile`, `des_tile_160`, `des_top` and `des_top_160` in that order; flat timing and the weight loop at both grades; the strict antenna reading, utilisation, scan shift, the four-state reset checks on the final netlists and the second bench |
| `make release` | the sign-off command with its release bars on all four configurations, after `make signoff` |
| `make handoff` | the hand-off views of both levels under `build/handoff/`, each read back |
| `make LEVEL=des_top GRADE=140 signoff` | one level's sign-off run at one grade (160 by default) |
| `make GRADE=140 flat-timing` | timing across the hierarchy at one grade, with insertion delay, skew, SRAM clock offsets, tile latency, port register mean and crossings |
| `make GRADE=140 loop-report`, `make loop-excerpt` | the weight loop's timing at both corners, and the copies of both grades in `runs/` |
| `make LEVEL=des_top extra-bench` | the second bench's runs on the RTL |
| `make antenna-check` | the strict antenna reading of the top's GDS |
| `make utilization` | each level's utilisation |
| `make cell-counts` | each level's cells by class at every checkpoint, into `runs/` |
| `make signoff-excerpt` | excerpts of the last full and release runs into `runs/signoff/` |
| `make eco-sources`, `ECO=NAME` | an ECO's patched sources and layout stages, kept for the next ECO ([flow/README.rst](flow/README.rst)) |
| `python3 model/make_cases.py` | regenerates `tests/cases/` from the model |

A release is rebuilt and judged from a clean checkout by `make signoff
release handoff THREADS=8`, in about 107 minutes on 15 cores.
`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` from the four runs,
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
only `SIGNOFF PASS` at all four configurations signs release 2.0 off.
Synthesis, layout, simulation and equivalence run on the team's tools, which
are named only in [tools/](tools/README.rst) with their versions. OpenROAD,
Verilator, Yosys and KLayout from the machine (the strict antenna reading
derives its deck from the kit's KLayout antenna deck at run time), the IHP
SG13G2 kit under `$PDK_ROOT` and OpenROAD-flow-scripts' IHP platform under
`$FLOW_HOME` are used where they lie. Python 3 needs NumPy and pytest.
