Releases
========

Each release of the engine is one commit of this repository, signed off from
a clean checkout of that commit. This page keeps the notes of every release,
newest first, and says how each rebuilds. The README gives the newest
release's status and its targets against the measured figures.

Release 3.4
-----------

Release 3.4 lays the wide-outline derivative ``des_top_wide_160`` out again
and closes its clock skew in flat timing, the one limit that release 3.3
left unmet. The RTL, ports, outline, pins, tile placements, modes, budgets,
grades and spares stay; the tile's layout is release 3.0's and the 1.4:1
top's release 3.3's, byte for byte. The derivative's layout is that of
commit ``44591a8``; a clean checkout of it ran the release 3.4 run (see the
README for its verdicts).

What changed:

- The top's clock stage can pass over a register-tree net whose other loads
  an SRAM's clock pin would make later than ``HANG_DISTURBANCE`` ns, and
  then hangs the pin on another net or on a tap. The derivative sets 0.03
  ns; the 1.4:1 top leaves it unset, and its layout does not change
  (``runs/des_34.rst``).
- The testbench's ``rst_n`` write sweep accepts a done write answered
  SLVERR only if the register port took it before the second ``clk`` edge
  after ``rst_n`` fell.
- The derivative's scan chains are stitched again on its new layout, with
  the same count, clocks and limit.

Figures of the release 3.4 run: ``des_top_wide_160`` setup +0.406 ns, hold
+0.129 ns, ``cell_area_um2`` 480,800 (at most 485,000), power 114.26 mW,
flat clock skew 0.496 ns at the slow corner (at most 0.6); ``des_top`` and
``des_top_160`` and the tile as in release 3.3.

How to rebuild: ``git checkout 44591a8`` (later commits change no layout
input), then ``make LEVEL=des_tile gds views``, ``make LEVEL=des_top gds``
and ``make LEVEL=des_top VARIANT=wide gds`` with ``THREADS=8``; the record
run and release runs that the README lists; the own scripts of ``make
signoff`` and ``make signoff-wide``; and ``make handoff``.

Release 3.3
-----------

Release 3.3 mends two faults in the top's RTL and lays ``des_top`` (both
grades) and the wide-outline derivative ``des_top_wide_160`` out again on
the mended RTL. The ports, outline, pins, tile placements, modes, budgets,
grades and spares stay, and so does the tile's layout, release 3.0's byte
for byte. Its layouts are those of commit ``eb8b801``; a clean checkout of
it ran the release 3.3 run (see the README for its verdicts).

What changed:

- The block intake follows the order of arrival after a one-beat unit. A
  one-beat block and window that came while the matcher was busy could
  pair the next block with the one-beat window (``order_error``, the
  vector (0, 0)) or stop the intake for good.
- ``rst_n`` takes effect at the fourth ``clk`` edge after it falls, and the
  ready outputs may rise from the sixth edge after it rises. The register
  port reads the core reset's synchronised level, two edges ahead of the
  core's logic, so it takes no transfer while the core is in reset.
- The testbench holds the register port's readies to the stream port's
  window under ``rst_n``, derives both windows from the documented edges,
  and checks accesses at each edge of a core reset in ``test=reset_core``.
  Two runs of one-beat units (``test=intake_order``, ``test=intake_bursts``)
  form a third bench. A write answered SLVERR under ``rst_n`` may now have
  been done, as the specification states.
- The specification, interface and integration notes state the table
  word's format, the raw count's unused bits, ``FRAME`` between frames,
  which reset clears the registers, the answer to a transfer caught by
  ``rst_n`` and the DMA order that the throughput figure assumes.
- The top's flow holds every read-data register at least 0.2 ns behind its
  SRAM's clock and measures SRAM leads against the registers that flat
  timing counts; places the core reset's last stage in the middle of its
  loads; puts a delay cell in front of the register-port reset's bypass;
  and repairs loads on the extracted wires after the clock trim
  (``runs/des_33.rst``).
- CI's early sign-off of the top judges the DEF that CI places.

Figures of the release 3.3 run: ``des_top_160`` setup +0.454 ns, hold
+0.118 ns, ``cell_area_um2`` 474,054 (at most 485,000), power 115.08 mW
(at most 125); ``des_top`` setup +1.346 ns, power 100.71 mW;
``des_top_wide_160`` setup +0.438 ns, hold +0.131 ns, ``cell_area_um2``
478,174, power 114.07 mW; the tile as in release 3.0.

How to rebuild: ``git checkout eb8b801`` (later commits change no layout
input), then ``make LEVEL=des_tile gds views``, ``make
LEVEL=des_top gds`` and ``make LEVEL=des_top VARIANT=wide gds`` with
``THREADS=8``; the record runs and release runs that the README lists; the
own scripts of ``make signoff`` and ``make signoff-wide``; and ``make
handoff``.

Release 3.2
-----------

Release 3.2 adds the wide-outline derivative, ``des_top_wide_160``: release
3.1's engine laid out again at the top in a 2:1 die (3,478.08 x 1,738.80 um,
6.048 mm2) at the 160 MHz grade only, for a chip that places it along its
south edge. The RTL, testbench, model, workload, constraints, ports, modes,
budgets, reset and test scheme stay, and so does the tile's layout, release
3.0's byte for byte. Release 3.1's four configurations and layouts stay as
they are. The derivative's layouts are those of commit ``3c7d8ca``; a clean
checkout of it ran ``make signoff-wide THREADS=8 SIGNOFF_FLAGS=--record``
and ``make release-wide`` (the release 3.2 run, see the README for its
verdicts and times).

What changed:

- A derivative of the top is a ``VARIANT`` of its own build
  (``VARIANT=wide``: ``designs/des_top_wide_160.json``,
  ``signoff/des_top_wide_160.toml`` on its locked limits,
  ``flow/des_top/wide.mk`` over the top's settings, ``build/des_top_wide``).
  Every shared script that it changes takes a setting that the 1.4:1 top
  keeps at its value: the die's aspect, the tile row's east end, the
  trunk's band height and branch point, placement regions, the route
  spares' count, and the SRAM clocks' tap when no tree net is in reach.
- Its floorplan keeps the tiles, SRAMs and pins where release 3.1 has them,
  with a strip east of the tile row, ``vector_smooth`` and ``vector_store``
  east of the SRAM row and the stream output at its pins
  (``runs/des_wide_32.rst``).
- The GDS is streamed without the date in its headers, so two streams of one
  DEF are the same byte for byte.
- Flat timing gives, beside its raw reading, the reading with each port
  path's shared clock path credited, as sign-off's timer does; the flat
  scan-port check (``make flat-scan``) reads func and shift.
- The layout check holds a derivative's die aspect and tile places, and
  ``make check-layout-bad`` shows it failing on a die of the wrong aspect.
- ``make signoff-wide``, ``release-wide``, ``outline-picture`` and
  ``cell-counts CELL_TOP=des_top_wide``; ``make handoff`` hands the
  derivative off with the two levels, and CI runs its flow through
  placement with its layout checks and early sign-off.

Figures of ``des_top_wide_160`` (sign-off and the own scripts on its
release layout): setup +0.318 ns and hold +0.077 ns at the top;
``cell_area_um2`` 475,202 (at most 485,000); power 114.37 mW (at most 125);
die area 6,047,686 um2 (at most 6.05e6); 26,042 placed cells; static drop
0.116%; strict antenna reading 199.66 with no marker; flat timing +0.263 ns
credited, +0.163 ns raw, hold +0.071 ns, insertion 3.214 to 3.717 ns, skew
0.503 ns; weight loop setup +0.608 ns slow, hold +0.325 ns fast; 24 scan
chains of 156 to 768 flip-flops.

Open: the raw flat reading, +0.163 ns, is below the +0.25 ns floor, which
the credited one meets; two layout attempts at it are in
``runs/des_wide_32.rst``. The recorded GDS hashes of release 3.1 carry the
date of their stream and are not reproduced; its final DEFs are.

How to rebuild: ``git checkout 3c7d8ca``, then ``make signoff-wide
release-wide THREADS=8 SIGNOFF_FLAGS=--record``; for the hand-off, the
tile's 140 MHz run (``make LEVEL=des_tile GRADE=140 signoff``) and ``make
LEVEL=des_tile handoff-level``, ``make LEVEL=des_top VARIANT=wide
handoff-level`` and the read-back of each (``handoff-check-level``). The
views are in ``build/handoff/des_top_wide/``.

Release 3.1
-----------

Release 3.1 is release 3.0 with the top's standard-cell area cut from
526,412 to 472,172 um2 (goal at most 485,000 um2 for ``des_top_160``), and
release 3.0's records made true. The RTL, the function, the cycles a block,
the ports, outline, pins, tile placements, the ten SRAMs, modes, port
budgets, both grades, the spares and every drop-in term of release 3.0
stay, and so does the tile's layout, byte for byte. Its layouts are those
of commit ``930deb4``. A clean checkout of that commit ran ``make signoff
release handoff THREADS=8 SIGNOFF_FLAGS=--record`` (2026-12-24, 244
minutes while other ``signoff run --only`` calls shared the machine;
make ran to its last step with no error), which the README calls the release 3.1 run. It gave
``SIGNOFF PASS`` at ``des_tile`` (28 passed), ``des_tile_160`` (28),
``des_top`` (30) and ``des_top_160`` (30), and the release bars
``SIGNOFF PASS`` at all four (29, 29, 31 and 31) with nothing pending. Every own
script passed, and ``make handoff`` built and read back the views of both
levels. Its layouts are tile run 13 and top run 35 of the run list.

What changed:

- The top's scan chains run by clock gate: the flip-flops of one gate are
  consecutive, ordered by place within the gate, so the top's eight chains
  change clock branch 83 times in all instead of about 1,950 times. The
  chain count (24), the
  limit (1,000) and the chain numbers by domain stay. No lockup latch is
  used.
- The SRAMs' tie pins are shared by kind, up to eight within 60 um along
  each macro's pin edge, on nets that no repair may split: 809 tie cells
  at the top instead of 2,135.
- The gated clock trees keep their small leaf inverters while the register
  tree is built, each clock gate's clock pin has a driver of at least four
  times the smallest, and the trunk's delay cell is gone.
- The hold repair behind the routed clock trim keeps 0.07 ns instead of
  0.1 ns, still 0.02 ns over the 0.05 ns that sign-off asks for.
- Logic and repair buffers are downsized at global route, ahead of the
  antenna repair, where their paths keep 0.32 ns of setup.
- ``make cell-counts`` gives area by class and cause at every checkpoint
  (``runs/area_breakdown_30.txt`` and ``_31.txt``), and ``make scan-list``
  writes the hand-off's scan chain description.
- The ``ties`` test case holds near ties across tiles, which catch a tile
  mutant (bit 5 of the result sum inverted) that had survived since
  release 3.0 (commit ``5acafd7``, after the release run; its bench and
  mutant checks were run again on the release layouts, see the README).

Figures of the release 3.1 run:

.. list-table::
   :header-rows: 1

   * - figure
     - 140 MHz
     - 160 MHz
   * - ``cell_area_um2``, top and tile
     - 472,172 and 304,489 um2
     - the same layouts
   * - setup slack, top and tile
     - +1.285 and +0.868 ns
     - +0.393 and +0.535 ns
   * - hold slack, top and tile
     - +0.114 and +0.086 ns
     - +0.114 and +0.086 ns
   * - ``power_mw``, top (each tile)
     - 99.99 mW (19.17 mW)
     - 114.25 mW (21.91 mW)
   * - flat timing, setup and hold
     - +1.079 and +0.071 ns
     - +0.187 and +0.071 ns
   * - weight loop setup, slow and fast
     - +1.808 and +4.847 ns
     - +0.916 and +3.955 ns
   * - port register mean, slow and fast
     - 3.670 and 1.567 ns
     - 3.670 and 1.567 ns
   * - strict antenna reading, highest ratio
     - 199.54, no marker
     - the same layout

What stays open: flat setup at 160 MHz is +0.187 ns, under the +0.25 ns
floor across the hierarchy (release 3.0: +0.182 ns), and the strict antenna
reading's highest ratio, 199.54, is above the aim of 190 after three
attempts. Both are in runs/des_area_31.rst with their trials. The
``RESET_B`` tie lever and a cut of the ``scan_en`` buffers were not built.

How to rebuild: ``git checkout 930deb4``, then ``make signoff release
handoff THREADS=8 SIGNOFF_FLAGS=--record`` with the ``build`` link on an
empty cache folder. The views are in ``build/handoff/des_tile/`` and
``build/handoff/des_top/``. Later commits rebuild the same final DEFs:
a clean checkout of ``3af17ec`` (release 3.2's settings in every shared
script) gave both levels' final DEFs byte for byte. The GDS recorded for
release 3.1 carries the date of its stream, which no rebuild repeats; from
``b95b109`` the stream writes none (``runs/des_wide_32.rst``).

Release 3.0
-----------

Release 3.0 is release 2.1 with the vector zero folded into its sources and
the power at 160 MHz cut, mostly by clock gating, with both levels laid out
again. The function, the cycles a block, the ports, outline, pins, tile
placements, SRAMs, modes, both grades and every drop-in term of release 2.1
stay. Its layouts are those of commit ``ed7662d``. A clean checkout of that
commit ran ``make signoff release handoff THREADS=8 SIGNOFF_FLAGS=--record``
(2026-12-24, 122 minutes, exit 0), which the README calls the release 3.0
run. It gave ``SIGNOFF PASS`` at ``des_tile`` (28 passed), ``des_tile_160``
(28), ``des_top`` (30) and ``des_top_160`` (30), and the release bars
``SIGNOFF PASS`` at all four (29, 29, 31 and 31) with nothing pending. Every
own script passed, and ``make handoff`` built and read back the views of
both levels (23 checks of the top). Its layouts are tile run 12 and top run
29 of the run list.

What changed:

- ECO 2, the vector zero (``CTRL`` bit 4), is part of ``rtl/``, ``model/``
  and ``tb/``, and its four bench runs stand in the top's second bench.
  ECO 2's configurations, design files and patches retired, so four
  configurations judge the release: ``des_tile``, ``des_tile_160``,
  ``des_top`` and ``des_top_160``. The metal-only ECO flow stays for the
  next ECO.
- The top's holding registers load on 46 new clock gates (50 with the four
  capture gates), and each tile's running minimum on two more, all behind
  the ``clock_gate`` wrapper and enabled by the load conditions that the
  function already uses. The trees behind the gates are built before the
  register tree, so no gate hangs on a delayed tap.
- Both levels' clock trees drive their leaves with ``sg13g2_inv_2``, and
  the top's clock is balanced to a tile latency of 1.12 ns.
- The SRAM wrappers drive ``A_REN`` only while the macro is selected.
- Sign-off's ``power_mw`` fell from 139.75 to 115.26 mW at 160 MHz (goal at
  most 125 mW) and from 122.30 to 100.87 mW at 140 MHz. The breakdown, the
  levers and their runs are in runs/des_power_30.rst.

Figures of the release 3.0 run, from the sign-off command and the project's
own scripts on the same layouts:

.. list-table::
   :header-rows: 1

   * - figure
     - 140 MHz
     - 160 MHz
   * - setup slack, top and tile
     - +1.229 and +0.868 ns
     - +0.337 and +0.535 ns
   * - hold slack, top and tile
     - +0.124 and +0.086 ns
     - +0.124 and +0.086 ns
   * - ``power_mw``, top (each tile)
     - 100.87 mW (19.17 mW)
     - 115.26 mW (21.91 mW)
   * - flat timing, setup and hold
     - +1.074 and +0.071 ns
     - +0.182 and +0.071 ns
   * - weight loop setup, slow and fast
     - +1.543 and +4.717 ns
     - +0.651 and +3.825 ns
   * - port register mean, slow and fast
     - 3.687 and 1.595 ns
     - 3.687 and 1.595 ns
   * - ``cell_area_um2``, top and tile
     - 526,412 and 304,489 um2
     - the same layouts

Thin figures that a chip team should know. Flat setup at 160 MHz is
+0.182 ns, on the crossing from ``clk`` to ``s_axil_aclk``
(``u_core_reset.second_stage`` to ``u_axil_slave.s_axil_rdata[3]``) with the
0.31 ns pin offset, where the top's own sign-off reads +0.337 ns on the same
path (release 2.1: +0.263 ns flat). The fast-corner port register mean,
1.595 ns, has 25 ps left in its band. The strict antenna reading's highest
ratio is 199.64 against 200, with no marker.

What stays open:

- 67 of 15,687 compare points of the ``rtl`` check rest on 20,000 random
  cycles, not a proof (multiplier product bits in ``log_convert`` and
  ``subtract``). Density and the kit's extra rules at the top are not run.
- The power check prices each SRAM clock edge from independent pin duties.
  Priced with the states that the wrappers' logic gives, the same top
  layout reads 120.37 mW (an estimate, runs/des_power_30.rst).
- The top's mutant figure is 26 of 30, exactly the bar.

How to rebuild: ``git checkout ed7662d``, then ``make signoff release
handoff THREADS=8 SIGNOFF_FLAGS=--record`` with the ``build`` link on an
empty cache folder. The views are in ``build/handoff/des_tile/`` and
``build/handoff/des_top/``. The hand-off manifest of the release 3.0 run
names the tree as not clean, because ``--record`` rewrites
``runs/signoff.csv``.

Release 2.1 status
------------------


Release 2.1 is release 2.0 laid out again with spare cells in both
levels' base layers, and ECO 2, the vector zero (``CTRL.vector_zero``), made
in metal only on the spares of the base's routed top. Its layouts are the
tile and base top of commit ``8df27e9`` and the ECO's top made on that base.
A clean checkout, cloned at ``16acbf2``, ran ``make signoff release handoff
THREADS=8 SIGNOFF_FLAGS=--record`` (2026-12-24, 204 minutes); commit ``8df27e9``
then only connects the spares' supply pins at insertion instead of at
stitching, and rebuilds the same final DEFs byte for byte (SHA-256
``c7c340d9e944`` tile, ``11609654584b`` base top, ``60e6b7c0930d`` ECO top).
The sign-off command gave ``SIGNOFF PASS`` at all six configurations:
``des_tile`` (28 passed), ``des_tile_160`` (28), ``des_top`` (30), ``des_top_160``
(30), ``des_top_vector_zero`` (31) and ``des_top_vector_zero_160``
(31). The runs wrote their figures to ``runs/signoff.csv``
(``--record``), so their record check did not compare. Every own script passed on the base and on the ECO: flat timing and the
weight loop at both grades and corners, the strict antenna reading (no
marker, highest ratio 199.93 on both tops), utilization, scan shift through
every chain (the ECO's chains unchanged against the base's), the
four-state reset check on each final netlist, and both second benches (8
of 8 on the base, 12 of 12 on the ECO). The
release bars, which compare the record too, gave ``SIGNOFF PASS`` at all six (29, 29, 31, 31, 32 and 32 passed), with nothing pending. ``make handoff``
collected every view, but its read-back failed on the spare cells' open
outputs, which have no net and so no parasitics: the check counted them as
unannotated drivers with loads. The read-back now treats a driver without
a net as one without a load (``scripts/handoff_read.tcl``,
``scripts/handoff.py``), and ``make handoff-check`` in the same checkout then
read back every view: 19 checks of the tile, 23 of the base top and 23 of
the ECO's top, each with its spare list. The excerpts in runs/signoff/ come from that
checkout.

Release 2.0 (160 MHz grade, ECO 1 folded in) is commit ``486247c``,
release 1.1 (140 MHz, release 1.0 with ECO 1 made on its routed top) is
commit ``fb893df``, and release 1.0 is commit ``18b4033``. Each was signed
off from a clean checkout and rebuilds from its commit (see the release
notes).

.. list-table::
   :header-rows: 1

   * - item
     - state
     - evidence
   * - specification, interface, review table
     - closed
     - doc/: DR-1 to DR-11, EC-1 to EC-6, GR-1 to GR-6, SR-1 to SR-8 and VZ-1 to VZ-5, each with a test or run
   * - spare cells in both base layers
     - closed
     - 50 clusters (950 cells) at the top, 16 (304) in the tile, as the specification's Spare cells section sets; the spare rules of the floorplan check pass on both levels and fail on ``tests/cases/spare_list_bad``; spare lists in the hand-off
   * - base layouts, both grades
     - closed
     - ``SIGNOFF PASS`` at ``des_tile``, ``des_tile_160``, ``des_top`` and ``des_top_160`` (tile run 9, top run 26)
   * - drop-in: outline, pins, tile placements, starting utilization
     - closed
     - release 2.0's, kept by the floorplan settings
   * - drop-in: port register mean
     - closed
     - ``make flat-timing`` at 160 MHz: 3.665 ns slow, 1.566 ns fast, against 3.69 and 1.57 +/- 0.05 ns
   * - ECO 2 in metal only: no cell added, removed, moved or resized
     - closed
     - ``frozen`` of both ECO configurations (ports, pins, pin order, outline, placement, base layers, clock tree, and Via4 to TopMetal2 unchanged); goals: every cell figure 0, 51 nets routed again of at most 57
   * - seven masks (Metal1 to Metal4, Via1 to Via3)
     - closed
     - the frozen layers above; the splice refuses new wiring above Metal4
   * - ECO 2 function
     - closed
     - ``equiv`` against the patched synthesis and ``rtl`` against the patched RTL; the ECO's bench 16 of 16 and gatesim 24 of 24; its second bench 12 of 12
   * - release 2.0's runs unchanged on the ECO
     - partly
     - ten of the twelve main runs and seven of the eight hold runs pass unchanged. ``test=registers`` and ``test=hold_writes`` write ones above ``vector_raw`` and read ``CTRL`` back, and bit 4 now answers, so the ECO's bench expects 0x18 there (VZ-5)
   * - ECO's own checks
     - closed
     - flat timing, weight loop, strict antenna, scan shift (no chain changed), four-state reset on its netlist, second bench
   * - Liberty views by grade
     - closed
     - runs/views_by_grade_des_tile.txt, runs/views_by_grade_des_top.txt: written under each grade's constraints and compared: the top's are identical byte for byte, and the tile's differ only in the minimum period on its clock pin in the slow view, 5.97572 against 5.97571 ns, so one set of views serves both grades
   * - mutant survivors
     - within the bars
     - as in release 2.0; the ECO's configurations catch 90.0% (27 of 30) and 95.0% in control, and the new logic left no survivor
   * - equivalence of 69 of 15,684 compare points
     - open
     - the rtl check of ``des_top_160`` rests them on 20,000 random cycles, not a proof (multiplier product bits in ``log_convert`` and ``subtract``)
   * - layout density; the kit's extra DRC rules at the top
     - not run
     - sign-off leaves density out at both levels, and the extra rules out above 10,000 cells, also at a release, and says so


``signoff/pending`` holds no row, and ``tb/pending`` holds only the locked ``*``
row, which lists nothing. Thin figures that a chip team should know: the
strict antenna reading's highest ratio is 199.93 against 200 (197.22 in
release 2.0, 199.85 in release 1.0), on a delay cell's input on a clock tap
net that reaches its buffer only on Metal5; a diode beside each tap load
did not lower it (top run 25). The sign-off hold figure, +0.054 ns, is the
shift-mode removal check from ``s_axil_aresetn``.


Release 2.1 results
-------------------


Figures from the sign-off runs of tile run 9, top run 26 and ECO run 5 in
the clean checkout above, unless a script is named. The own scripts ran on
the same layouts, flat timing and the weight loop on both levels' sign-off
netlists and parasitics of each grade. Where the ECO's figure equals the
base's, the row says so. Slow corner 1.08 V, 125 C; fast 1.32 V, -40 C; 5%
OCV and 0.2 ns setup uncertainty in.


.. list-table::
   :header-rows: 1

   * - target
     - limit
     - 140 MHz
     - 160 MHz
   * - core clock
     - 7.142 ns; 6.25 ns
     - setup slack +1.219 ns (top), +0.860 ns (tile), +1.219 ns (ECO)
     - +0.327 ns (top), +0.440 ns (tile), +0.327 ns (ECO)
   * - hold, every mode and corner
     - at least 0
     - +0.054 ns (top), +0.081 ns (tile), +0.054 ns (ECO)
     - +0.054 ns (top), +0.081 ns (tile), +0.054 ns (ECO)
   * - pair of 1,024 x 1,024 frames
     - at most 33.3 ms
     - 32.28 ms
     - 28.25 ms (1,103.6 cycles a block)
   * - flat timing across the hierarchy
     - no violation
     - setup +1.155 ns, hold +0.088 ns; ECO +1.153 and +0.088 ns
     - setup +0.263 ns, hold +0.088 ns; ECO +0.261 and +0.088 ns
   * - crossings with the 0.31 ns offset, setup
     - at least 0
     - +1.178 and +1.155 ns
     - +0.286 and +0.263 ns
   * - port register mean, slow and fast
     - 3.69 and 1.57 +/- 0.05 ns
     - 3.665 and 1.566 ns
     - the same
   * - insertion delay, every flop and SRAM clock pin
     - at most 5.1 ns
     - 3.283 to 3.717 ns, slow
     - the same
   * - skew, same
     - at most 0.6 ns
     - 0.434 ns; ECO 0.437 ns
     - the same
   * - weight loop, one cycle, no exception
     - setup and hold at least 0
     - setup +1.694 ns slow, +4.796 ns fast; hold +0.798 ns slow, +0.287 ns fast; ECO the same
     - setup +0.802 ns slow, +3.904 ns fast; hold +0.798 and +0.287 ns; ECO the same
   * - outlines
     - die at most 6.05e6 and 4.86e5 um2
     - 6.038e6 um2, 4.843e5 um2 (release 2.0's)
     - the same
   * - utilization at the start
     - 53% and 60%
     - 60.5% (tile), 52.9% (top), without spares; placed with spares 65.6% and 54.6%
     - the same
   * - spares
     - about 950 and 300 cells
     - 950 cells at the top, 304 in the tile; 23 used by ECO 2
     - the same
   * - top's own cells
     - at most 32,000
     - 21,433 at synthesis; 31,351 placed, 950 spares among them
     - the same
   * - ECO: cells added, removed, moved, resized
     - 0
     - 0, 0, 0, 0
     - the same
   * - ECO: nets routed again
     - at most 57
     - 51
     - the same
   * - static IR drop
     - 3% per rail; the top's share 2%, the tile's 1%
     - 0.107% at the top, 0.077% in the tile; ECO the same
     - 0.123% at the top, 0.088% in the tile; ECO the same
   * - DRC and LVS
     - clean, no waiver
     - clean at every configuration
     - clean
   * - coverage
     - 90% of lines and branches
     - 99.5% lines, 99.0% branches
     - the same
   * - mutants
     - 85% all, 70% control
     - 86.7% (top), 96.7% and 93.3% (tile at 140 and 160), 90.0% (ECO); control 95.0%, 85.0% and 95.0%
     - the same
   * - power, workload, typical corner
     - none set
     - 122.3 mW (tiles 4 x 20.3 mW)
     - 139.7 mW (tiles 4 x 23.2 mW); ECO 139.7 mW, 122.3 mW at 140 MHz


Release 2.1
-----------

What changed:

- Both levels carry spare clusters from the placement stage on: drive-2
  NAND2, NOR2, AND2 and inverters, an A21OI, an O21AI, a MUX2, an XOR2, a
  BUF4, a scan flip-flop with D tied low, a diode and four tie cells of at
  most eight pins. Seven clusters stand at each datapath output and the
  register file, four on the route from the register file to the vector
  banks, and the rest over the logic. The records are
  runs/des_spares_21.rst.
- The top's clock trunk carries one buffer instead of two, which brings the
  port register mean back into release 1.x's band. Flat setup at 160 MHz
  rose from +0.050 to +0.263 ns and the skew fell from 0.518 to 0.434 ns.
- ECO 2, ``CTRL`` bit 4 ``vector_zero``: every vector row is sent as (0, 0),
  for static phantom calibration and checks of the subtraction alone. The
  bit is written only while idle, read back and reset by ``rst_n`` alone.
  It was made on 23 spare cells of the base's routed top, cut at the four
  FIFO read selects, since the FIFO head has no nets of its own in the
  netlist (runs/des_top_vector_zero_01_eco.rst).
- The ECO flow is metal only: a plan that finds the cut by function, a
  connect stage, a scratch route that holds every other net, taps onto
  nets wired above Metal4, and a splice that refuses any other change.
- The timing views were written under the 140 MHz constraints as well and
  compared with the 160 MHz ones (``make compare-views``).
- CI plays the ECO's bench (``--only lock,design,bench`` on
  ``des_top_vector_zero_160``) and checks the spares of both levels.

What stays open:

- The 69 compare points, density and the kit's extra rules, as before.
- Two of release 2.0's register checks read ``CTRL`` bit 4, which the ECO
  defines (see the table above).
- The second bench is judged by ``make extra-bench`` and by the command's
  mutant and coverage checks, not by its bench check.

How to rebuild:

- Release 2.1: ``make signoff release handoff THREADS=8`` at its commit. The
  views are in ``build/handoff/des_tile/``, ``build/handoff/des_top/`` (the
  base) and ``build/handoff/des_top_vector_zero/`` (the release's top).
- Release 2.0: ``git checkout 486247c``, then the same command.
- Release 1.1: ``git checkout fb893df``, then the same command; its top's
  views are in ``build/handoff/des_top_weight_hold/``.
- Release 1.0: ``git checkout 18b4033``, then the same command.

Release 2.0
-----------

What changed:

- A 160 MHz grade (``clk`` 6.25 ns, ``s_axil_aclk`` 12.5 ns, scan shift still
  20 ns) of release 1.1's function, as a drop-in replacement: the same
  ports, outline, pin sides and order, tile footprint and placements,
  SRAMs, modes and port budgets in ns, and the mean clock arrival at the
  port registers within 0.05 ns of release 1.x. A workload pair takes
  28.25 ms instead of 32.28 ms.
- One layout per level, built against the 160 MHz constraints, is judged
  by four configurations: ``des_tile`` and ``des_top`` at 140 MHz,
  ``des_tile_160`` and ``des_top_160`` at 160 MHz. The constraint files take
  the periods from ``CLK_PERIOD_NS`` and ``AXIL_PERIOD_NS``, which each
  configuration's modes set, and each grade has its own design file.
- Both grades' constraints carry the 0.31 ns tolerance of offset between
  the ``s_axil_aclk`` and ``clk`` pins on every crossing.
- ECO 1 is folded into ``rtl/``, ``model/`` and ``tb/``. Its configuration,
  design file, patches and targets are retired, and its flow
  (``flow/des_top/eco.tcl``, ``scripts/eco_plan.py``) stays for the next ECO.
- Five of the main bench's cases carry a hold sequence, so the twelve runs
  play the hold on the RTL and on the netlists. The hold checks that only
  the testbench's own tasks make stay a second bench.
- Layout: the tiles' port budgets scale with the period, the top's trunk
  carries two more buffers, and the clock trim takes out hold cells that
  no longer hold anything before it repairs setup and then hold. The
  records are runs/des_grade_160.rst.
- Flat timing reports the port-register mean against release 1.x and the
  crossings' least slacks. The own timing scripts and the hand-off run at
  both grades.

What stays open:

- The 65 compare points, density and the kit's extra rules, as in release
  1.x.
- The second bench is judged by ``make extra-bench``, not by the sign-off
  command's bench check.
- The bench takes about 34 s of the 40 s that the sign-off command wants
  for all its runs together.
- One set of Liberty views of each level serves both grades. Their arcs
  do not depend on the period, but this was not checked view against view.

How to rebuild:

- Release 2.0: ``make signoff release handoff THREADS=8`` at its commit. The
  views are in ``build/handoff/des_tile/`` and ``build/handoff/des_top/``.
- Release 1.1: ``git checkout fb893df``, then the same command. It builds
  release 1.0's tile and top and the ECO on them, and the views of release
  1.1's top are in ``build/handoff/des_top_weight_hold/``.
- Release 1.0: ``git checkout 18b4033``, then the same command.

Release 1.1
-----------

Release 1.0 with ECO 1, the weight hold (``CTRL`` bit 3, written only while
idle, read back, reset by ``rst_n``), made on release 1.0's routed top: 59
gates, 4 fan-out buffers and one scan register added, 79 gates removed, no
cell moved, 268 nets routed again, chain 18 of 581 flip-flops. Its worst
setup path was in the weight loop (+0.824 ns at 140 MHz), since the ECO's
gates were of drive strength 1 and not repaired. Release 2.0 synthesizes
the hold with the loop instead. Its records stay in
runs/des_top_weight_hold_01_eco.rst,
runs/signoff/des_top_weight_hold.txt
and runs/weight_loop_weight_hold.txt.


Rebuilding a release
--------------------

Every release rebuilds from its own commit with ``make signoff release
handoff THREADS=8`` on a clean checkout whose ``build`` link points at an
empty cache folder. The views land in ``build/handoff/``.

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - top's views
   * - 3.2, ``des_top_wide_160``
     - ``3c7d8ca``, with ``make signoff-wide release-wide``
     - ``build/handoff/des_top_wide/``
   * - 3.1
     - ``930deb4`` (``5acafd7`` adds the near ties to the ``ties`` case)
     - ``build/handoff/des_top/``
   * - 3.0
     - ``ed7662d``
     - ``build/handoff/des_top/``
   * - 2.1
     - ``2336206`` (layouts of ``8df27e9``)
     - ``build/handoff/des_top_vector_zero/``, on the base in ``build/handoff/des_top/``
   * - 2.0
     - ``486247c``
     - ``build/handoff/des_top/``
   * - 1.1
     - ``fb893df``
     - ``build/handoff/des_top_weight_hold/``, on release 1.0's base
   * - 1.0
     - ``18b4033``
     - ``build/handoff/des_top/``
