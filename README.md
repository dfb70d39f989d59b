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

**Release 3.0** (160 MHz grade at 125 mW) is the commit that holds this
README; its layouts are those of commit `ed7662d`. A clean checkout of
`ed7662d` ran `make signoff release handoff THREADS=8 SIGNOFF_FLAGS=--record`
(2026-12-24, 122 minutes, exit 0): `SIGNOFF PASS` at `des_tile` (28),
`des_tile_160` (28), `des_top` (30) and `des_top_160` (30), every own script
passed (flat timing, weight loop, strict antenna, utilization, scan shift,
four-state reset, second bench), the release bars gave `SIGNOFF PASS` at all
four (29, 29, 31, 31) with nothing pending, and `make handoff` built and
read back every view. `runs/signoff.csv` holds that run's figures.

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
alone. Later commits change documents and run records only.

Earlier releases, their notes and how each rebuilds are in
[doc/releases.rst](doc/releases.rst).

## Release notes

### Release 2.1

What changed:

- Both levels carry spare clusters from the placement stage on: drive-2
  NAND2, NOR2, AND2 and inverters, an A21OI, an O21AI, a MUX2, an XOR2, a
  BUF4, a scan flip-flop with D tied low, a diode and four tie cells of at
  most eight pins. Seven clusters stand at each datapath output and the
  register file, four on the route from the register file to the vector
  banks, and the rest over the logic. The records are
  [runs/des_spares_21.rst](runs/des_spares_21.rst).
- The top's clock trunk carries one buffer instead of two, which brings the
  port register mean back into release 1.x's band. Flat setup at 160 MHz
  rose from +0.050 to +0.263 ns and the skew fell from 0.518 to 0.434 ns.
- ECO 2, `CTRL` bit 4 `vector_zero`: every vector row is sent as (0, 0),
  for static phantom calibration and checks of the subtraction alone. The
  bit is written only while idle, read back and reset by `rst_n` alone.
  It was made on 23 spare cells of the base's routed top, cut at the four
  FIFO read selects, since the FIFO head has no nets of its own in the
  netlist ([runs/des_top_vector_zero_01_eco.rst](runs/des_top_vector_zero_01_eco.rst)).
- The ECO flow is metal only: a plan that finds the cut by function, a
  connect stage, a scratch route that holds every other net, taps onto
  nets wired above Metal4, and a splice that refuses any other change.
- The timing views were written under the 140 MHz constraints as well and
  compared with the 160 MHz ones (`make compare-views`).
- CI plays the ECO's bench (`--only lock,design,bench` on
  `des_top_vector_zero_160`) and checks the spares of both levels.

What stays open:

- The 69 compare points, density and the kit's extra rules, as before.
- Two of release 2.0's register checks read `CTRL` bit 4, which the ECO
  defines (see the table above).
- The second bench is judged by `make extra-bench` and by the command's
  mutant and coverage checks, not by its bench check.

How to rebuild:

- Release 2.1: `make signoff release handoff THREADS=8` at its commit. The
  views are in `build/handoff/des_tile/`, `build/handoff/des_top/` (the
  base) and `build/handoff/des_top_vector_zero/` (the release's top).
- Release 2.0: `git checkout 486247c`, then the same command.
- Release 1.1: `git checkout fb893df`, then the same command; its top's
  views are in `build/handoff/des_top_weight_hold/`.
- Release 1.0: `git checkout 18b4033`, then the same command.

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

Figures from the sign-off runs of tile run 9, top run 26 and ECO run 5 in
the clean checkout above, unless a script is named. The own scripts ran on
the same layouts, flat timing and the weight loop on both levels' sign-off
netlists and parasitics of each grade. Where the ECO's figure equals the
base's, the row says so. Slow corner 1.08 V, 125 C; fast 1.32 V, -40 C; 5%
OCV and 0.2 ns setup uncertainty in.

| target | limit | 140 MHz | 160 MHz |
|---|---|---|---|
| core clock | 7.142 ns; 6.25 ns | setup slack +1.219 ns (top), +0.860 ns (tile), +1.219 ns (ECO) | +0.327 ns (top), +0.440 ns (tile), +0.327 ns (ECO) |
| hold, every mode and corner | at least 0 | +0.054 ns (top), +0.081 ns (tile), +0.054 ns (ECO) | +0.054 ns (top), +0.081 ns (tile), +0.054 ns (ECO) |
| pair of 1,024 x 1,024 frames | at most 33.3 ms | 32.28 ms | 28.25 ms (1,103.6 cycles a block) |
| flat timing across the hierarchy | no violation | setup +1.155 ns, hold +0.088 ns; ECO +1.153 and +0.088 ns | setup +0.263 ns, hold +0.088 ns; ECO +0.261 and +0.088 ns |
| crossings with the 0.31 ns offset, setup | at least 0 | +1.178 and +1.155 ns | +0.286 and +0.263 ns |
| port register mean, slow and fast | 3.69 and 1.57 +/- 0.05 ns | 3.665 and 1.566 ns | the same |
| insertion delay, every flop and SRAM clock pin | at most 5.1 ns | 3.283 to 3.717 ns, slow | the same |
| skew, same | at most 0.6 ns | 0.434 ns; ECO 0.437 ns | the same |
| weight loop, one cycle, no exception | setup and hold at least 0 | setup +1.694 ns slow, +4.796 ns fast; hold +0.798 ns slow, +0.287 ns fast; ECO the same | setup +0.802 ns slow, +3.904 ns fast; hold +0.798 and +0.287 ns; ECO the same |
| outlines | die at most 6.05e6 and 4.86e5 um2 | 6.038e6 um2, 4.843e5 um2 (release 2.0's) | the same |
| utilization at the start | 53% and 60% | 60.5% (tile), 52.9% (top), without spares; placed with spares 65.6% and 54.6% | the same |
| spares | about 950 and 300 cells | 950 cells at the top, 304 in the tile; 23 used by ECO 2 | the same |
| top's own cells | at most 32,000 | 21,433 at synthesis; 31,351 placed, 950 spares among them | the same |
| ECO: cells added, removed, moved, resized | 0 | 0, 0, 0, 0 | the same |
| ECO: nets routed again | at most 57 | 51 | the same |
| static IR drop | 3% per rail; the top's share 2%, the tile's 1% | 0.107% at the top, 0.077% in the tile; ECO the same | 0.123% at the top, 0.088% in the tile; ECO the same |
| DRC and LVS | clean, no waiver | clean at every configuration | clean |
| coverage | 90% of lines and branches | 99.5% lines, 99.0% branches | the same |
| mutants | 85% all, 70% control | 86.7% (top), 96.7% and 93.3% (tile at 140 and 160), 90.0% (ECO); control 95.0%, 85.0% and 95.0% | the same |
| power, workload, typical corner | none set | 122.3 mW (tiles 4 x 20.3 mW) | 139.7 mW (tiles 4 x 23.2 mW); ECO 139.7 mW, 122.3 mW at 140 MHz |

## Building and testing

The test command, which `.ci/run` calls on every landing:

    make check

It runs the model's unit tests, the testbench with mutants and coverage
(`signoff run signoff/des_top_160.toml --only
lock,design,bench,mutants,coverage`), the tile tested where it stands, the
ECO's bench (`--only lock,design,bench` on `des_top_vector_zero_160`), the
tile's flow through placement with its design checks, equivalence, early
sign-off and layout checks with the spare rules, the top's synthesis with
its early sign-off and its placement with the spare rules, the spare check
on its bad list, the four-state reset checks, the second bench (`make
extra-bench`) and the scan shift simulation. It took 27.2 minutes on a clean clone of `8df27e9` with an empty HOME, while a sign-off run shared the machine.
Other targets:

| target | result |
|---|---|
| `make tile-place`, `make top-place` | a level through placement |
| `make tile-gds tile-views` | the tile's GDS, LEF and Liberty views (slow, typical, fast) |
| `make top-gds` | the top's GDS, with the tiles and SRAMs merged |
| `make signoff` | both levels and the ECO rebuilt to GDS; the sign-off command on `des_tile`, `des_tile_160`, `des_top`, `des_top_160`, `des_top_vector_zero` and `des_top_vector_zero_160` in that order; flat timing and the weight loop at both grades, the strict antenna reading, utilisation, scan shift, the four-state reset checks on the final netlists and the second bench, on the base and on the ECO |
| `make release` | the sign-off command with its release bars on all six configurations, after `make signoff` |
| `make handoff` | the hand-off views of both levels and the ECO's top under `build/handoff/`, with the spare lists, each read back |
| `make LEVEL=des_top ECO=vector_zero eco` | the ECO's plan, connections, scratch route and splice on the base's routed top |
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
release handoff THREADS=8`, in about 204 minutes on 15 cores.
`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` from the six runs,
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
only `SIGNOFF PASS` at all six configurations signs release 2.1 off.
Synthesis, layout, simulation and equivalence run on the team's tools, which
are named only in [tools/](tools/README.rst) with their versions. OpenROAD,
Verilator, Yosys and KLayout from the machine (the strict antenna reading
derives its deck from the kit's KLayout antenna deck at run time), the IHP
SG13G2 kit under `$PDK_ROOT` and OpenROAD-flow-scripts' IHP platform under
`$FLOW_HOME` are used where they lie. Python 3 needs NumPy and pytest.
