Release 3.4: the derivative's clock skew and the rst_n write sweep
==================================================================

Release 3.4 closes the one limit that release 3.3 left unmet, the clock
skew of the wide-outline derivative ``des_top_wide_160`` in flat timing,
with a new layout of the derivative, and holds the testbench's ``rst_n``
write sweep to a tighter rule than release 3.3 did. The RTL, the tile's
layout and the 1.4:1 top's layout are release 3.3's, byte for byte. These
are the runs that decided it, the one not kept included, in the order they
ran. Every figure names its run.

The skew
--------

Release 3.3's derivative (W15) read 0.826 ns of clock skew at the slow
corner against the 0.6 ns limit. Its latest clock pins were the sixteen
registers behind ``u_log_convert.g_held_lane[0].u_lanes_held_gate``. A
trace of the clock path on W15's final database, on the trim's extraction
(slow corner, arrival midway between early and late):

==========================================  ======================  ========
pin                                         cell                    arrival
==========================================  ======================  ========
``clkbuf_3_0__f_clock_register_root/A``     ``sg13g2_buf_1``        2.74 ns
``clkbuf_leaf_18_clock_register_root/A``    ``sg13g2_buf_4``        3.08 ns
gate ``CLK``                                ``sg13g2_slgcp_1``      3.35 ns
gate ``GCLK``                               (gated tree)            3.67 ns
the sixteen registers                       ``sg13g2_sdfrbpq_1``    3.94 ns
==========================================  ======================  ========

The gate's clock pin came 0.36 ns later than that of its neighbour
``g_held_lane[2]`` (2.99 ns), whose registers sat at the ungated mean. The
``sg13g2_buf_1`` in front of it drove one other load: ``u_log_table``'s
clock pin, 340 um away, which the clock stage had hung there because the
net's arrival suited the SRAM's lead. At the clock stage the buffer's
output slew was 0.42 ns, and the top registers already ranged from 3.529 to
4.089 ns on the placement estimate. The trim after routing then read the
branch +0.38 to +0.42 ns late in each of its rounds but can only take out
delay cells, and that branch has none.

The clock stage's ``hang`` now measures the arrival at each of a candidate
net's other loads before and after the pin joins it, and where
``HANG_DISTURBANCE`` is set, passes over a net that the pin makes more than
that much later. Where no net within 400 um is left, the pin goes to a tap
with delay cells, as before. The derivative sets 0.03 ns; the 1.4:1 top
leaves it unset (below).

Layout runs
-----------

Every figure below is from sign-off's slack, clocks and electrical checks
at 160 MHz (``signoff run ... --only slack,clocks,electrical``) and from
``make flat-timing`` on both levels' sign-off parasitics, at commit
``44591a8`` or its trial form (the same code with the setting in the top's
own configuration).

=========  ==============================  ========  ========  ============  ============  =========  ==============
run        change                          setup     hold      flat setup    flat skew     port mean  kept
                                           (ns)      (ns)      raw (ns)      slow (ns)     slow (ns)
=========  ==============================  ========  ========  ============  ============  =========  ==============
top 41     release 3.3                     +0.454    +0.118    +0.236        0.471         3.686      yes
top 42     ``HANG_DISTURBANCE`` 0.03       +0.322    +0.094    +0.215        0.498         3.671      no
W15        release 3.3                     +0.438    +0.131    +0.315        0.826 (FAIL)  3.530      no
W16        ``HANG_DISTURBANCE`` 0.03       +0.406    +0.129    +0.286        0.496         3.533      yes
=========  ==============================  ========  ========  ============  ============  =========  ==============

W16's clock stage passed over nets for every SRAM (12 to 20 of the 20
tried for each) and moved four of them to the taps (``u_vector0``,
``u_vector1``, ``u_vector3``, ``u_region_table``). The top registers then
ranged from 3.531 to 3.705 ns on the placement estimate, and the trim after
routing stopped after three rounds with nothing left to change; W15's trim
had read the held-lane branch +0.38 to +0.42 ns late in every round. The
latest gated branch left in W16, ``g_held_lane[1]``, reads +0.10 ns at the
trim, and the latest registers in flat timing, ``u_log_convert``'s held
lanes again, come 0.28 ns earlier than W15's (3.640 against 3.922 ns). W16's setup bound at
``u_subtract.u_weight_loop.weight[9]`` into ``stage1_product_high[21]``
(+0.306 ns), the weight loop, which has its own report.

Top 42 tried the same rule on the 1.4:1 top. Its latest registers moved
from 3.786 to 3.746 ns, but ``u_window1``'s clock pin went to a tap with
four delay cells, its lead came out at 0.235 ns, and setup bound at
``u_window1``'s read data into ``u_match_feed.window1_capture[56]``:
sign-off setup fell from +0.454 to +0.322 ns, and flat setup from +0.236 to
+0.215 ns raw, further under the +0.25 ns floor (review finding AR-6).
Release 3.3's top met its skew limit without the rule (0.471 ns), so the
top leaves ``HANG_DISTURBANCE`` unset. Without it the top's flow at
``44591a8`` rebuilt release 3.3's layout byte for byte (DEF SHA-256
``11276fac360f``).

The rst_n write sweep
---------------------

Release 3.3's ``test=reset_core`` accepted, under ``rst_n`` alone, any
write answered SLVERR that had been done. The register port reads the core
reset's synchronised level at the second ``clk`` edge after the pin falls,
and from that edge the core takes no new access, so the sweep now accepts
a done write answered SLVERR only if the port took both its address and its
data before that edge. A half-done write still fails.

The check was seen to fail on a bad input: with ``axil_slave``'s link left
running through a core reset, ``reg_file`` taking accesses after the level
falls and the core's reset held six edges behind the level (three edits in
a scratch copy, not kept), ``test=reset_core +seed=4`` reported ``core
reset at cycle 1 of a write: write answered SLVERR and done, taken at clk
edge 2 after rst_n fell``. With the first two edits alone the write came
too late for the core and the sweep passed, as did the present RTL (0
errors). In the present RTL's sweep, the writes answered SLVERR and done
were taken one edge before ``rst_n`` fell.

The release run
---------------

A clean checkout of ``44591a8`` rebuilt all three layouts: the tile's and
the top's final DEFs came out byte for byte release 3.3's (SHA-256
``0a3752705cdd`` and ``11276fac360f``; tile run 15, top run 43) and the
derivative's W16's (``45fd42e34c82``, W17). The checkout recorded the
derivative's new figures with ``signoff run signoff/des_top_wide_160.toml
--only size,placement,power,slack,constrained,exceptions,goals,bench,routing
--record`` and then ran the sign-off command with its release bars, one
whole run at a time: ``SIGNOFF PASS`` at ``des_tile`` and ``des_tile_160``
(29 checks each), ``des_top``, ``des_top_160`` and ``des_top_wide_160`` (31
each). The tile's and the top's figures equal release 3.3's. The
derivative's: setup +0.406 ns, hold +0.129 ns, ``cell_area_um2`` 480,800
(478,174 in W15; by class in ``cell_counts_wide.txt``, setup repair +1,243
um2, design repair +1,024, rebuffering +836, hold +405, clock +130 and logic
-984), power 114.26 mW, wire length 2.362 m.

The own scripts then passed on all three layouts, the derivative's flat
timing included::

    PASS  skew clk                     0.496 ns, limit 0.6 ns (earliest u_vector3.u_macro/A_CLK, latest u_log_convert.lanes_held[27]$_DFF_P_/CLK)

with flat setup +0.286 ns raw, hold +0.071 ns, SRAM leads of 0.281 to 0.357
ns, the weight loop at +0.774 ns setup (slow) and +0.317 ns hold (fast),
the flat scan ports, the strict antenna reading (highest ratio 199.79, no
marker), utilization (52.2% at the start), scan shift (24 chains of 156 to
768 flip-flops) and the four-state reset check. ``make handoff`` read back
20 of 20 checks at the tile, 24 of 24 at the top and 19 of 19 at the
derivative.
