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

**Release 2.1** is release 2.0 laid out again with spare cells in both
levels' base layers, and ECO 2, the vector zero (`CTRL.vector_zero`), made
in metal only on the spares of the base's routed top. Its layouts are the
tile and base top of commit `8df27e9` and the ECO's top made on that base.
A clean checkout, cloned at `16acbf2`, ran `make signoff release handoff
THREADS=8 SIGNOFF_FLAGS=--record` (2026-12-24, 204 minutes); commit `8df27e9`
then only connects the spares' supply pins at insertion instead of at
stitching, and rebuilds the same final DEFs byte for byte (SHA-256
`c7c340d9e944` tile, `11609654584b` base top, `60e6b7c0930d` ECO top).
The sign-off command gave `SIGNOFF PASS` at all six configurations:
`des_tile` (28 passed), `des_tile_160` (28), `des_top` (30), `des_top_160`
(30), `des_top_vector_zero` (31) and `des_top_vector_zero_160`
(31). The runs wrote their figures to `runs/signoff.csv`
(`--record`), so their record check did not compare. Every own script passed on the base and on the ECO: flat timing and the
weight loop at both grades and corners, the strict antenna reading (no
marker, highest ratio 199.93 on both tops), utilization, scan shift through
every chain (the ECO's chains unchanged against the base's), the
four-state reset check on each final netlist, and both second benches (8
of 8 on the base, 12 of 12 on the ECO). The
release bars, which compare the record too, gave `SIGNOFF PASS` at all six (29, 29, 31, 31, 32 and 32 passed), with nothing pending. `make handoff`
collected every view, but its read-back failed on the spare cells' open
outputs, which have no net and so no parasitics: the check counted them as
unannotated drivers with loads. The read-back now treats a driver without
a net as one without a load (`scripts/handoff_read.tcl`,
`scripts/handoff.py`), and `make handoff-check` in the same checkout then
read back every view: 19 checks of the tile, 23 of the base top and 23 of
the ECO's top, each with its spare list. The excerpts in [runs/signoff/](runs/signoff/) come from that
checkout.

**Release 2.0** (160 MHz grade, ECO 1 folded in) is commit `486247c`,
**release 1.1** (140 MHz, release 1.0 with ECO 1 made on its routed top) is
commit `fb893df`, and **release 1.0** is commit `18b4033`. Each was signed
off from a clean checkout and rebuilds from its commit (see the release
notes).

| item | state | evidence |
|---|---|---|
| specification, interface, review table | closed | [doc/](doc/plan.rst): DR-1 to DR-11, EC-1 to EC-6, GR-1 to GR-6, SR-1 to SR-8 and VZ-1 to VZ-5, each with a test or run |
| spare cells in both base layers | closed | 50 clusters (950 cells) at the top, 16 (304) in the tile, as the specification's Spare cells section sets; the spare rules of the floorplan check pass on both levels and fail on `tests/cases/spare_list_bad`; spare lists in the hand-off |
| base layouts, both grades | closed | `SIGNOFF PASS` at `des_tile`, `des_tile_160`, `des_top` and `des_top_160` (tile run 9, top run 26) |
| drop-in: outline, pins, tile placements, starting utilization | closed | release 2.0's, kept by the floorplan settings |
| drop-in: port register mean | closed | `make flat-timing` at 160 MHz: 3.665 ns slow, 1.566 ns fast, against 3.69 and 1.57 +/- 0.05 ns |
| ECO 2 in metal only: no cell added, removed, moved or resized | closed | `frozen` of both ECO configurations (ports, pins, pin order, outline, placement, base layers, clock tree, and Via4 to TopMetal2 unchanged); goals: every cell figure 0, 51 nets routed again of at most 57 |
| seven masks (Metal1 to Metal4, Via1 to Via3) | closed | the frozen layers above; the splice refuses new wiring above Metal4 |
| ECO 2 function | closed | `equiv` against the patched synthesis and `rtl` against the patched RTL; the ECO's bench 16 of 16 and gatesim 24 of 24; its second bench 12 of 12 |
| release 2.0's runs unchanged on the ECO | partly | ten of the twelve main runs and seven of the eight hold runs pass unchanged. `test=registers` and `test=hold_writes` write ones above `vector_raw` and read `CTRL` back, and bit 4 now answers, so the ECO's bench expects 0x18 there (VZ-5) |
| ECO's own checks | closed | flat timing, weight loop, strict antenna, scan shift (no chain changed), four-state reset on its netlist, second bench |
| Liberty views by grade | closed | [runs/views_by_grade_des_tile.txt](runs/views_by_grade_des_tile.txt), [runs/views_by_grade_des_top.txt](runs/views_by_grade_des_top.txt): written under each grade's constraints and compared: the top's are identical byte for byte, and the tile's differ only in the minimum period on its clock pin in the slow view, 5.97572 against 5.97571 ns, so one set of views serves both grades |
| mutant survivors | within the bars | as in release 2.0; the ECO's configurations catch 90.0% (27 of 30) and 95.0% in control, and the new logic left no survivor |
| equivalence of 69 of 15,684 compare points | open | the rtl check of `des_top_160` rests them on 20,000 random cycles, not a proof (multiplier product bits in `log_convert` and `subtract`) |
| layout density; the kit's extra DRC rules at the top | not run | sign-off leaves density out at both levels, and the extra rules out above 10,000 cells, also at a release, and says so |

`signoff/pending` holds no row, and `tb/pending` holds only the locked `*`
row, which lists nothing. Thin figures that a chip team should know: the
strict antenna reading's highest ratio is 199.93 against 200 (197.22 in
release 2.0, 199.85 in release 1.0), on a delay cell's input on a clock tap
net that reaches its buffer only on Metal5; a diode beside each tap load
did not lower it (top run 25). The sign-off hold figure, +0.054 ns, is the
shift-mode removal check from `s_axil_aresetn`.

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
