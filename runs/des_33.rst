Release 3.3: block intake order and reset order
===============================================

Release 3.3 mends two faults that simulation at the ports found, and lays
both tops out again on the mended RTL: ``des_top`` (one layout for both
grades) and the wide-outline derivative ``des_top_wide_160``. The tile's
sources did not change, and its layout is release 3.0's, byte for byte.
These are the runs that decided the new layouts, failed ones included, in
the order they ran, and the checks that were seen to fail on the old RTL.
Every figure names its run.

The faults
----------

**Intake order.** ``match_feed`` keeps the order between a waiting block
beat and a waiting window beat with ``window_ahead``, which became 1 only
when a window beat waited beside an empty block channel. A one-beat unit
whose block waited for a buffer slot had its one-beat window load behind
the block; in the cycle that the block was taken, the splitter loaded the
next unit's first block beat, and the newer block went ahead of the older
window. That unit was closed as superseded (``order_error``), the next
block paired with the one-beat window and got (0, 0), and its own window
was dropped. A gap in that block's beats then set ``window_ahead`` while a
block was in progress, and both intake readies stayed low for good. The
splitter loads one channel a cycle, so a waiting window beat is now also
ahead once the block beat beside it is taken.

**Reset order.** The register port's ready flip-flops run on
``s_axil_aclk`` and learnt of a core reset, synchronised on ``clk``, one
register-clock edge after the core had entered it, so a transfer could be
taken while the logic behind it was in reset. The core's synchroniser now
has two hold stages: the register port reads the synchronised level, and
the core enters reset two ``clk`` edges later, at the fourth edge after
``rst_n`` falls.

Checks seen to fail on the old RTL
----------------------------------

The new runs were played in the simulator at 6.25 ns on the RTL of
``f87cfa1`` and on the mended RTL of ``36b9bc0``:

================================  ==============================================
run                               on the RTL of ``f87cfa1``
================================  ==============================================
``test=intake_order``             3 errors: ``STATUS`` reads 0x6 with
                                  ``order_error``, and row 3 reads
                                  0x0000_0000_feff_fd02, sent 518 cycles after
                                  the last window beat, while block 15 was
                                  still unmatched
``test=intake_bursts seed=24``    the watchdog, with ``s_axis_tready`` low for
                                  good after 30 beats of unit 5's block
``test=reset_core seed=4``        64 errors in its last step: 56 for no beat
                                  taken at the third or fourth ``clk`` edge
                                  after ``rst_n`` fell, and 8 for the register
                                  port, for example ``write from clk edge 1
                                  after rst_n fell between shared edges: taken
                                  at clk edge 3, where s_axis already refuses
                                  the waiting beat``
================================  ==============================================

All three pass on the mended RTL, with every other run of the main bench
and the second bench. The ready windows of the bench pass on both RTLs:
the old register port took an access that reached it by the fourth edge,
as the new one does, and only the core's own reset edge differs, so the
last step of ``test=reset_core`` holds the stream port's edges against the
register port's.

The burst run was also played on the mended RTL with seeds 101 to 125 on
eight variants of its case, written by ``case_intake_bursts`` with other
packet lengths from a scratch script that is not kept: one-beat block and
window at unit 4, a one-beat block at unit 3, a one-beat window at unit 5,
a block one beat short and one beat long at unit 4, a window one beat short
at unit 6, a long window at unit 2 with a one-beat unit 7, and a unit 4
without its window before a one-beat unit 9. All 200 runs passed. On the
old RTL with seed 101, the first, seventh and eighth variants hang.

One check was loosened. The ``rst_n`` sweep of ``test=reset_core`` held
that a write answered SLVERR was not done. On the mended RTL the core can
still execute a table write that it took before the register port saw the
reset, in the two ``clk`` edges before its own reset, and the sweep failed
at the fourth core cycle of a write (SLVERR, value stored). The
specification has stated since ``0a89186`` that a table write among the
transfers answered SLVERR may have been done, so the sweep now accepts a
done write but still fails a half-done one.

Layout runs
-----------

Every figure below is from sign-off's slack, clocks and electrical checks
at 160 MHz (``signoff run ... --only slack,clocks,electrical``) on the
run's final database; setup is the least of the setup and recovery slacks
at the slow corner, hold the least of hold and removal at the fast corner,
both modes.

=========  ================================  ==========  ==========  ================================
run        change                            setup (ns)  hold (ns)   what bound
=========  ================================  ==========  ==========  ================================
top 36     RTL with the level bypassed in    +0.315      +0.047      hold: ``rst_n`` to
           test mode                                                 ``u_axil_slave.link_up`` in
                                                                     shift
top 37     level without a bypass            +0.209      +0.019      setup: ``u_vector0`` read data;
                                                                     removal: ``s_axil_aresetn`` in
                                                                     shift
top 38     read-data lead in the trim, a     +0.384      +0.119      none under the margins
           delay on the port reset's bypass
top 39     reset source in the middle,       +0.434      +0.118      none under the margins
           loads repaired after the trim
W9         as top 36                         +0.242      +0.112      setup: ``m_axis_tready``;
                                                                     capacitance: ``rebuffer8641``
                                                                     305.8 fF of 300
W10        as top 38, 10% of capacitance     +0.113      +0.105      recovery into
           kept at global route                                      ``spare_fifo00_flop``;
                                                                     ``rebuffer8756`` 351 fF
W11        reset source moved, with          n/a         n/a         stopped in placement: moved to
           synthesis's buffers left                                  the middle of 3 buffers
W12        reset source in the middle, 25%   +0.370      +0.132      ``rebuffer8426`` 342.2 fF
           kept at global route
W13        as top 39                         +0.439      +0.132      none
=========  ================================  ==========  ==========  ================================

Top 36 gave the core reset's level to the register port through a bypass
of its own, which passes the pin in test mode. In shift the pin then
reached ``link_up`` through a short net, 0.047 ns over its hold. The level
feeds only synchronous logic, so it needs no bypass, and from top 37 it is
the second stage's output.

Top 37's setup bound at ``u_vector0``'s ``A_DOUT[35]`` into
``u_vector_store.captured[0][35]``. The trim had set the SRAM's clock
0.339 ns ahead of the mean of all registers at its pins, but that register
hung on an early leaf (``clkbuf_leaf_233``) and its clock came only 0.06 ns
after the SRAM's::

    3.9784 ^ u_vector0.u_macro/A_CLK
    9.4208 ^ u_vector_store.captured[0][35]$_DFF_P_/D   data arrival
    9.9004 ^ u_vector_store.captured[0][35]$_DFF_P_/CLK
    0.2086   slack (MET)

The trim now holds every register that captures read data at least
``CLOCK_READ_LEAD`` (0.2 ns) behind its SRAM's clock, with a buffer of its
own for the early registers of a leaf. In top 38 it buffered one leaf of
``u_vector0`` (twice), two of ``u_vector2`` and three of ``u_vector3``,
and setup rose to +0.384 ns. In the same run a delay cell in front of the
``s_axil_aresetn`` bypass's pin input took the shift-mode removal from
+0.019 to +0.267 ns; the functional mode selects the synchronised input and
does not see the cell.

W10's recovery path ran from ``u_core_reset.g_hold.hold_stage[1]`` at the
southwest corner through a long series of repair buffers to the spares
east of the SRAM row. The placement stage now takes synthesis's buffers off the
core reset net and moves the last hold stage and its bypass to the middle
of the 483 reset pins before the repair (W12: recovery +1.122 ns). W11
moved them to the middle of synthesis's three buffers instead and was
stopped.

The capacitance misses were all downsized ``sg13g2_buf_1`` drivers on
routes of about 1.3 mm whose detailed route came out longer than the
global route's estimate, by a third in W12, where 25% of each limit was
kept at global route. The repair now runs on the trim's extraction, as
sign-off extracts, with ``CAP_MARGIN`` (5%) kept, and the margin at global
route was dropped (W13 and top 39).

The release runs
----------------

A clean checkout of ``7e8cb76`` ran the tile's release runs (tile run 14,
``SIGNOFF PASS`` at ``des_tile`` and ``des_tile_160``, 29 checks each) and
both of the top's (top run 40, ``SIGNOFF PASS``, 31 checks each). Flat
timing then failed one SRAM's clock lead at both grades::

    FAIL  SRAM u_window0.u_macro       0.197 ns ahead of 138 registers (64 capture, 74 launch), target 0.3 +/- 0.1 ns

The trim had read 0.235 ns for it. It counted only the registers on the
SRAM's own pin nets, which leaves out the launch registers behind the hold
cells in front of the inputs; with the partners that flat timing takes,
fanin startpoints and fanout endpoints, the trim's own extraction gave
0.192 ns on the same top. From ``eb8b801`` the trim measures that way, and
the derivative's release run (W14) was stopped after its records.

=======================  ==================  ==================
figure                   top run 40          top run 41
=======================  ==================  ==================
trim, SRAM leads         0.235 to 0.367 ns   0.265 to 0.368 ns
                         (own pin nets)      (flat's partners)
flat, ``u_window0``      0.197 ns (FAIL)     0.365 ns
flat, SRAM leads         0.197 to 0.348 ns   0.262 to 0.365 ns
sign-off setup, 160 MHz  +0.434 ns           +0.454 ns
sign-off hold            +0.118 ns           +0.118 ns
``cell_area_um2``        474,992 um2         474,054 um2
=======================  ==================  ==================

The same checkout at ``eb8b801`` then rebuilt both tops (the tile's inputs
are unchanged), recorded their figures and ran the release runs: top run
41 and W15 passed, with 31 checks each. The own scripts passed on both, but
for the derivative's flat timing, which failed its clock skew::

    FAIL  skew clk                     0.826 ns, limit 0.6 ns (earliest u_vector3.u_macro/A_CLK, latest u_log_convert.lanes_held[5]$_DFF_P_/CLK)

The gated branch behind ``u_log_convert``'s ``u_lanes_held_gate`` comes
out of the clock stage late (its registers up to 3.922 ns at the slow
corner, against 3.545 ns for the ungated mean), and the trim, which can
only take out delay cells, finds none on that branch (``clock trim 5:
gate:u_log_convert.g_held_lane[0].u_lanes_held_gate.u_cell +0.398 ns``).
W13 was not timed flat. The fix belongs in
the clock stage and was not made, so the derivative's skew stays open.
