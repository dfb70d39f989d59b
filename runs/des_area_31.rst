Release 3.1: area recovery at the top
=====================================

Release 3.0's top holds 526,412 um2 of its own standard cells, and release
3.1 must bring sign-off's ``cell_area_um2`` of ``des_top_160`` to 485,000
um2 or less with release 3.0's function, throughput, power goal and
drop-in terms. The tile keeps release 3.0's layout. These are the runs that
decided how. Top runs 30 to 34 follow top run 29, the release 3.0 run; the
clock trials T1 to T12 ran the top's flow in a scratch copy of the
repository, each from a checkpoint of the run named, and the kept one was
committed and rebuilt as top run 34 with a byte-identical final DEF.

Breakdown of release 3.0
------------------------

``make cell-counts`` gives count and area by class at every checkpoint of
both levels, and ``area_breakdown_30.txt`` splits hold cells by end pin
and clock branch, ties by load and repair buffers by cause. At the top's
10_final, in um2:

==================  ==========  ==========  =========================================
part                plan        measured    notes
==================  ==========  ==========  =========================================
flip-flops          267,600     267,606     4,214 ``sg13g2_sdfrbpq_1``
logic               120,000     102,806     11,358 cells, plus 3,458 of rebuilt logic
hold cells          57,000      51,476      5,508 cells, 9.35 um2 each
repair buffers      38,000      29,368      3,580 cells
SRAM tie cells      9,400       11,206      1,278 low and 266 high, one a pin
``RESET_B`` ties    6,000       4,115       567 cells for 3,778 pins
clock cells         13,000      40,127      1,478 cells
spares              12,000      12,247      50 clusters with their ties
clock gates         1,500       1,542       50 ``sg13g2_slgcp_1``
==================  ==========  ==========  =========================================

Two estimates were wrong. The clock cells were three times the plan's
figure, since the trees behind the 50 clock gates held 677
``sg13g2_inv_16`` and 184 ``sg13g2_buf_16``. And the ``RESET_B`` ties were
already shared (441 of 567 drive five to eight pins), so that lever was
worth about 700 um2 rather than 2,500, and it was not built.

Of the 3,049 hold chains, 1,818 ended on a scan input, and 1,768 of those
ran between flip-flops behind different clock branches. Only about 50 of
the 2,309 scan links within one branch carried a hold cell.

The repair buffers have four causes. The fanout limit of 8 on wide nets
accounts for 1,331 buffers (9,782 um2), 766 of them on ``scan_en``, for
which 609 would do. Repeaters on long routes (one a 600 um of span) account
for 558 (5,122 um2), timing and slew buffers on short nets for 1,719
(14,618 um2), and rebuilt or cloned logic for 315 (3,304 um2). All 571
buffers that synthesis put in were gone by placement, and 107 of the nets
that synthesis had buffered carry 583 repair buffers instead.

Levers and results
------------------

Each lever is judged at the stage where it shows, with the area from the
cell counts of the run's database (the same sum as sign-off's
``cell_area_um2``).

============================================  ==========  ==========  ============  ===========
lever, stage where judged                     plan        measured    top run       area after
============================================  ==========  ==========  ============  ===========
chains ordered by clock gate (clock tree,     -28,000     see below   30            504,704
global route), with SRAM ties shared in
runs of mixed kind and downsizing at global
route
SRAM ties shared by kind (placement)          -8,200      -4,483      31            500,221
hold margin behind the routed trim            (none)      -9,175      32            491,046
0.07 ns (route)
branch delay cell through a trunk buffer      (none)      +551        33            491,597
(clock tree; a timing fix)
gated trees keep their small leaves, gate     (none)      -19,425     34            472,172
drivers at four times, trunk delay 0 (clock
tree)
downsizing at global route (global route)     -5,000      -1,747      34            (in the
                                                                                    above)
============================================  ==========  ==========  ============  ===========

Top run 30 put three levers in at once, since the flow takes about a
minute from placement to the final database. The chain order gives 83
changes of clock branch over the eight chains, in place of about 1,950
cross-branch links, and the hold cells fell from 5,508 to 3,654. The ties
were shared in runs along each pin edge, but the low and high ties
alternate there, so 1,544 pins still needed 618 cells. Top run 31 grouped
each kind on its own and needed 218. The shared nets are marked so that no
repair splits them, and the cell counts of top run 34 show 809 tie cells
at every checkpoint from stitching on. Its global route left 3 gcell edges
one track over their derated capacity, all with free tracks and none in the
capture columns (release 3.0: 7). Of the 261 gates that the strict antenna
reading puts at 150 or more, 58 lie in macros, and none of those is on a
shared tie net.

Top runs 30 and 31 also showed the post-route hold repair behind the
clock trim as the largest source of hold cells left: 2,134 of them on 589
endpoints, mostly chains of ``sg13g2_buf_1`` with all other cells locked.
That repair runs on sign-off's own extraction (the kit's via resistance and
the capacitance scaled by corner), which read within 0.01 ns of sign-off on
release 3.0, so its margin came down from 0.1 to 0.07 ns, still 0.02 ns
over what sign-off asks. Top run 32 needed 1,313 cells on 317 endpoints
there, and sign-off read hold +0.076 ns. Taking ``sg13g2_buf_1`` and
``sg13g2_buf_2`` away from that repair (clock trial T4) cost 5,965 um2
more, since the delay cells it used instead are twice as large.

Flat timing on top runs 32 and 33 failed the port-register mean (3.944 ns)
and the skew (0.661 and 0.640 ns). The tie change had moved the placement,
and the balance between the top and the tiles then asked for 0.97 ns ahead
of the register tree. One ``sg13g2_dlygate4sd1_1`` driving the whole head
of the tree gave 1.52 ns at a slew of 1.1 ns. A trunk buffer now follows
each such delay cell (top run 33: 1.149 ns for 0.966 wanted, mean 3.694 ns
in the trim).

Clock trees
-----------

The breakdown's largest surprise was the gated trees. The clock stage
builds them first with ``sg13g2_inv_2`` leaves, and the register tree's
balance then sized 576 of the 601 leaves up to ``sg13g2_inv_16`` to make
the gated branches earlier. The trials:

=====  ===============================================  ==========  ===============================
trial  change on the clock stage                        area        flat timing or trim
=====  ===============================================  ==========  ===============================
T1     smaller cells listed for the gated trees          489,277     leaves still sized up
T2     whole gated trees held during the register tree   461,767     mean 3.846 ns, one gate +0.269
T3     gated leaves held                                  473,794     mean 3.731 ns, one gate +0.34
T5     leaves set back to ``sg13g2_inv_2`` afterwards     476,441     mean 3.938 ns
T6     T3 with the delay-cell fix                         476,852     mean 3.828 ns, one gate +0.33
T7     T6, every clock gate's clock pin on at least a     476,086     mean 3.795 ns, worst gate +0.13
       four-times driver
T8     T7 with no trunk delay cell                        472,172     all pass (top run 34)
=====  ===============================================  ==========  ===============================

The one late gate of T3 and T6, ``u_match_feed.u_window_data_held_gate``,
hung on a ``sg13g2_buf_1`` leaf of the register tree and came out 0.3 ns
later once routed than estimated, which the trim cannot take back since it
only adds delay. T7 gives each gate's clock pin a driver of at least four
times the smallest size, and the trim then trims gates that come out early.
The deeper register tree put the mean late, and T8 dropped the trunk's
delay cell, which CLOCK_TRUNK_DELAY had kept since release 2.0.

Top run 34
----------

Top run 34 is T8 rebuilt from the committed flow. Its figures, from
``make cell-counts`` (``cell_counts.txt``, ``area_breakdown_31.txt``) and
the sign-off checks run on it alone:

===================================  ===========  ===========
figure                               release 3.0  top run 34
===================================  ===========  ===========
cell area (um2)                      526,412      472,172
hold cells                           5,508        2,297
tie cells                            2,135        809
clock cells                          1,478        1,467
scan-input hold chains               1,818        49
sign-off setup, 160 MHz (ns)         +0.337       +0.393
sign-off hold (ns)                   +0.124       +0.114
power at 160 MHz (mW)                115.26       114.25
flat setup, 160 MHz (ns)             +0.182       +0.187
flat hold (ns)                       +0.071       +0.085
flat skew (ns)                       0.545        0.518
port-register mean (ns)              3.687/1.595  3.670/1.567
===================================  ===========  ===========

The hold cells left are SRAM inputs (368 chains, 715 cells), data inputs
between different gates and between macros and registers (678 chains,
1,132 cells) and the stream outputs (68 chains, 120 cells), each against a
clock lead or a budget that this release keeps.

Release run
-----------

A clean checkout of ``930deb4`` ran ``make signoff release handoff
THREADS=8 SIGNOFF_FLAGS=--record`` (tile run 13, top run 35). Every stage
key of both levels equals that of top run 34 and release 3.0's tile, and
sign-off gave the same figures: ``cell_area_um2`` 472,172 um2, setup
+0.393 ns and hold +0.114 ns at 160 MHz, power 114.25 mW at 160 MHz and
99.99 mW at 140 MHz. Flat timing read setup +0.187 ns and hold +0.071 ns
at 160 MHz (+1.079 and +0.071 ns at 140 MHz), skew 0.518 ns, the port
register mean 3.670 and 1.567 ns, and the strict antenna reading 199.54.
The table above gives flat hold +0.085 ns for top run 34, from a reading
whose report was not kept; on the same stage keys the release run reads
+0.071 ns, the figure that the README takes.
An earlier clean checkout, of ``050cb77``, stopped at the top's global
route: the downsizing margin was empty there, because the parent make of
``make signoff`` exported it empty for the tile and the top's ``?=`` kept
that value. ``930deb4`` sets the per-level margins with a plain
assignment.

Flat setup across the hierarchy
-------------------------------

Flat timing reads the stream inputs at +0.187 ns (``s_axis_tvalid`` into
``u_stream_in.entry_data``) and +0.206 ns (``m_axis_tready`` into the skid
registers), where the top alone reads +0.483 and +0.472 ns. The port
budgets count from the mean clock arrival, and flat timing takes that mean
over all 16,402 sinks, tiles included, so its reference register is
``u_match_feed.window0_capture[0]`` behind a trimmed clock gate, and the
derates on its clock path find little common path with the capturing
registers. Release 3.0 read +0.185 ns on the same path by the same
measure.

Clock trial T12 had the top's setup repairs (clock stage, global route and
the routed trim) see the stream inputs' budget 0.5 ns tighter, with hold
repaired against the real budget. The top alone then read +0.373 ns, and
flat timing +0.207 ns on the same ``s_axis_tvalid`` path and +0.207 ns on
``scan_in[15]`` into ``u_tile3``, a path that ends inside the tile, whose
layout this release keeps, with the crossing into ``s_axil_aclk`` at
+0.248 ns. It was not kept. The floor of +0.25 ns across the hierarchy is
not met, and it stays open.

Strict antenna reading
----------------------

The strict reading of top run 34 is 199.54, with no marker. Its highest
gates are SRAM write-data inputs (``u_window0.u_macro`` ``A_DIN[17]`` at
199.54), port buffers behind ``s_axis_tdata`` (195.7), gates driven by
tile outputs (195.7) and a few long nets between standard cells (up to
198.0). 34 gates read 190 or more. Three attempts missed the aim of 190:

=======  ===================================================  =========  ===========================
trial    change                                               highest    gates at 190 or more
=======  ===================================================  =========  ===========================
T9       antenna repair margin 25 in place of 10              199.54     not counted
T10      a diode beside every gate on a port net, and beside  199.73     11
         every SRAM input, tile pin and tile-driven gate on
         a net over 100 um (919 diodes, about 5,000 um2)
T11      T10 with a repair margin of 50                       199.73     the router found nothing
=======  ===================================================  =========  ===========================

The router's own check finds no net over its limit even at a margin of 50
on T11's layout, so its repair cannot reach what the strict reading counts
(wire on the lower layers against a gate whose driver joins only on a
higher one). T10 cleared the block and port gates, and the highest gates
were then long nets between standard cells
(``u_log_convert.log_table_write_data[22]`` at 199.73). It was not kept,
since the highest reading did not fall and it cost 919 cells. A fix needs
the strict reading in the loop: an ECO stage that puts diodes beside the
gates it lists. That was not built.

What was not run
----------------

An ECO stage that puts diodes beside the gates listed by the strict
reading was not built. The ``RESET_B`` tie lever was not built (worth
about 700 um2), and neither was a cut of the 157 ``scan_en`` buffers over
what the fanout limit needs. Chain lengths are less even than before (409
to 751 on the top's core-clock chains), within the limit of 1,000 and under
the tiles' 768, so a load still takes 768 shift cycles.
