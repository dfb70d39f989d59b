# Pongola-DES

Pongola-DES is the dual-energy subtraction engine of a cardiac angiography
image processor. It converts raw 14-bit detector counts to log2, matches each
high-kV frame against the low-kV frame before it in 16x16 blocks over a
+/-7 pixel search, and sends log H - w * log L for every pixel, with one weight
w per 64x64 region adapted by a delayed LMS loop. It is built in IHP SG13G2 at
140 MHz as a hardened matching tile (`des_tile`, 30 SAD elements), placed four
times, under a top (`des_top`) that holds the log table, the feeders, vector
smoothing, the subtraction pipeline, the register file and ten SRAMs.

![des_top placed](doc/images/des_top_place.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), and the review findings with their
covering tests are in [doc/design_review.rst](doc/design_review.rst).

## Status

STATUS_TABLE

## Targets and results

RESULTS_TABLE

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
| `make tile-signoff`, `make top-signoff` | a full sign-off run of a level |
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
