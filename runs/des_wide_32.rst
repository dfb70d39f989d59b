Release 3.2: the wide-outline derivative
========================================

A second chip places the engine along its south edge, in a slot with a 2:1
aspect. Release 3.2 lays release 3.1's top out again in a 2:1 die at the
160 MHz grade only, as the configuration ``des_top_wide_160``, with release
3.1's RTL, testbench, constraints and tile layout (release 3.0's tile, byte
for byte). Release 3.1's four configurations stay as they are. These are
the runs that decided the derivative's layout, failed ones included, in the
order they ran. Runs W1 to W8 ran the derivative's flow in
``build/des_top_wide`` (``make LEVEL=des_top VARIANT=wide``); W4 and trial
TA ran in scratch copies of the repository. Every figure names its run.

Floorplan against the plan
--------------------------

The floorplan script takes the core's size and the die's aspect from
``flow/des_top/wide.mk`` and derives everything else from the outline and
the macros by query. It stops on a die whose aspect is more than 0.01 off
``DIE_ASPECT``. Its report (``build/des_top_wide/logs/2_floorplan.log``)
against the plan:

============================  ==========================  ==========================
figure                        plan                        floorplan report
============================  ==========================  ==========================
core                          3,447.36 x 1,708.56 um      3,447.36 x 1,708.56 um
die                           3,478.08 x 1,738.80 um      3,478.08 x 1,738.80 um
die area, aspect              6.048 mm2, 2.000            6.048 mm2, 2.000
starting utilization          53% +/- 1                   52.2%
tiles (x of ``u_tile0`` to    130.08 um, then at the      130.08, 818.40, 1,506.72,
``u_tile3``)                  channel pitch               2,195.04 um; y 986.58 um
channels                      at most 30 um               29.76 um each
clear east of ``u_tile3``     30 um                       30.24 um
strip east of the row         the rest, full height       578.88 x 1,708.56 um
SRAM row                      release 3.1's places        release 3.1's places,
                                                          ``u_log_table`` at 495.36 um
band, SRAM tops to tiles      187 um (147 without halo)   186.98 um (146.98)
test pins on the west edge    187 um for 50 pins          50 pins from y 820.68 to
                                                          1,005.48 um
============================  ==========================  ==========================

The pins and the power grid needed no setting: the floorplan places the
pins from the outline and the macros (the stream pins west of the SRAM row,
the test pins from 20 um above the SRAM tops to 20 um above the tiles'
bottom), and the grid's straps run to the boundary at release 3.1's pitch.
On the wide core the TopMetal2 straps are 20% longer; the top's static drop
is 0.116% (``VDD``) and 0.088% (``VSS``) in W8's sign-off, against its share
of 2%. The spares keep their rules; the route's far end is the vector banks'
capture registers, and its clusters are counted from its length.

The layout check (``make LEVEL=des_top VARIANT=wide check-layout``) reads
the derivative's settings over the top's and holds the die's aspect at 2.00
+/- 0.01, the tiles at release 3.1's places (``CHECK_TILE_X``), the 448
capture registers in their columns, the keep-outs, pin sides, macro
orientations, routing layers and chains. ``make check-layout-bad`` gives it
the placed DEF with the die of the plan's first draft (3,462.24 x 1,746.36
um, aspect 1.983): the check then fails on the outline and on nothing else.

Placement
---------

Release 3.1's placer packs the top's logic into the room west of the SRAM
row and into the capture columns; the derivative's band is a third as high
and its added room lies east. The plan moves ``vector_smooth`` and the rest
of ``vector_store`` east and keeps every capture register in its column.

W1, no regions. The spare site ``residual`` found 5 free spots for 7
clusters, since ``u_subtract.res_data`` had been drawn between two SRAMs,
and the stage stopped. ``u_vector_smooth.fifo_data`` stood in the block
buffers' column at (935.7, 194.8) um. The spare script now takes the
nearest free spots within 110 um that overlap no chosen cluster where its
two rings have too few; release 3.1's top never needs them and keeps its
places.

W2, an east region holding the registers of ``u_vector_smooth`` and
``u_vector_store``. The netlist is flat, so only registers carry a module's
name, and their gates stayed west: placed setup -1.48 ns inside
``u_vector_smooth`` (``partial`` to ``fifo_data``). The region now also
takes every gate whose outputs reach only its registers and such gates
(2,757 gates beside 1,216 registers).

W3, with those gates. The spare site ``stream`` had its centre at (1470.2,
113.1) um, inside ``u_window1``: ``u_stream_out`` was split between its
pins in the southwest and the logic in the east, and its
``m_axis_tdata`` registers stood in the capture columns, 600 to 1,400 um
from their pins.

W4 (global placement only, in a scratch copy), regions over the whole room
east of the SRAM row and of the tiles, and over the room west of the SRAM
row for ``u_stream_out``. The placer keeps every other cell out of a region
(both kinds of region behaved alike), so the west room held only the stream
output and the rest of the logic crowded the columns. Read from the placed
picture; not routed.

W5, regions sized to their cells at half density
(``PLACE_REGION_DENSITY``): the east one a strip beside the SRAM row, from
2,262.18 to 2,391.78 um and from the core's south edge to the tiles, the
west one a strip along the south edge under the stream pins, 15.12 to
94.50 um high. The picture then matches the data flow: the register port,
log conversion and subtraction west of the SRAM row as in release 3.1, the
feeders in the band, the vector logic beside the vector banks' column and
the stream output at its pins. Placed setup was -1.07 ns on
``u_vector_store.captured[0][8]`` into ``u_vector_smooth.sorted``: 0.25 pF
from a capture register in the ``u_vector0`` column to the east strip,
which the repairs after the clock tree buffer. Global route: 19 tracks over
on 19 gcell edges after repair, all in the die's margin under
``u_log_table`` (x 547 to 612 um, y 0 to 14 um), where ``s_axis_tdata``
nets run east to ``u_stream_in``; setup +0.41 ns and hold +0.10 ns at
global route. Kept.

Placed timing of the paths that the plan names, read from W8's placed
database (W5's settings) and from release 3.1's (top run 35) by one scratch
script at the slow corner, with ideal clocks and placement parasitics, so
only the comparison counts:

==============================  ===============  ===============
worst path                      release 3.1      W8
==============================  ===============  ===============
SRAM reads (read data into      +0.287 ns        +0.281 ns
their capture registers)
broadcast to ``u_tile0``        +3.403 ns        +3.206 ns
broadcast to ``u_tile3``        +2.584 ns        +3.246 ns
chain feed into ``u_tile3``     +1.606 ns        +1.405 ns
weight loop                     +0.656 ns        +1.297 ns
==============================  ===============  ===============

W6, the registers that drive SRAM pins held in their pair's capture column
as regions (372 registers). Three SRAM clocks then found no tree net with a
free input within 400 um, and global route ended with 664 tracks over on
436 gcell edges (x 734 to 870 um, above ``u_region_table``) and setup
-2.54 ns. Dropped: the SRAM-pin drivers are left to the placer beside their
macros, as in release 3.1, and only the read data's registers are placed in
the columns. The clock script keeps what W6 added: an SRAM clock with no
free tree net within reach goes to a tap.

W7, ``u_stream_in`` with ``u_stream_out`` in the west strip (52,599 um2,
15.12 to 238.14 um high). Global route ended with 270 tracks over on 140
gcell edges, 46 of them just above the strip at x 400 to 500 um, and setup
+0.38 ns. Dropped.

W8, W5's settings routed (10_final key ``166bdd9df514``): no router
violation, setup +0.22 ns and hold +0.10 ns in the flow's own report, and
the first sign-off of ``des_top_wide_160`` passed every check but the
record, which wants a ``--record`` run: setup +0.318 ns, hold +0.077 ns,
``cell_area_um2`` 475,202, power 114.37 mW, die area 6,047,686 um2, IR
drop 0.116%, strict antenna reading 199.66 with no marker.

Congestion map
--------------

The capture columns, the hazard of the plan, routed without overflow at
global route in W5 and W8: the pairs' nets leave north into the band,
which now holds only the feeders, ``min_merge`` and some of the register
and control logic. The only edges over capacity were the 19 in the die's
margin under ``u_log_table``, on Metal2 and Metal3, where the 64 stream
input nets pass from their pins to ``u_stream_in``; the detailed route
cleared them. Release 3.1 ends its global route with 3 such edges.

Clock
-----

The trunk's band height and branch point are settings
(``CLOCK_BAND_Y``, ``CLOCK_BRANCH_X``): release 3.1's top keeps 860 and
770 um, and the derivative derives them from the floorplan, as the middle
of the band (893.09 um) and the centre of the top's 4,266 flip-flops
(1,038.86 um in W8). The trunk's waypoints give about 2,420 um against
release 3.1's 2,760 um. Before balancing, the top's registers read 2.933
ns and the tiles' 3.387 ns (release 3.1: 2.527 and 3.476), so one delay
cell of 0.613 ns stands ahead of the register tree, where release 3.1 needs
two of 1.033 ns. Flat timing on sign-off's parasitics (W8):

============================  =================  =================
figure                        slow corner        fast corner
============================  =================  =================
insertion delay, clk          3.214 to 3.717 ns  1.349 to 1.624 ns
skew, clk                     0.503 ns           0.275 ns
port register mean            3.580 ns           1.517 ns
tile latency behind the pin   1.142 to 1.144 ns  0.475 to 0.476 ns
SRAM clock leads              0.226 to 0.342 ns
============================  =================  =================

The limits are 5.1 ns and 0.6 ns. The port-register mean is recorded for
the second chip, not held to release 1.x's band.

Flat setup across the hierarchy (AR-6, WR-8)
--------------------------------------------

Release 3.1 reads +0.187 ns across the hierarchy on ``s_axis_tvalid`` into
``u_stream_in.entry_data[0][23]``, where its own sign-off reads +0.483 ns.
Both were read again on top run 35's layout (its final DEF rebuilt byte for
byte, with sign-off's parasitics from ``signoff run
signoff/des_top_160.toml --only slack``) and compared path by path:

- Sign-off (top alone): the budget's reference register is
  ``u_log_convert.fifo_data[184]``, and its timer credits the clock path
  that the reference register and ``entry_data`` share.
- Flat timing: the reference register is
  ``u_match_feed.window0_capture[0]``, behind a clock gate, at 4.006 ns
  late, since flat timing takes the mean over all 16,402 sinks, the tiles'
  12,284 included. The line "clock reconvergence pessimism" reads 0.000.
- The top alone in the flat timer (the router's timer, and OpenROAD's alike) reads
  +0.280 ns, with ``u_stream_out.skid_data[0]`` as reference and again
  0.000 of reconvergence, while the same timer credits 0.283 ns on
  register-to-register paths of the same tree.

The cause is the timer: on a path whose input or output delay names a
reference pin, the flat timer takes the late delay of the whole reference
clock path and the early delay of the whole capture clock path, with no
credit for the part they share. Sign-off's timer gives that credit.
``scripts/flat_credit.tcl`` reads it from the path's own report: the late
less the early arrival at the last pin that both clock sections pass. On
register paths it gives the timer's own figure (0.236 ns against 0.236 ns,
two paths of W8). On release 3.1's path it is 0.284 ns, which takes flat
timing to +0.471 ns; the last 0.012 ns to sign-off's +0.483 ns is the
reference register, which flat timing picks with the tiles in the mean.

The fix at that cause is in the measurement: flat timing reports, beside
its raw reading, the reading with each port path's shared clock path
credited, over the 300 worst endpoints of each group, and the flat scan
check reads the scan ports so too. On W8:

=========================================  =========  ==========  ====================================
reading (160 MHz, slow corner)             raw        credited    worst path
=========================================  =========  ==========  ====================================
flat setup                                 +0.163 ns  +0.263 ns   ``u_vector_smooth.read_pointer[0]``
                                                                  to ``u_stream_out.m_axis_tdata[23]``
``s_axis_tvalid`` into ``u_stream_in``     +0.163 ns  +0.317 ns   0.154 ns shared (the trunk)
scan inputs, func                          +0.176 ns  +0.509 ns   ``scan_in[11]`` into ``u_tile2``
scan outputs, func                         +0.304 ns  +0.458 ns   to ``scan_out[22]``
=========================================  =========  ==========  ====================================

In the derivative the reference register of flat timing is a tile
register, ``u_tile2/...sad_value[9]``, behind the tile's own clock gate,
whose clock leaves the trunk at the tile split, so only the trunk (0.154 ns
of credit) is shared with ``u_stream_in``. The credited reading of
release 3.1's top, +0.305 ns (worst ``u_log_convert.word[19]`` to
``product[20]``), is recorded for the main design's next release; release
3.1's layout and records stay as they are.

The raw reading stays below +0.25 ns, and two design attempts at its
layout-side part did not move it:

- the shorter trunk of the wide floorplan (W8): raw +0.163 ns, against
  release 3.1's +0.187 ns, since the reference became a tile register with
  less of the trunk shared;
- trial TA, the tiles aimed at the top's mean at the clock stage
  (``CLOCK_TILE_LEAD`` 0.31 against 0.25 ns): raw +0.163 ns, the same to
  the last digit, since the routed trim sets the tiles again in steps of
  0.12 ns.

So the floor of +0.25 ns is met by the credited reading (+0.263 ns), and
the raw reading, +0.163 ns, is listed as open with these attempts.

Area and power
--------------

``make cell-counts CELL_TOP=des_top_wide CELL_TAG=wide_32`` gives the
derivative's cells by class (``cell_counts_wide.txt``,
``area_breakdown_wide_32.txt``). At the top's 10_final, against release
3.1's top (``cell_counts.txt``), in um2:

============  ==========  ==========  ========
class         3.1         3.2 wide    change
============  ==========  ==========  ========
flip-flops    267,606     267,606     0
logic         104,426     101,938     -2,488
design        2,805       2,671       -134
repair        26,247      28,653      +2,406
setup         1,441       4,663       +3,222
port          2,099       2,440       +341
scan          45          42          -3
hold          23,386      24,462      +1,076
ties          5,871       5,864       -7
clock         24,320      22,377      -1,943
clock gates   1,542       1,542       0
spares        12,247      12,737      +490
antenna       136         207         +71
total         472,172     475,202     +3,030
============  ==========  ==========  ========

The longer ways from the east strip to the vector banks' column and to the
stream output took repair and setup buffers, the shorter trunk fewer clock
cells, and the route spares are six clusters on a route of 1,818 um, where
release 3.1 has four. Power at 160 MHz on the workload is 114.37 mW
(release 3.1: 114.25 mW).

Release 3.1 rebuilt from the new commit
---------------------------------------

A clean checkout of ``3af17ec`` (every shared script with the derivative's
settings) built both levels of release 3.1 with ``make LEVEL=des_tile gds
views THREADS=8`` and ``make LEVEL=des_top final gds THREADS=8``:

===========================  =========================  =========================
file                         recorded (release 3.1)     rebuilt
===========================  =========================  =========================
``des_tile/10_final.def``    ``0a3752705cdd...``        ``0a3752705cdd...``, equal
``des_top/10_final.def``     ``21f2a1706285...``        ``21f2a1706285...``, equal
``des_tile/des_tile.gds``    ``82780e805cc6...``        ``1b1e1ce49fd4...``
``des_top/des_top.gds``      ``07f25a35f91e...``        ``10de2fd807bf...``
===========================  =========================  =========================

Both final DEFs are release 3.1's byte for byte. The GDS hashes differ, and
no rebuild could have matched them: the stream wrote its date and time into
the library and structure headers (BGNLIB, BGNSTR), so two streams of one
DEF never had the same bytes. From ``b95b109`` the stream writes no date.
A stream of the tile's DEF with the old script, its date fields set to zero
afterwards, has the SHA-256 of the new stream (``1b1e1ce49fd4...``), so
only the dates changed; the top's earlier stream was not kept to compare.
The GDS hashes recorded for release 3.1 are therefore not reproduced, and
the rebuilt ones are those of every later stream.
