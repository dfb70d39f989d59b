# Pongola-DES

Pongola-DES is the dual-energy subtraction engine of a cardiac angiography
image processor. It converts raw 14-bit detector counts to log2, matches each
high-kV frame against the low-kV frame before it in 16x16 blocks over a
+/-7 pixel search, and sends log H - w * log L for every pixel, with one weight
w per 64x64 region adapted by a delayed LMS loop. It is built in IHP SG13G2 at
140 MHz as a hardened matching tile (`des_tile`, 30 SAD elements), placed four
times, under a top (`des_top`) that holds the log table, the feeders, vector
smoothing, the subtraction pipeline, the register file and ten SRAMs.

![des_top routed](doc/images/des_top.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the review findings with their
covering tests are in [doc/design_review.rst](doc/design_review.rst), and what
chip integration needs to know is in [doc/integration.rst](doc/integration.rst).

## Status

**Release 1.1** is release 1.0 with ECO 1, the weight hold
(`CTRL.weight_hold`, which holds every region's weight for calibration
frames), made on release 1.0's routed top. It is commit `fb893df` (tag
`v1.1`), signed off. On a clean checkout, `make signoff release handoff
THREADS=8` (2026-12-23, 78 minutes) rebuilt release 1.0's tile and top and
the ECO on them, and gave `SIGNOFF PASS des_tile: 29 passed`, `SIGNOFF PASS
des_top: 31 passed` and `SIGNOFF PASS des_top_weight_hold: 32 passed`.
Every own script passed on all three layouts, the release bars gave the
same three verdicts (29, 31 and 32 passed), and `make handoff` read back
15, 17 and 17 views. The checkout was cloned at `068bd2f`, whose files
differ from `fb893df` only in the `eco-bench` and `eco-picture` targets, the
picture script and documents, and moved to `fb893df`, where `make
LEVEL=des_top ECO=weight_hold eco-bench` passed all 8 runs. Its layouts equal
tile run 5, top run 19 and ECO run 3 of [runs/README.rst](runs/README.rst),
DEF for DEF, and the excerpts in [runs/signoff/](runs/signoff/) come from
it. The tile is release 1.0's. The release notes are below.

![ECO cells](doc/images/des_top_weight_hold_cells.png)

*The ECO's 63 gates and buffers (red) and its register (blue) among the
released cells, in about 540 x 310 um of the top's southwest quarter (`make
LEVEL=des_top ECO=weight_hold eco-picture`).*

**Release 1.0** is commit `18b4033`, signed off. On a clean checkout,
`make signoff release handoff THREADS=8` (2026-12-23, 38 minutes) rebuilt
both levels to GDS and gave `SIGNOFF PASS des_tile: 29 passed` and `SIGNOFF
PASS des_top: 31 passed`, and every own script after them passed. The
release bars (`make release`) gave `SIGNOFF PASS des_tile: 29 passed` and
`SIGNOFF PASS des_top: 31 passed`, and `make handoff` built and read back
every hand-off view of both levels (15 and 17 views). The checkout was
cloned at `550293f`, whose files differ from `18b4033` only in the hand-off
script and `tests/README.rst`, and moved to `18b4033` before the hand-off.
Its layouts equal those of tile run 5 and top run 19 of
[runs/README.rst](runs/README.rst), DEF for DEF. The excerpts in
[runs/signoff/](runs/signoff/) now come from release 1.1's clean checkout,
which rebuilt the same two DEFs.

The RTL is **frozen** at commit `b45efb5`. A later RTL change needs a reason
from a report, a review or a failing test, named in its commit message.

| item | state | evidence |
|---|---|---|
| specification, interface, review table | closed | [doc/](doc/plan.rst): DR-1 to DR-11 and the later cases each with a test or run |
| reference model and cases | closed | `make check-model` (pytest), `tests/cases/` with their generator |
| RTL, full size (four tiles of 30 elements, ten SRAMs) | closed, frozen at `b45efb5` | sign-off design, rtl and equiv checks |
| testbench, 12 runs against the model | closed | sign-off bench 16 of 16 |
| `des_tile` to GDS, views and release | closed | `SIGNOFF PASS des_tile: 29 passed`, release `29 passed` (tile run 5) |
| `des_top` to GDS, views and release | closed | `SIGNOFF PASS des_top: 31 passed`, release `31 passed` (top run 19) |
| outline goals | closed | die 6.038e6 um2 (goal at most 6.05e6) and 4.843e5 um2 (at most 4.86e5), sign-off goals check |
| flat timing, skew, SRAM clock offsets, tile latency | closed | `make flat-timing`, all PASS |
| weight loop in one cycle, no exception | closed | `make loop-report`, setup and hold at both corners, [runs/weight_loop.txt](runs/weight_loop.txt) |
| antennas across the tile and SRAM edges | closed | `make antenna-check`: a stricter copy of the kit's KLayout antenna deck on the merged top GDS, no marker, highest ratio 199.85 against 200 |
| scan shift through every chain | closed | `make tile-scan-shift`, `make top-scan-shift` on the final netlists |
| four-state reset simulation | closed | `make tile-reset-xcheck`, `make top-reset-xcheck` on the final netlists |
| hand-off views | closed | `make handoff`: every view of both levels read back, manifest with SHA-256 |
| cell counts by stage | closed | [runs/cell_counts.txt](runs/cell_counts.txt), explained in the specification's Size section |
| mutant survivors | within the bars, none killable | 4 at the top (of 30) and 1 (of 20 in control), the same with ECO 1, and 4 or 5 in the tile; [tb/README.rst](tb/README.rst) gives for each why no input sequence at the ports shows it (one shown by a run, the rest from reading the RTL and the SRAM model). The tile's row index mutant is proved equivalent in some runs and left a survivor in others, as the sign-off command's prover ends within its 20 s processor limit or not; it is never caught |
| equivalence of 65 of 15,681 compare points | open | the rtl check rests them on 20,000 random cycles, not a proof (multiplier product bits in `log_convert` and `subtract`) |
| layout density; the kit's extra DRC rules at the top | not run | sign-off leaves density out at both levels, and the extra rules out above 10,000 cells, also at a release, and says so |
| ECO 1: specification, model, testbench | closed | interface register table and request rows, the weight loop's hold and the Engineering changes section; patches in `eco/weight_hold/`; review cases EC-1 to EC-6 |
| ECO 1: layout on release 1.0's routed top | closed | `SIGNOFF PASS des_top_weight_hold: 32 passed`, release `32 passed` (ECO run 3): frozen ports, pins, pin order, outline, placement and clock tree; 64 cells added, 79 removed, 0 moved, 268 nets routed again |
| ECO 1: own scripts on its layout | closed | flat timing, weight loop at both corners, strict antenna reading, scan shift (chain 18 now 581), reset check, utilization: all PASS |
| ECO 1: hold runs | closed | eight runs in the ECO's second bench, each seen failing on release 1.0's RTL; the sign-off command plays them in its mutant and coverage checks, and `eco-bench` runs them on their own (8 of 8 pass) |
| ECO 1: hand-off of release 1.1's top | closed | `make handoff`: 17 of 17 views of `build/handoff/des_top_weight_hold/` read back, release 1.0's 15 and 17 still build |

No item stands in `signoff/pending` or `tb/pending`. Thin margins that a
chip team should know: the top's flat clock skew is 0.464 ns against 0.6 ns,
and the strict antenna reading finds 237 gates at a ratio of 150 or more
against its limit of 200, the highest at 199.85.

## Release notes

### Release 1.1

What changed:

- `CTRL` bit 3, `weight_hold`, written only while idle and kept otherwise,
  read back, reset by `rst_n`. While it is 1 the weight register takes no
  correction, so every packet uses the weight that its visit loaded, and
  the write-back writes it unchanged. Residuals and energies go on as in
  release 1.0. The specification, the interface and the model describe it.
- The RTL, model and testbench changes are patches in `eco/weight_hold/`
  (`rtl.patch`, `model.patch`, `tb.patch`), applied to copies under
  `build/eco/weight_hold/` by `make eco-sources`. Release 1.0's `rtl/`,
  `model/`, `tb/` and layout scripts are unchanged. The hold's seven cases
  are new folders in `tests/cases/`.
- The top's layout is an ECO of release 1.0's routed database
  (`flow/des_top/eco.tcl`, planned by `scripts/eco_plan.py`): 59 gates, 4
  fan-out buffers and the scan register `u_reg_file.weight_hold` added, 79
  gates of the old weight-loop and read-back cones removed, no cell moved,
  268 nets routed again, no new floorplan or placement. The register is
  stitched into chain 18 (581 flip-flops), on a leaf of the existing clock
  tree. The record is [runs/des_top_weight_hold_01_eco.rst](runs/des_top_weight_hold_01_eco.rst).
- Timing: the worst setup path is now in the weight loop (+0.824 ns in the
  sign-off run, +0.564 ns in the loop report, against +1.340 ns there in
  release 1.0), still one cycle with no exception. Everything else is as in
  release 1.0.
- `make check` (CI) adds the ECO's model tests, its main bench, its second
  bench (`eco-bench`) and its reset check on the patched RTL.

What stays open, besides release 1.0's items above:

- The hold's eight runs are a second bench (`[[extra_bench]]`), because the
  main bench already holds release 1.0's twelve runs, the most that the
  sign-off command allows. The command plays a second bench only in its
  mutant and coverage checks, so its bench check leaves the hold's runs
  out. `make LEVEL=des_top ECO=weight_hold eco-bench` runs them on their
  own, in `make check` (CI) and `make signoff`. Mutants and coverage with
  them pass the release 1.0 bars (26 of 30, 19 of 20; 99.5% lines, 98.9%
  branches). The draw has no mutant in the new logic, and nine hand-made
  ones there were all caught.
- The ECO's gates are drive strength 1 and were not repaired, which costs
  the loop 0.78 ns of its slow-corner margin.
- The bound on nets routed again was first set at 220 from the new cells'
  nets alone and missed at 291 in ECO run 1. It is now 300, from the cone's
  about 250 nets plus a fifth for wires that the router moves aside. The
  router moved 24 untouched nets' wires in run 3, and holding them did not
  stop it.
- `test=registers` of the ECO's main bench plays the case `hold_registers`,
  which differs from `registers` only in the one read of `CTRL` that
  release 1.0 answers with 0 and release 1.1 with 8.

How to rebuild:

- Release 1.1: `make signoff release handoff THREADS=8` at its commit. It
  rebuilds release 1.0's tile and top first, then the ECO on them, and
  judges all three. Release 1.1's top views are in
  `build/handoff/des_top_weight_hold/`, the tile's in
  `build/handoff/des_tile/`.
- Release 1.0: the same command builds its databases unchanged, since the
  released sources and layout scripts are untouched. Its views are in
  `build/handoff/des_tile/` and `build/handoff/des_top/`. `git checkout
  18b4033` gives its files exactly.

## Targets and results

Figures from the runs of release 1.0 (tile run 5, top run 19) unless a
script is named. The own scripts ran on the same layouts, flat timing and
the weight loop on both levels' sign-off netlists and parasitics. Slow
corner 1.08 V, 125 C; fast 1.32 V, -40 C; 5% OCV and 0.2 ns setup
uncertainty in.

| target | limit | measured |
|---|---|---|
| core clock | 140 MHz (7.142 ns) | setup slack +1.142 ns (top), +0.797 ns (tile), slow, func |
| AXI4-Lite clock | 70 MHz | included in the above |
| scan shift | 50 MHz | setup slack +6.125 ns, slow, shift |
| hold, every mode and corner | at least 0 | +0.128 ns (top, worst check: removal in shift), +0.135 ns (top, func, fast), +0.083 ns (tile) |
| pair of 1,024 x 1,024 frames | at most 33.3 ms | 32.28 ms (1,103.6 cycles a block, workload run) |
| insertion delay, every flop and SRAM clock pin | at most 5.1 ns | 3.344 to 3.808 ns, slow (`make flat-timing`) |
| skew, same | at most 0.6 ns | 0.464 ns, slow (`make flat-timing`) |
| SRAM clocks ahead of their registers | 0.3 +/- 0.1 ns | 0.269 to 0.333 ns, slow (`make flat-timing`) |
| flat timing across the hierarchy | no violation | setup +0.499 ns slow, hold +0.086 ns fast (`make flat-timing`) |
| weight loop | one cycle, no exception | setup +1.340 ns slow, +4.605 ns fast; hold +0.876 ns slow, +0.319 ns fast (`make loop-report`) |
| top outline | 1.4:1, 53% at the start; die at most 6.05e6 um2 | 2,868 x 2,053 um core, 6.038e6 um2 die, 52.9% at the start, 54.3% routed (`make utilization`) |
| tile outline | 60% at the start; die at most 4.86e5 um2 | 649 x 722 um core, 4.843e5 um2 die, 60.2% at the start, 63.8% routed |
| channels between tiles | at most 30 um | 30 um |
| top's own cells | at most 32,000 | 21,335 at synthesis; 29,522 placed with the tree, repair and antenna cells |
| placed cells, all | about 76,000 | 85,550 (4 x 14,007 in the tiles, 29,522 at the top) and ten SRAMs; the specification's Size section explains the growth and corrects the estimate |
| static IR drop | 3% per rail; the top's share 2% | 0.09% VDD, 0.08% VSS at the top; 0.05% in the tile |
| DRC and LVS | clean, no waiver | clean at both levels |
| coverage | 90% of lines and branches | 99.5% lines, 98.9% branches |
| mutants | 85% all, 70% control | 86.7% (26 of 30), 95% (19 of 20) at the top |
| power, workload, typical corner | none set | 120.0 mW, of which 4 x 20.0 mW in the tiles |

Release 1.1's top (ECO run 3), where it differs from the above or is new:

| target | limit | measured |
|---|---|---|
| core clock | 140 MHz (7.142 ns) | setup slack +0.824 ns (top), slow, func, in the weight loop; +6.105 ns in shift |
| hold, every mode and corner | at least 0 | +0.128 ns (removal in shift), +0.136 ns (func, fast) |
| weight loop | one cycle, no exception | setup +0.564 ns slow, +4.329 ns fast; hold +0.897 ns slow, +0.320 ns fast ([runs/weight_loop_weight_hold.txt](runs/weight_loop_weight_hold.txt)) |
| flat timing, skew, insertion, SRAM leads, tile latency | as above | setup +0.499 ns, hold +0.086 ns, skew 0.464 ns, 3.344 to 3.808 ns, 0.269 to 0.333 ns, 1.163 ns: all PASS |
| ECO: cells added, moved; nets routed again | at most 80, 0; at most 300 | 64, 0; 268 (79 removed, 0 resized) |
| top's own cells | at most 32,000 | 21,286 at synthesis of the patched RTL; 29,507 placed |
| strict antenna reading | no marker over 200 | none, highest ratio 199.85 |
| coverage, mutants | as above | 99.5% lines, 98.9% branches; 86.7%, 95% |
| power | none set | 119.98 mW |

## Building and testing

The test command, which `.ci/run` calls on every landing:

    make check

It runs the model's unit tests, the testbench with mutants and coverage
(`signoff run ... --only lock,design,bench,mutants,coverage`), the tile
tested where it stands, the tile's flow through placement with its design
checks, equivalence, early sign-off and layout checks, the top's synthesis
with its early sign-off, the four-state reset checks and the scan shift
simulation. For ECO 1 it adds the patched model's tests, the ECO
configuration's main bench (`--only lock,design,bench`), its second bench
(`eco-bench`) and the reset check on the patched RTL. Other targets:

| target | result |
|---|---|
| `make tile-place`, `make top-place` | a level through placement |
| `make tile-gds tile-views` | the tile's GDS, LEF and Liberty views (slow, typical, fast) |
| `make top-gds` | the top's GDS, with the tiles and SRAMs merged |
| `make signoff` | both levels rebuilt to GDS, the sign-off command on each, then the strict antenna reading, flat timing, the weight loop, utilisation, scan shift and the four-state reset checks on the final netlists; then the same for each ECO of the top |
| `make release` | the sign-off command with its release bars on both levels and each ECO, after `make signoff` |
| `make handoff` | the hand-off views of both levels and each ECO's top under `build/handoff/`, each read back |
| `make eco-sources` | each ECO's patched RTL, model and testbench under `build/eco/` |
| `make LEVEL=des_top ECO=weight_hold gds` | ECO 1 on the released top: patched synthesis, plan, ECO stage, final database and GDS in `build/des_top_weight_hold/` |
| `make LEVEL=des_top ECO=weight_hold eco-picture` | the picture of the ECO's cells in `doc/images/` |
| `make tile-signoff`, `make top-signoff` | a full sign-off run of one level |
| `make flat-timing` | timing across the hierarchy, insertion delay, skew, SRAM clock offsets and tile latency |
| `make loop-report`, `make loop-excerpt` | the weight loop's timing at both corners, and its copy in `runs/` |
| `make antenna-check` | the strict antenna reading of the top's GDS |
| `make utilization` | each level's utilisation |
| `make cell-counts` | each level's cells by class at every checkpoint, into `runs/` |
| `make signoff-excerpt` | excerpts of the last full and release runs into `runs/signoff/` |
| `python3 model/make_cases.py` | regenerates `tests/cases/` from the model |

A release is rebuilt and judged from a clean checkout by `make signoff
release handoff THREADS=8`, in about 40 minutes on 15 cores.

A stage runs again when the content of its inputs changes, and `THREADS` is
one of them: give every call on one build the same value (8 here), or every
stage is built again.

`build/` is ignored. Point it at a cache folder (`ln -s /var/cache/NAME/build
build`) before the first build. The flow is described in
[flow/README.rst](flow/README.rst), the testbench in
[tb/README.rst](tb/README.rst), the own checks in
[tests/README.rst](tests/README.rst) and the runs in
[runs/README.rst](runs/README.rst).

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only `SIGNOFF PASS` at both levels, and for release 1.1 also at the ECO
configuration, signs the design off. Synthesis, layout,
simulation and equivalence run on the team's tools, which are named only in
[tools/](tools/README.rst) with their versions. OpenROAD, Verilator, Yosys and
KLayout from the machine (the strict antenna reading derives its deck from
the kit's KLayout antenna deck at run time), the IHP SG13G2 kit under `$PDK_ROOT` and
OpenROAD-flow-scripts' IHP platform under `$FLOW_HOME` are used where they
lie. Python 3 needs NumPy and pytest.
