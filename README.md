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
in [doc/interface.rst](doc/interface.rst), and the review findings with their
covering tests are in [doc/design_review.rst](doc/design_review.rst).

## Status

The design is **signed off**: `make signoff` on a clean checkout of commit
`c89e674` (2026-12-23, 15 minutes on 8 threads) rebuilt both levels to GDS
and gave `SIGNOFF PASS des_tile: 28 passed` and `SIGNOFF PASS des_top: 31
passed`, and every own script after them passed (top run 13 in
[runs/README.rst](runs/README.rst); excerpts of the same layouts' sign-off
reports in [runs/signoff/](runs/signoff/)).

The RTL is **frozen** at commit `b45efb5`. A later RTL change needs a reason
from a report, a review or a failing test, named in its commit message.

| item | state | evidence |
|---|---|---|
| specification, interface, review table | closed | [doc/](doc/plan.rst): DR-1 to DR-11 and the later cases each with a test or run |
| reference model and cases | closed | `make check-model` (pytest), `tests/cases/` with their generator |
| RTL, full size (four tiles of 30 elements, ten SRAMs) | closed, frozen at `b45efb5` | sign-off design, rtl and equiv checks |
| testbench, 12 runs against the model | closed | sign-off bench 16 of 16 |
| `des_tile` to GDS and views | closed | `SIGNOFF PASS des_tile: 28 passed` |
| `des_top` to GDS and views | closed | `SIGNOFF PASS des_top: 30 passed` |
| flat timing, skew and SRAM clock offsets | closed | `make flat-timing`, all PASS |
| weight loop in one cycle, no exception | closed | `make loop-report`, all PASS |
| scan shift through every chain | closed | `make tile-scan-shift`, `make top-scan-shift` on the final netlists |
| four-state reset simulation | closed | `make tile-reset-xcheck`, `make top-reset-xcheck` on the final netlists |
| mutant survivors | within the bars, none killable | 5 at the top (4 of 30, 1 of 20), 4 in the tile; [tb/README.rst](tb/README.rst) gives for each why no input sequence at the ports shows it (one shown by a run, the rest from reading the RTL and the SRAM model) |
| equivalence of 65 of 15,681 compare points | open | the rtl check rests them on 20,000 random cycles, not a proof (multiplier product bits in `log_convert` and `subtract`) |
| antennas across the tile and SRAM edges | probed once | a stricter copy of the kit's antenna deck, which counts only diodes as protection, found nothing in top run 10's GDS; it was made at run time and is not part of the flow |
| layout density; the kit's extra DRC rules at the top | not run | sign-off leaves density out at both levels, and the extra rules out above 10,000 cells, and says so |

No item stands in `signoff/pending` or `tb/pending`.

## Targets and results

Figures from the sign-off runs of 2026-12-23 (tile run 4 rebuilt, top runs
12 and 13, which built the same layout) unless a script is named; the own
scripts ran on the same layouts, flat timing on both levels' sign-off
netlists and parasitics. Slow corner 1.08 V, 125 C; fast 1.32 V, -40 C; 5% OCV and 0.2 ns
setup uncertainty in.

| target | limit | measured |
|---|---|---|
| core clock | 140 MHz (7.142 ns) | setup slack +1.039 ns (top), +0.975 ns (tile), slow, func |
| AXI4-Lite clock | 70 MHz | included in the above |
| scan shift | 50 MHz | setup slack +6.07 ns, slow, shift |
| hold, every mode and corner | at least 0 | +0.059 ns (top, shift, fast), +0.142 ns (top, func, fast), +0.070 ns (tile) |
| pair of 1,024 x 1,024 frames | at most 33.3 ms | 32.28 ms (1,103.6 cycles a block, workload run) |
| insertion delay, every flop and SRAM clock pin | at most 5.1 ns | 3.17 to 3.64 ns, slow (`make flat-timing`) |
| skew, same | at most 0.6 ns | 0.462 ns, slow (`make flat-timing`) |
| SRAM clocks ahead of their registers | 0.3 +/- 0.1 ns | 0.28 to 0.37 ns, slow (`make flat-timing`) |
| flat timing across the hierarchy | no violation | setup +0.707 ns slow, hold +0.084 ns fast (`make flat-timing`) |
| weight loop | one cycle, no exception | +1.344 ns slow, hold +0.330 ns fast (`make loop-report`) |
| top outline | 1.4:1, 53% at the start | 2,867 x 2,049 um core, 52.9% at the start, 54.2% routed (`make utilization`) |
| tile utilization | 60% at the start | 60.2% at the start, 64.0% routed (`make utilization`) |
| channels between tiles | at most 30 um | 30 um |
| top's own cells | at most 32,000 | 21,355 at synthesis; 29,724 placed with the tree, repair and antenna cells |
| placed cells, all | about 76,000 | 86,352 (4 x 14,157 in the tiles, 29,724 at the top) and ten SRAMs |
| static IR drop | 3% per rail; the top's share 2% | 0.09% VDD, 0.10% VSS at the top; 0.06% in the tile |
| DRC and LVS | clean, no waiver | clean at both levels |
| coverage | 90% of lines and branches | 99.5% lines, 98.9% branches |
| mutants | 85% all, 70% control | 86.7% (26 of 30), 95% (19 of 20) at the top |
| power, workload, typical corner | none set | 120.1 mW, of which 4 x 19.9 mW in the tiles |

## Building and testing

The test command, which `.ci/run` calls on every landing:

    make check

It runs the model's unit tests, the testbench with mutants and coverage
(`signoff run ... --only lock,design,bench,mutants,coverage`), the tile
tested where it stands, the tile's flow through placement with its design
checks, equivalence, early sign-off and layout checks, the top's synthesis
with its early sign-off, the four-state reset checks and the scan shift
simulation. Other targets:

| target | result |
|---|---|
| `make tile-place`, `make top-place` | a level through placement |
| `make tile-gds tile-views` | the tile's GDS, LEF and Liberty views (slow, typical, fast) |
| `make top-gds` | the top's GDS, with the tile merged |
| `make signoff` | both levels rebuilt to GDS, the sign-off command on each, then flat timing, the weight loop, utilisation, scan shift and the four-state reset checks on the final netlists |
| `make tile-signoff`, `make top-signoff` | a full sign-off run of one level |
| `make flat-timing` | timing across the hierarchy, insertion delay, skew and SRAM clock offsets |
| `make loop-report` | the weight loop's timing at both corners |
| `make utilization` | each level's utilisation |
| `python3 model/make_cases.py` | regenerates `tests/cases/` from the model |

`build/` is ignored. Point it at a cache folder (`ln -s /var/cache/NAME/build
build`) before the first build. The flow is described in
[flow/README.rst](flow/README.rst), the testbench in
[tb/README.rst](tb/README.rst), the own checks in
[tests/README.rst](tests/README.rst) and the runs in
[runs/README.rst](runs/README.rst).

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only `SIGNOFF PASS` at both levels signs the design off. Synthesis, layout,
simulation and equivalence run on the team's tools, which are named only in
[tools/](tools/README.rst) with their versions. OpenROAD, Verilator, Yosys and
KLayout from the machine, the IHP SG13G2 kit under `$PDK_ROOT` and
OpenROAD-flow-scripts' IHP platform under `$FLOW_HOME` are used where they
lie. Python 3 needs NumPy and pytest.
