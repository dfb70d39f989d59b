Pongola-DES specification
=========================

Pongola-DES is the dual-energy subtraction engine of the angiography image
processor. The X-ray tube alternates low and high kV from frame to frame. The
engine converts raw detector counts to log2, block-matches each high-kV frame
against the low-kV frame before it, and writes log H - w * log L for every
pixel, with one weight w per 64x64 region adapted by a delayed LMS loop. It is
built in IHP SG13G2 at 140 MHz, and from release 2.0 also as a 160 MHz
speed grade of the same layout, as one hardened matching tile (``des_tile``),
placed four times, under a top (``des_top``) that holds the feeders, the
subtraction pipeline, the register file and ten SRAMs.

This document is the specification. Ports and registers are listed in
:doc:`interface`, and the review of the plan is kept in :doc:`design_review`.
The Python reference model in ``model/`` follows this document and is the
arbiter of every bit that leaves the engine.

Number formats
--------------

=================  ======  ====================================================
quantity           bits    format
=================  ======  ====================================================
raw count          14      unsigned integer, in bits 13:0 of a 16-bit lane;
                           bits 15:14 are ignored
log pixel          16      unsigned Q4.12, log2 of the count
weight w           16      unsigned Q2.14
step               4       right shift of the weight correction, 0 to 15
residual r         16      signed Q4.12, two's complement
vector word        16      dx in bits 7:0, dy in bits 15:8, each signed 8-bit
region energy      12      unsigned, saturating (see Weight loop)
=================  ======  ====================================================

Every 64-bit stream beat carries four 16-bit lanes. Lane 0 is bits 15:0 and
holds the leftmost (or earliest) of the four values.

Frames
------

Frames are 64 to 1,024 pixels wide and high, in steps of 64, set in the
``FRAME`` register as a count of 64-pixel regions. A frame of width W and
height H holds W/16 x H/16 blocks of 16x16 pixels and W/64 x H/64 regions of
64x64 pixels. Blocks are numbered in raster order, ``b = by * W/16 + bx``.
Region (rx, ry) = (bx/4, by/4) has entry ``16 * ry + rx`` of the region table,
whatever the frame width.

Streams
-------

The frame DMA sends four kinds of packet on ``s_axis``, told apart by
``tdest``. The engine sends three kinds on ``m_axis``.

==========  ========================  ===============  =========================
tdest in    packet                    beats            lane k of beat m
==========  ========================  ===============  =========================
0           raw pixel line            W/4              count of pixel 4m+k
1           current block             64               C(n), n = 4m+k
2           search window             240              W(y, x), y = m/8,
                                                       x = 4(m mod 8)+k
3           subtraction pair          128              see below
==========  ========================  ===============  =========================

==========  ========================  ===============  =========================
tdest out   packet                    beats            lane k of beat m
==========  ========================  ===============  =========================
0           log pixel line            W/4              log of pixel 4m+k
1           residual block            64               r(n), n = 4m+k
2           vector row                W/64             vector of block bx=4m+k
==========  ========================  ===============  =========================

Pixel n of a block is row ``i = n / 16`` and column ``j = n mod 16``. The
current block holds the high-kV log pixels C(i, j) of block (bx, by). Its
window holds the low-kV log pixels W(y, x) = L(16 by + y - 7, 16 bx + x - 7)
for y, x from 0 to 29. Lanes 2 and 3 of the last beat of each window row
(x = 30 and 31) are not used. Window pixels outside the frame are whatever
the DMA sends. A pair packet carries pixel steps 2m and 2m+1 in beat m:
H(2m) in lane 0, L(2m) in lane 1, H(2m+1) in lane 2 and L(2m+1) in lane 3,
where H is the high-kV block and L the low-kV block that the DMA fetched at
the block's vector as sent in its vector row.

``tlast`` marks the last beat of every packet in both directions. Output
``tuser`` is 1 on every beat of the first packet of a frame of its kind: the
log line of line 0, the residual block of block 0 and the vector row of row 0.

Order of packets
~~~~~~~~~~~~~~~~

Packets of different kinds interleave only at packet boundaries. Current
blocks arrive in block raster order, each followed by its window. Pairs
arrive in block raster order. Raw lines arrive in line order. A packet whose
destination is full waits, and ``s_axis_tready`` stays low until it has room,
so the DMA must keep this order and must drain ``m_axis`` independently of
``s_axis``. Each kind keeps a counter of its own: the line counter (raw lines,
wraps at H), the unit counter (block and window pairs, wraps at the frame's
block count) and the pair counter (wraps likewise). A counter advances by
exactly one packet (or one block and window unit) whatever the packet's
length.

``s_axis_tuser`` marks the first packet of a frame. It is read on the first
beat of raw lines, current blocks and pairs, and ignored on windows. When
it disagrees with the counter (1 while the counter is not 0, or 0 while it
is 0) the sticky ``order_error`` bit is set, and the packet is processed
with the counter as it stands.

Malformed packets
~~~~~~~~~~~~~~~~~

A packet is malformed when its ``tlast`` comes before or after the nominal
beat count of its kind. It sets the sticky ``length_error`` bit.

* Raw lines and pairs are streamed, so their output packet is always closed
  at the nominal length. A short packet is completed with zero beats after
  its ``tlast``, and a long one loses the beats after the nominal count,
  which are accepted and dropped. A padded raw pixel converts as a count of 0.
  A padded pair step has H = L = 0, gives a residual of 0, and its weight
  correction and energy term are suppressed.
* A current block and its window form one unit. When either packet of the
  unit is malformed, both are discarded, the block gets the vector (0, 0)
  in the vector store, and the unit counter advances once. The excess beats
  of a long packet are accepted and dropped.
* A malformed current block still waits for its window, and that window,
  good or bad, closes the unit with the vector (0, 0).
* A window that arrives while no current block waits for one is dropped
  whole and sets ``order_error`` (and ``length_error`` too if its length is
  wrong). The unit counter does not move.
* A current block that arrives while the previous block still waits for its
  window ends the previous unit as if its window were malformed (vector
  (0, 0), counter advances), sets ``order_error``, and starts a new unit.
  Its ``tuser`` is checked against the counter after that advance.

Log conversion
--------------

Each raw count is converted in line order, one pixel a cycle, by a 256-entry
piecewise-linear table of log2 over one octave. The count is normalised by its
leading one, the next eight bits index the table and the five after them
interpolate.

For a count x of 1 to 16,383:

* e is the position of the leading one (0 to 13);
* m = (x << (13 - e)) mod 8192, the 13 bits below the leading one;
* idx = m >> 5 and f = m mod 32;
* the table word at idx holds base in bits 15:0 and slope in bits 31:16,
  both unsigned;
* log = min(65535, e * 4096 + base + ((slope * f + 16) >> 5)).

A count of 0 gives 0. For log2 the table holds base[i] = round(4096 * log2(1
+ i / 256)) and slope[i] = base[i+1] - base[i], with base[256] = 4096; the
model's ``log_table()`` writes it. The largest error of that table against
log2 is about 0.5 LSB of Q4.12 plus the slope rounding, under 2 LSB over the
whole range. The table is loaded by software through the register port and
is not reset.

Block matching
--------------

For each unit, the engine finds the vector (dy, dx), each from -7 to +7, that
minimises the sum of absolute differences::

    SAD(dy, dx) = sum over i, j of |C(i, j) - W(i + dy + 7, j + dx + 7)|

over the candidates whose displaced block stays inside the frame::

    0 <= 16 bx + dx,   16 bx + 15 + dx <= W - 1
    0 <= 16 by + dy,   16 by + 15 + dy <= H - 1

Ties go to the smaller ``|dx| + |dy|``, then to the smaller candidate number
c = 15 (dy + 7) + (dx + 7), so flat areas give (0, 0). The zero vector is
always allowed. SAD takes 24 bits.

Schedule
~~~~~~~~

Each tile holds ``ELEMENTS`` (E) sum-of-absolute-difference elements, and the
four tiles form one chain of N = 4E elements, k = E t + e for tile t and
element e. A pass takes R = floor(N / 15) whole rows of dy, and element k
holds candidate c = 15 R p + k in pass p, so a block takes P = ceil(15 / R)
passes. Elements with k >= 15 R, and those whose c is 225 or more in the last
pass, are idle and their SAD registers are clock-gated.

Each pass runs 256 accumulation cycles, one pixel of the current block a
cycle in raster order, broadcast to every element. Each element keeps three
16-bit registers and a 24-bit accumulator:

* REF, the window pixel it compares this cycle;
* NXT, a chain that carries the first pixel of each candidate's next line;
* TAIL, a chain that carries the pixels that enter at the right of a line;
* SAD.

Element (a, b) with a = dy + 7 and b = dx + 7 needs W(i + a, j + b) in cycle
(i, j). Within a line REF moves from element k+1 to element k, and the
element at b = 14 loads its next REF from TAIL. At each line change every
element loads REF from NXT. NXT and TAIL advance 15 places in each 16-cycle
line, from the highest k to the lowest, so that a value moves from candidate
(a + 1, b) to (a, b) in one line. REF, NXT and TAIL all cross the tile seams
by neighbour links. Only the top of the chain (k = N - 1, in ``u_tile3``) is
fed, with 15 NXT and 15 TAIL pixels a line read from the window buffer.

Before each pass the NXT and TAIL chains are filled through the same feed
point, which takes N cycles. A pass therefore costs 256 + N cycles plus a
few cycles of pipeline, and the running-minimum units read the SADs of one
pass while the next pass fills.

==========  =====  =====  ====  ===================  ==================
E           N      R      P     matcher cycles       idle elements
==========  =====  =====  ====  ===================  ==================
19          76     5      3     3 x (256 + 76)       1 (k = 75)
23          92     6      3     3 x (256 + 92)       2
27          108    7      3     3 x (256 + 108)      3
30          120    8      2     2 x (256 + 120)      0
==========  =====  =====  ====  ===================  ==================

The value of E was set after the first synthesis, as recorded under Size
below. A block then takes P x (N + 1 + 256) + 1 = 755 cycles, since each
pass spends one more cycle on the first REF load and one idle cycle
separates the jobs.

Running minimum
~~~~~~~~~~~~~~~

After each pass every tile reads its elements' SADs serially and keeps the
least by (SAD, ``|dx| + |dy|``, c), skipping idle and masked candidates. The
``min_merge`` unit at the top combines the four tiles' results over the
passes with the same order, and writes the block's vector into the vector
store.

Vector store and smoothing
--------------------------

The four vector banks hold a whole frame's vectors, bank ``by mod 4``, word
``(by / 4) * 16 + bx / 4``, lane ``bx mod 4``. Each smoothed vector is the
component-wise median of the 3x3 neighbourhood of block vectors, with the
frame's edge rows and columns replicated outward. Row r is smoothed and sent
as a vector row once row r+1 is complete, or once row r is complete when it
is the frame's last row. With ``CTRL.vector_raw`` set the matched vectors are
sent unchanged, at the same time.

Vector zero (release 2.1). While ``CTRL.vector_zero`` is 1 every vector row
carries (0, 0) for every block, whether ``vector_raw`` is set or not.
Matching, the vector store and smoothing run as before, and each row is sent
at the same time and with the same ``tuser`` and ``tlast``. Only the vector
words change, so the DMA fetches every pair at the zero vector and the frame
is subtracted without registration. This serves calibration with a static
phantom and checks of the subtraction alone. The bit is written only while
the engine is idle and is kept otherwise, so it never changes within a row,
and it is reset to 0 by ``rst_n`` alone. In ``vector_smooth`` it forces the
32-bit head of the output FIFO to 0. Release 2.1 added the bit as ECO 2, in
metal only (see Engineering changes), and since release 3.0 it is part of
the RTL.

Subtraction and the weight loop
-------------------------------

Pairs arrive in block raster order, so a region is visited as four
consecutive blocks (1,024 pixel steps) of one block row, and four times in a
frame. For pixel step n of a pair packet, with H and L in Q4.12 and w in
Q2.14 (``rne`` is rounding to nearest, ties to even, and ``sat`` clamps to
the range given):

* p = sat[0, 65535](rne(w * L / 2^14));
* r = sat[-32768, 32767](H - p), the residual that is sent;
* g = sat[-32768, 32767](rne(r * L / 2^10)) >> step, an arithmetic shift;
* the energy term is ``|r| >> 8``.

The weight register changes by w = sat[0, 65535](w + g(n)) exactly D = 6
pixel steps after step n, so the weight used at step n includes the
corrections of steps 0 to n - 6 of the packet. After every pair packet's last
beat the pipeline runs exactly D drain steps without waiting for input. The
drain applies the packet's last six corrections and closes its residual
packet, so the next packet starts from a weight that holds every correction
of the one before, and no output waits for later input. Written per packet,
with w(0) the weight at the packet's start::

    w(s + 1) = sat(w(s) + g(s + 1 - D))   for 0 <= s + 1 - D <= 255
    w(s + 1) = w(s)                       otherwise, s from 0 to 255 + D

Pixel step n uses w(n), and the packet ends with w(256 + D).

Weight hold (release 1.1). While ``CTRL.weight_hold`` is 1 the weight
register takes no correction: w(s + 1) = w(s) for every step of every
packet, drain steps included. Each packet therefore uses the weight that
its visit loaded: the table entry, or the holding register's bypass value
in a frame one region wide. The residual, the energy accumulation and the
write-back go on as below, and the write-back writes the unchanged weight.
The bit is written only while the engine is idle and is kept otherwise, so
it never changes within a packet or a visit, and it is reset to 0 by
``rst_n``. Calibration frames, taken with a phantom, use it to measure each
region's residual and energy at a weight that software has written into the
region table.

The energy accumulator adds each step's term, saturating at 4,095.

Each region's weight, step and energy live in its region table entry
(w in bits 15:0, step in 19:16, energy in 31:20). A visit starts from the
entry of its region, with the energy taken as 0 when the visit is the
region's first of the frame (by mod 4 = 0), and after the drain of the
visit's last block (bx mod 4 = 3) the weight and energy are written back.
The step is read, never written, by the loop. A visit that is interrupted by
disabling the engine writes its weight and energy back when the engine goes
idle, and the rest of the visit, after the next enable, starts again from
the table entry, with its energy. A table write by software between two
visits, or while the engine is disabled, therefore always takes effect.

Implementation. The loop is one cycle: the weight register, one 16-bit adder
with saturation, and the reload multiplexer. The weight hold is one more
term of the register's enable, so the loop stays one cycle with no timing
exception. Both multipliers have two
pipeline stages and registered outputs, which gives D = 6, within the limit
of 8 steps. The next region's entry is read ahead into a holding register,
which the loop loads at the visit boundary. When the next visit is to the
region being written back, as in a frame one region wide, the holding
register takes the values being written back instead of the stale read. On
every enable the holding register is read again. The region table read
never feeds the loop directly. The pipeline holds in every stage when the
stream stalls, so results do not depend on stream timing.

Engine control
--------------

``CTRL.enable`` starts the engine. While it is 0 no new packet is accepted on
``s_axis``. Clearing it lets the packet in progress finish, with the matching
of received units, the drain of the subtraction pipeline, the vector rows
that are due and the weight write-back. ``STATUS.idle`` then reads 1. A
current block that still waits for its window does not hold off idle. The log
and region tables, ``FRAME`` and ``CTRL.restart`` are reachable only while
idle, and ``idle`` reads 0 whenever ``enable`` is 1. An access at any other
time gets SLVERR and changes nothing (a read returns 0). A restart clears
the three counters, a block waiting for its window, the vector rows not yet
sent and both error bits. Otherwise a block that waits for its window
survives a disable and pairs with the window sent after the next enable.
When one write sets ``restart`` and ``enable`` together, the restart acts
first. Changing ``FRAME`` in the middle of a frame leaves the counters'
meaning undefined until a restart. A ``FRAME`` written while idle between
frames, with every kind at a frame boundary, applies from the next frame
without a restart.

A visit that resumes after an enable (bx mod 4 not 0) takes its energy
from the table, never 0, and the write-back keeps the entry's step bits.

Clocks and resets
-----------------

``clk`` runs at 140 MHz (7.142 ns). ``s_axil_aclk`` runs at 70 MHz (14.284 ns)
and is divided from the core clock's source outside the block, so its rising
edges coincide with every second core edge and transfers between the domains
are timed, not synchronised. Each direction uses a level (toggle) request and
acknowledge that holds until the other side has taken it, so every access is
seen exactly once whatever the phase.

The 160 MHz grade runs ``clk`` at 6.25 ns and ``s_axil_aclk`` at 12.5 ns, from
a clock source 8/7 faster, with the same phase relation. It has the function,
ports, outline, pin order, modes and port budgets in ns of the 140 MHz
block, and the same clock arrival at the port registers, so it is a
drop-in replacement. One layout serves both grades: it is built against the
160 MHz constraints and signed off at both periods. Scan shift runs at
20 ns in either grade. A workload pair then takes 28.25 ms instead of
32.28 ms.

The chip may place the edge at the ``s_axil_aclk`` pin up to 0.31 ns before
or after the edge at the ``clk`` pin. The constraints of both grades add
this offset to the uncertainty of every path between the two clocks, so
that the handshake is closed for any offset within it.

Both resets are active low and may be asserted and released at any time.
Each is passed through a ``reset_sync`` of two flip-flops without an
asynchronous clear, so that assertion as well as release reaches the logic
on a clock edge of its own domain. The synchronised register-port reset
drives the reset pins of the register port's flip-flops. The core's
synchronised level passes two more flip-flops before it drives the core's
reset pins, because the register port reads the level itself: its ready
signals are then low before the core enters reset, and no register transfer
is accepted while the core is in reset. A registered copy of the core reset
enters each tile. Each domain also sees the other's synchronised level as a
held level, and the handshake flip-flops at both ends clear while either
level shows a reset.

====================  =============================  ==========================
reset                 minimum length                 effect of this reset alone
====================  =============================  ==========================
``rst_n``             8 ``clk`` cycles               clears the engine, the
                                                     counters, the registers and
                                                     both handshake ends. Holds
                                                     ``s_axis_tready``,
                                                     ``m_axis_tvalid`` and the
                                                     register port's ready
                                                     signals low until it ends.
                                                     A register transfer
                                                     accepted and not yet
                                                     answered is answered with
                                                     SLVERR; a table write
                                                     among them may have been
                                                     done.
``s_axil_aresetn``    4 ``s_axil_aclk`` cycles       abandons the register
                                                     transfer in flight whole.
                                                     A write that had not
                                                     reached the core is not
                                                     done, one that had is done
                                                     completely. The engine
                                                     runs on.
====================  =============================  ==========================

Both clocks run during reset. ``rst_n`` takes effect at the fourth rising
edge of ``clk`` after the pin falls, and the register port's ready signals
are low from that edge as well. The ports' ready signals may rise from the
sixth rising edge of ``clk`` after the pin rises. ``s_axil_aresetn`` takes
effect at the second rising edge of ``s_axil_aclk`` after the pin falls, and
the register port's ready signals may rise from the fourth rising edge after
it rises. Outputs are judged only after a reset of the minimum length. SRAM
contents are not reset.

Test
----

Full scan uses ``sg13g2_sdfrbpq_1`` flip-flops. Each chain holds one clock
domain, at most 1,000 flip-flops, and never ends on a synchroniser's first
stage. While ``test_mode`` is 1, ``reset_sync`` and the tiles' reset copies
pass the reset pin straight through, so shifting never clears the chains.
Clock gates are ``sg13g2_slgcp_1`` behind ``clock_gate``, with their test
enable driven by ``test_mode``. Each tile has the scan ports ``scan_in[3:0]``
and ``scan_out[3:0]``. The top has 24 chains: chains 4t to 4t+3 run through
``u_tile<t>``, chains 16 to 22 through the top's core-clock flip-flops and
chain 23 through its register-clock flip-flops. The RTL declares the scan
ports and ties the outputs to 0 until the chains are stitched in layout.

The top stitches each chain in a column of the core, up its west half and
back down its east half in serpentine rows, and orders it by clock gate. The
flip-flops of one gate run consecutively in that serpentine order, placed in
the chain where the middle of their registers falls and all in the column
that holds most of them, because every link from one clock branch to
another needs hold cells at the fast corner.

Throughput
----------

The shared input stream sets the throughput, not the matcher. Per
1,024 x 1,024 pair, raw lines hold ``s_axis`` for 2,097,152 cycles (one
log-table read, so one pixel a cycle), pairs for 1,048,576 (one pixel step a
cycle, two steps a beat), windows for 983,040 and current blocks for 262,144.
That is 4,390,912 cycles, or 1,072 a block, plus the pair drain (6 a block):
31.5 ms of the 33.3 ms available at 30 pairs a second. The matcher needs
2 x (256 + 120) = 752 cycles a block at E = 30, so it keeps up. The bench's
workload run sends all four kinds of traffic in the proportions of a
1,024 x 1,024 pair (per block: 128 raw beats, one current block, one window,
one pair) and prints ``FIGURE block_cycles N``, the steady-state cycles a
block. The limit is 1,138 cycles (33.3 ms). The figure assumes that the DMA
spreads the units over the other traffic, as the workload does, so that
each unit arrives no sooner than the matcher frees a buffer (755 cycles a
unit); units that come sooner hold ``s_axis`` until it does.

Unit interfaces
---------------

The top's units talk over a few plain interfaces, all in the core clock
domain. Every unit has ``clk``, ``rst_n`` (the synchronised core reset) and
``test_mode`` (for its clock gates).

*Beat channels* carry ``X_valid``, ``X_ready``, ``X_data[63:0]``, ``X_last``
and ``X_sof``. From ``stream_in`` the channels are ``raw`` (to
``log_convert``), ``blk`` and ``win`` (to ``match_feed``) and ``pair`` (to
``subtract``), and ``X_sof`` is the packet's input ``tuser``, held on every
beat. The streamed kinds (``raw``, ``pair``) always have the nominal length
and add ``X_pad`` (a padding beat). The buffered kinds (``blk``, ``win``)
carry the beats as received up to the nominal count, and ``X_last`` comes
with ``X_bad`` when the packet was malformed. The producers to
``stream_out`` are ``log`` (``log_convert``), ``res`` (``subtract``) and
``row`` (``vector_smooth``), and there ``X_sof`` is the output frame-start
flag. ``stream_out`` switches between them only at packet boundaries, in
turn.

*Table ports* from ``reg_file`` to ``log_convert`` and to ``subtract`` carry
``tbl_req``, ``tbl_write``, ``tbl_addr[7:0]``, ``tbl_wdata[31:0]`` and
``tbl_wstrb[3:0]``, answered by a one-cycle ``tbl_ack`` with
``tbl_rdata[31:0]``. ``reg_file`` raises a request only while the engine is
idle.

*Vectors* from ``min_merge`` to ``vector_store`` carry ``vec_valid``,
``vec_ready``, ``vec_block[11:0]``, ``vec_row_last`` (the block ends its
row), ``vec_frame_last`` (the block ends its frame) and ``vec_data[15:0]``.

*Control* from ``reg_file``: ``enable``, ``restart`` (a one-cycle pulse),
``vector_raw``, ``weight_hold`` (release 1.1), ``vector_zero`` (release
2.1), ``width_regions[3:0]`` and ``height_regions[3:0]`` (W/64 - 1 and
H/64 - 1). Each unit returns ``idle``. ``stream_in`` pulses
``length_error``, and the units that keep a frame counter (``log_convert``,
``match_feed``, ``subtract``) pulse ``order_error``.

*Memories* are instantiated in ``des_top`` through their wrappers
(``u_log_table``, ``u_region_table``, ``u_block0``, ``u_block1``,
``u_window0``, ``u_window1``, ``u_vector0`` to ``u_vector3``). A unit reaches
memory M through the ports ``M_select``, ``M_write``, ``M_address``,
``M_write_data``, ``M_write_mask`` and ``M_read_data``, with read data one
cycle after the read. Every read data pin goes straight into a register.

Size
----

The first synthesis of the tile, at the slow corner with every register
kept, counted these cells (buffers and ties included):

========  =======  ==========  ================
E         cells    registers   cycles a block
========  =======  ==========  ================
19        7,982    1,962       1,000
23        9,490    2,328       1,048
27        11,041   2,700       1,096
30        12,100   3,055       755
========  =======  ==========  ================

We set E = 30, the value nearest the planned 15,000 cells a tile, which
also needs only two passes. The plan's estimate of 15,000 cells a tile was
high: each element holds 102 flip-flops (REF, NXT, TAIL, the 17-bit
difference register and the 24-bit SAD) but little other logic, so the
tile is 12,100 cells and 237,800 um2, or 282,200 um2 once every
flip-flop is a scan flip-flop. Nothing was added or removed to reach a size.

At 60% utilisation with a 4.8 um core margin a tile takes about 484,000 um2.
With the top's own cells at the plan's 238,000 um2 and the SRAMs at
759,000 um2, the top core is (238,000 + 4 x 484,000 + 759,000) / 0.53, about
5.54 mm2, or 2,784 x 1,989 um at 1.4:1. The tile width is then
(2,784 - 3 x 30 - 2 x 30) / 4, 658.56 um on whole sites, and its height at
60% is 192 rows, 735.36 um. The top's outline is recomputed from its own
counted cells by the floorplan script, and the tile row (four tiles, three
channels and 30 um at each end) sets its least width.

Placed size
~~~~~~~~~~~

Layout adds cells at both levels, and at the top it adds far more than the
plan allowed for. ``make cell-counts`` counts the instances of every
checkpoint by class (fill cells and macros left out), and
``runs/cell_counts.txt`` keeps its output for the released layouts (tile
run 5, top run 19). In short:

===================================  ============  ============
step                                 ``des_tile``  ``des_top``
===================================  ============  ============
synthesis                            12,082        21,335
scan replacement                     0             0
tie cells, placement                 +406          +2,118
design repair, placement             +672          +4,021
scan stitching                       0             0
clock tree and port buffers          +693          +1,028
design and setup repair after tree   -65           -1,413
hold repair after the tree           +128          +743
repair at global route               +91           +396
antenna diodes                       0             +56
clock trim and its hold repair       0             +1,238
placed and routed                    14,007        29,522
===================================  ============  ============

The large classes and their causes:

* Scan replacement swaps each flip-flop for its scan twin in place, so it
  adds area (44,300 um2 in a tile, 61,100 at the top) but no cells.
* Every flip-flop of the kit has a reset pin, so the 2,913 flip-flops of a
  tile and the 3,778 at the top that have no reset tie theirs high. The
  placement gives each such pin its own tie cell and the design repair
  merges neighbours, up to eight a cell, which leaves 406 tie cells in a
  tile and 821 at the top. The top also ties about 130 test and delay
  pins of each SRAM, and there the repair keeps one tie cell a pin: it gives
  every tie net into a block its own cell, and splits a shared one again (a
  run that shared them by eight got all 1,338 back). That accounts for the
  top's 1,298 tie-low cells.
* The kit's fanout limit of 8 turns every wide net into a buffer tree.
  ``scan_en`` alone takes 524 buffers in a tile and 734 at the top. At the
  top, the logic at the southwest corner drives the vector banks, the
  feeders and the tile row across up to 2 mm, and 596 of the repair's
  buffers drive a single load, which makes them repeaters on long wires.
  The design repair also replaces the buffers that synthesis put in (about
  490 in a tile, 1,220 at the top).
* After the tree, the design and setup repair at the top take out about
  1,940 cells (synthesis logic and placement buffers) and add 527 (518
  split loads and gate copies, 9 design repair buffers). This class moves
  most from run to run: 569, 852, 839 and 518 split loads and gate copies
  in top runs 15, 17, 18 and 19, with the constraints unchanged.
* Hold repair adds 151 cells in a tile and 2,212 at the top. At the top,
  1,016 of them pad SRAM inputs, whose hold times at the fast corner are
  0.41 ns (data and bit mask) and 0.34 ns (address) against the 0.3 ns by
  which each SRAM clock leads its registers, and 450 pad the scan data
  inputs of the chains, whose flip-flop to flip-flop paths are a single
  wire. The top keeps a hold margin of 0.1 ns for the SRAMs' coarse timing
  views, and the stream outputs get 0.2 ns more (138 cells), because flat
  timing counts their budget from a reference up to 0.22 ns later than the
  top's own. The repair after the clock trim (1,200 cells) works on the
  routed, extracted design, so it also pads the paths that the estimates
  at global route still passed.
* The clock trees take 526 buffers in a tile and 856 at the top, including
  the delay cells that set the tiles, the clock gates and the SRAMs on their
  offsets.

The tile's tie cells were first a tree of 498 buffers and inverters on one
tie-high net. Tying each pin at placement, as the top does, took the tile
from 14,157 to 14,007 cells and 299,933 to 298,694 um2 (the tile's record in
``runs/``). No other class has a cause that a target does not need, so the
planned size is corrected here: 14,000 cells a tile, about 30,000 at the
top, and 86,000 placed cells in all, against the 15,000, 16,000 and 76,000 of
the first estimate. The top's count moved by 900 cells between runs 17 and
18 on a change of four pin positions, and by 200 more in run 19, so it is
given to the nearest thousand. Cells are counted without fill cells, as the sign-off
command counts them.

Tile port budgets
~~~~~~~~~~~~~~~~~

The tile's port budgets share the period, less 0.2 ns of setup
uncertainty, between the top and the tile, measured from the mean clock
arrival. They were set at 7.142 ns and are kept as shares of the period, so
the 160 MHz grade scales them by 6.25 / 7.142 (broadcast inputs 3.94 ns,
chain inputs 3.06 ns, outputs 3.50 ns, chain outputs 4.38 ns outside the
tile). The figures below are those at 7.142 ns. Broadcast, reset and test inputs come from top registers one cycle
away across up to 1.5 mm. They get 4.5 ns outside the tile, which covers the
feeder's clock-to-output (about 0.4 ns) and the buffered wire with its
four-way split. Every such input goes straight into a register, so the
2.44 ns left is ample. The minimum-result outputs get 4.0 ns, which leaves
the tile 2.94 ns from its clock to the pin.

The chain link between two tiles is split unevenly, because the receiving
side also carries the hold padding. The neighbour's clock can lead ours by
0.6 ns while its fastest clock-to-output and the channel add at least
0.1 ns, so the chain inputs get a minimum delay of -0.5 ns and hold repair
pads these paths inside the receiving tile. At the fast corner that takes
about 0.79 ns of delay cells, which cost about 2.2 ns at the slow corner.
The chain outputs therefore get 5.0 ns outside the tile and the chain inputs
3.5 ns. The sending tile drives each chain output straight from a register
(1.94 ns is allowed inside it), and with about 0.05 ns of channel and 0.6 ns
of skew the link needs 2.59 ns of the 3.5 ns. Every other minimum delay is
0. In shift mode every port gets 8.0 ns both ways at 20 ns.

Partitions and floorplan
------------------------

``des_tile`` is hardened once and placed four times in a row along the north
half (``u_tile0`` to ``u_tile3``, west to east), with plain channels of at
most 30 um. Its broadcast inputs, minimum results, clock, reset and scan pins
are on the south edge. Its chain ports (REF, NXT and TAIL, 48 bits, plus
control, each way) are on the east (in) and west (out) edges at the same
heights, so neighbours face each other across a channel. The feeder drives
the chain input of ``u_tile3`` from below, through 30 um kept clear east of
it.

The ten SRAMs stand upright (R90 or R270) along the south edge in pairs
whose pin edges face a column of capture registers: from west to east the
log and region tables, the two block buffers, the two windows and the vector
banks in two pairs. The stream pins take the south edge west of the SRAMs,
beside the clock and register-port pins at the southwest corner. The
feeders and ``min_merge`` sit in the band between the SRAM tops and the
tiles, under ``u_tile1`` and ``u_tile2``.

The top's core is a 1.4:1 rectangle at 53% starting utilisation and each tile
starts at 60%. The tile routes on Metal1 to Metal5 with its supply pins on
Metal5. The top routes signals up to Metal5 and its supply straps on
TopMetal1 (vertical) and TopMetal2 (horizontal), which drop onto the tiles'
Metal5 pins and, by stacked vias, onto each upright SRAM's Metal4 supply
stripes. The static drop of 3% is shared as 2% for the top and 1% for the
tile.

Wide outline
~~~~~~~~~~~~

From release 3.2 the same engine also comes in a 2:1 outline at the
160 MHz grade, ``des_top_wide_160``, for a chip that places it along its
south edge. The die is 2:1, since the chip's slot is; the core keeps the
1.4:1 core's area (5.888 mm2) and its margins of 15.36 and 15.12 um, so its
height is the root of half that area to the nearest row (452 rows of 3.78
um, 1,708.56 um), and its width the die's twice its height less the side
margins, to the site (7,182 sites of 0.48 um, 3,447.36 um): a die of
3,478.08 x 1,738.80 um, 6.048 mm2, aspect 2.000.

The tile row stands where it stands in the 1.4:1 outline: it ends 2,868.48
um east of the core's west edge, so ``u_tile0`` is at x = 130.08 um and
the others follow at the channel pitch, along the north edge (y = 986.58
um). The core's added 578.88 um lie east of the row: 30 um beside
``u_tile3`` stay clear for the feeder's chain input, and the rest is a strip
the full height of the core. The SRAM row keeps its pairs, order and places
along the south edge. Between the SRAM tops (799.60 um) and the tiles lies
a band of 186.98 um, 146.98 um above the halo, where the feeders and
``min_merge`` stand. ``vector_smooth`` and ``vector_store``, but for the
registers that capture SRAM read data or drive an SRAM pin, stand in a
strip east of the SRAM row, and the stream output's registers in a strip
along the south edge under the stream pins, each only as large as its cells
need at half density. Pins keep their edges and order; the 50 scan and test
pins share the band's stretch of the west edge. Power keeps the 1.4:1
scheme, with TopMetal2 straps 20% longer. The trunk runs along the band's
middle, and the register tree branches at the centre of the top's
flip-flops, no further east than the tile split.


From release 2.1 both levels carry clusters of spare cells in their base
layers, so that a late change of function can be made in the metal layers
alone. A metal-only change can never resize, move or add a cell, so the
gates are of drive 2 and each cluster brings its own diode and tie cells.
The placement stage inserts the clusters after global placement
(``flow/spares.tcl``), at places found by query from the placed design, and
detailed placement legalizes them with the rest.

====================  =====  ===================================================
cell                  count  notes
====================  =====  ===================================================
``sg13g2_nand2_2``    2
``sg13g2_nor2_2``     2
``sg13g2_and2_2``     2
``sg13g2_inv_2``      2
``sg13g2_a21oi_1``    1
``sg13g2_o21ai_1``    1
``sg13g2_mux2_2``     1
``sg13g2_xor2_1``     1
``sg13g2_buf_4``      1      for long control nets
``sg13g2_sdfrbpq_1``  1      in a scan chain from the start, D tied low
``sg13g2_antennanp``  1      the only diode that an ECO can add to a net
``sg13g2_tielo``      3      7 pins each at most
``sg13g2_tiehi``      1      7 pins, and the flip-flop's reset where it has none
====================  =====  ===================================================

That is 19 cells and 245 um2 a cluster. Every gate input is tied and every
output left open. The gates, the diode and the tie cells are dont_touch, so
that no repair takes them for its own use, and no tie cell carries more than
eight pins, because the kit's fan-out limit of 8 holds on a dont_touch net
too and nothing would repair it there. The flip-flop is left free, because
the clock tree builder stops on a dont_touch sink. It takes a clock and a
reset from the start, and the stitch stage puts it in a chain, so an ECO
that uses it changes neither the tree's sinks nor the chains.

The commonest late change is a bus-wide gate or select at a datapath output
or a new control bit, so every such site can take a 32-bit gate (about 40
functions with its drivers) from spares within 150 um:

============  ========  =======================================================  ==========
site          clusters  centre                                                   flip-flops
============  ========  =======================================================  ==========
``fifo``      7         the vector FIFO (``u_vector_smooth.fifo_data``)          core
``stream``    7         ``u_stream_out``                                         core
``residual``  7         the residual output (``u_subtract.res_data``)            core
``log``       7         the log FIFO (``u_log_convert.fifo_data``)               core
``regs``      7         ``u_reg_file``                                           core
``route``     4         every 300 um from the register file to the vector banks  nearest
``logic``     11        the placed logic, in proportion to its cells             nearest
============  ========  =======================================================  ==========

A site's clusters take the free spots nearest its centre on rings 45 and
90 um out, skipping any spot that would overlap a macro or a placement
blockage, so none stands in an SRAM keep-out or a tile channel. Where a
site between macros has too few of those, the nearest free spots within
110 um that overlap no chosen cluster follow. In the wide outline the route
clusters are counted from the route's length, the fewest that leave no gap
over 300 um (six on its 1,818 um), and the route ends at the vector banks'
capture registers. The
flip-flops at the datapath sites and the register file take ``clk`` and the
synchronized core reset, as ``CTRL.vector_raw`` does, since a new control
bit is such a register. Elsewhere a spare flip-flop takes the clock and
reset of the nearest register. The tile's 16 clusters are three beside its
input registers, whose flip-flops take the ungated ``clk`` and the tile's
reset, and 13 spread over the element rows, whose flip-flops take their
group's gated clock.

The top carries 50 clusters (950 cells, 12,200 um2) and the tile 16 (304
cells, 3,900 um2). The starting utilisations of 53% and 60% are those of the
netlists without spares. ``scripts/spare_list.tcl`` writes the spare list of
a placed or final database, and the floorplan check of both levels holds it
to these rules.

Clock structure
~~~~~~~~~~~~~~~

The clock enters at the southwest corner. It runs on a placed, buffered
trunk to a point under the middle of the tile row, then in a balanced split
to the four tile clock pins. The top's own flip-flops and the SRAMs hang on
the same root. Each SRAM clock arrives 0.3 +/- 0.1 ns ahead of its capture
registers, because the SRAMs' input hold times (about 1.0 ns slow, 0.38 ns
fast) exceed a flip-flop's clock-to-output. Insertion delay is at most 5.1 ns
and skew at most 0.6 ns to every flip-flop and SRAM clock pin, tiles
included.

The top's clock gates (see Clock gating) are sinks of the register tree,
which is built after the trees behind them and so allows for their delay.
Any SRAM clock that the register tree cannot serve early enough takes its
clock from tap buffers at the head of the register tree, through delay
cells of its own. Placement
estimates miss the routed clock wires by up to 0.3 ns, so the tiles, the
gated registers and the SRAM clocks are balanced again after detailed
routing, on the extracted design, by adding or removing single buffers (the
flow's README describes the trim). Flat timing of both levels then measures
the result against these limits.

Clock gating
~~~~~~~~~~~~

Most of the top's registers hold their value in most cycles, and a scan
flip-flop on a free-running clock costs about 5.5 uW at 160 MHz whether its
data changes or not. Every group of about 16 flip-flops or more that loads
on one enable therefore takes its clock from a ``clock_gate`` whose enable
is that load enable, and the registers behind it load on every gated edge.
The enable is the signal that the function already uses, so a stuck enable
changes an output. A group with a synchronous clear takes ``enable = load ||
clear``, since the clear would otherwise never be clocked in (the register
port's link group in ``axil_slave`` and the command and answer groups in
``reg_file``).

=======================  =====  ==========  =========================================
unit                     gates  flip-flops  groups
=======================  =====  ==========  =========================================
``log_convert``          10     428         beat, coarse value, product, held lanes,
                                            FIFO entries
``stream_in``            4      258         raw, block, window and pair beats
``min_merge``            8      220         held minimum per tile, vector FIFO entries
``vector_smooth``        7      450         sorted, current and previous rows,
                                            partial sums, FIFO entries
``match_feed``           10     676         the four SRAM captures, next and current
                                            words, NXT and TAIL feed, block word,
                                            held block and window data
``subtract``             8      388         beat FIFO entries, lanes, residual beat,
                                            region-table write data, operands
``reg_file``             2      81          command and answer groups
``axil_slave``           1      48          link group (register clock)
``tile_minimum``         2      73          best and result registers, in each tile
=======================  =====  ==========  =========================================

Some groups stay on the free clock. The port registers keep the port
register mean. Registers that load on nearly every cycle, or whose value in
a bubble is used, gain nothing; the weight loop and its feeders stay as
they are, because ``correction``'s zero in a bubble is what keeps w still.
Registers that capture SRAM read data every cycle have no load enable to
reuse. ``test_mode`` opens every gate in shift.

Timing budgets
~~~~~~~~~~~~~~

=====================================  =======================================
path                                   budget at the slow corner
=====================================  =======================================
register to register                   the period (7.142 or 6.25 ns) less
                                       0.2 ns uncertainty, with 5% derates
SRAM read data to capture register     about 1.2 ns of wire and setup, so no
                                       logic in between
feeder register to tile broadcast      one cycle, across up to 1.5 mm
input register
tile input register to the elements    one cycle, through a register fan-out
                                       tree
tile to tile chain links               register to register across a 30 um
                                       channel, hold padded inside the
                                       receiving tile
weight loop                            one cycle, no exception, reported at
                                       both corners
stream in and out                      3.2 ns input, 2.9 ns output, from the
                                       mean clock arrival
register port                          7.1 ns both ways on ``s_axil_aclk``
scan ports, and every port in shift    8.0 ns both ways at 20 ns
=====================================  =======================================

Every port is registered inside the engine, so the stream budgets leave
about 3.7 ns and 4.0 ns for the wire and the port register.

Engineering changes
-------------------

A release is a commit whose layouts passed sign-off with the release bars.
A functional change after a release is made as an engineering change order
(ECO) on the released top's routed database, so the tile, the floorplan and
every placed cell stay as they are. The released RTL, model, testbench and
layout scripts are not edited, so ``make`` still rebuilds the released
databases. The RTL, model and testbench changes of an ECO are patches in
``eco/NAME/``, which ``make eco-sources`` applies to copies under
``build/eco/NAME/``. No ECO is open at present, and ``ECO_NAMES`` in the
Makefile is empty.

The next ECO will be made in metal only, on the spare cells of the base. It
connects spare cells and moves pins, and nothing else: no cell is added,
removed, moved or resized (fill and antenna diodes included), and the power
grid and the layers from Via4 up stay as the base has them. The change then
costs seven masks, Metal1 to Metal4 and Via1 to Via3. The flow builds it in
these steps (``make LEVEL=des_top ECO=NAME``):

1. The patched RTL is synthesized by the flow's own synthesis script.
2. The ECO's plan script (``eco/NAME/plan.py``) finds the points where the
   change cuts in, by function on drawn values of the base's routed netlist
   and never by a generated name.
3. A new control bit's register is a spare flip-flop at the site, which is
   already a ``clk`` sink on the synchronized core reset and in a chain.
4. A new load on a released net more than 40 um from its driver takes a
   spare buffer beside the driver, so that no driver sized for its old
   loads gets a long new wire. Every new net longer than 150 um on a spare
   input, and every tapped net (step 6), gets the nearest spare diode.
5. The plan applies its edits to the base netlist and compares every
   register, macro and port input with the patched synthesis on drawn
   values before it writes the plan. It lists the cone, the spare cells it
   maps to with their places, and the span of every net it touches.
6. The connect stage (``flow/des_top/eco.tcl``) opens the base's routed
   database, clears dont_touch on the spares it uses, makes the
   connections and drops the wires of every net whose pins change. The
   scratch route (``flow/des_top/eco_route.tcl``) reads the patched DEF,
   turns every other net into special wiring with its shapes as they are,
   and routes the changed nets on Metal2 to Metal4 without the router's own
   antenna cure, which would add diodes. A net that the base wired on Via4 or
   above and that only gains a load keeps its wiring: its new pins are
   routed to a pin placed on a straight Metal2 to Metal4 piece of the old
   wiring (a tap). ``scripts/eco_splice.py`` adds the new wiring to the
   patched DEF and fails on any other net that differs from the base, on
   new wiring above Metal4, on a router or antenna violation, or on an
   unrouted net. The ECO's database is read back from the spliced DEF.
7. The finish, stream and view stages then run as for any layout.

Drawn values rarely reach a register read, so they cannot tell a wrong
read-back term from a right one. Sign-off's equivalence check proves the
ECO's netlist against the patched synthesis, so such a miss fails there.
Each ECO gets a sign-off configuration for each grade, with the top's locked
limits of that grade. It freezes the ports, pins, pin order, outline,
placement, base layers and clock tree of the base's routed top, and the
layers from Via4 up, with goals of no cell added, removed, moved or resized
and a bound on the nets routed again.

ECO 2, the vector zero (``CTRL.vector_zero``), was made this way on release
2.1's routed top, and the flow last ran at commit ``8df27e9``. Synthesis
folds the vector FIFO's four-way read multiplexer into the stream output's
beat multiplexer, so the FIFO head has no nets of its own. What the netlist
does hold are the FIFO's four read selects, each decoded once and spread by
a buffer tree over the entry's 32 data terms and its last and sof terms. The
plan therefore cut in at these four decodes, ahead of their trees. A spare
inverter and a spare NAND2 ORed ``vector_zero`` into each select, which
turns off all 32 data terms of that entry, and the last and sof terms moved
to the ungated inverter, so nothing was added on the ``m_axis_tready`` path
into the output registers. The bit's register was a spare flip-flop at the
FIFO site, written through a spare MUX2 on the enable that writes
``CTRL.vector_raw``, and its read-back joined bit 4 of the read data
register through a spare AND2, A21OI and inverter. Its plan script
(``eco/vector_zero/plan.py``) stays as a starting point for the next. Since
release 3.0 the bit is part of ``rtl/``, ``model/`` and ``tb/``, and the
base layout carries it in ordinary cells.

Release 1.0 is commit 18b4033, and release 1.1 (fb893df) is release 1.0
with ECO 1, the weight hold, made by copying the patched cone into the
released database as new cells. ECO 1 is part of the sources since release
2.0 (486247c).
