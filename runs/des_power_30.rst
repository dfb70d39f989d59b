Release 3.0: power at 160 MHz
=============================

Release 2.1 draws 139.75 mW on the workload at 160 MHz and the typical
corner, and release 3.0 must bring sign-off's ``power_mw`` of
``des_top_160`` to 125 mW or less with the same function, cycles a block and
drop-in terms. These are the runs that decided how. Tile runs 10 and 11 and
top runs 27 to 29 follow tile run 9 and top run 26 of release 2.1.

Breakdown of release 2.1
------------------------

``make power-breakdown`` sums the sign-off power check's instance powers by
unit and cell kind and traces every flip-flop's clock to a port or a clock
gate in the final netlist. The tables of release 2.1's runs are in
``power_breakdown_21_*.txt``. At 160 MHz, in mW:

==========================  =========  ==============================================
part                        mW         notes
==========================  =========  ==============================================
four tiles                  92.93      4 x 23.23, each counted by its own run
top flip-flops              24.48      4,213 flip-flops, 3,847 of them on the free
                                       ``clk``, 156 on ``s_axil_aclk``, 260 gated
top clock buffers           11.33      792 cells, 466 of them ``sg13g2_buf_4``
                                       leaves on the free clock
top SRAMs                   7.80       window bank 0 3.46, log table 1.89
top logic                   1.34
top repair and hold cells   1.52       4,447 and 2,788 cells
top spares                  0.33
==========================  =========  ==============================================

Inside a tile (23.23 mW) the element datapath takes 8.57 mW, the NXT and
TAIL chains 5.73, the clock buffers 4.68, logic 1.81, the broadcast 0.67
and control with the running minimum 1.37. Of the tile's 3,071 flip-flops,
2,682 are behind the 16 group gates and 389 on the free clock.

A free-running scan flip-flop that seldom changes costs about 5.5 uW at
the top, and the match feed's gated capture registers 0.9 to 2.2 uW. So
the top's free-running holding registers and both levels' trees lead.

The SRAM accesses a block, counted from the run's activity, follow the
schedule: about 490 log-table reads for the block's 512 raw pixels, 123
reads of the block banks for two passes over a 64-word block, 61 writes of
them, and 230 writes of the window banks for a 225-word window with 368
reads. No read was found whose data is dropped, and only ``A_REN`` costs
energy without an access.

Estimates before building
-------------------------

Each lever was estimated from the breakdown before it was built. The
workload sends the four kinds of traffic in a 1,024 x 1,024 pair's
proportions, and none of these levers touches the element work that the
frame edges waste (PR-4), so both columns are the same.

==============================================  ===========  ================
lever                                           workload     1,024 x 1,024
==============================================  ===========  ================
top clock gates: 46 new groups, 2,289           12.3         12.3
flip-flops (4.5 uW x (1 - duty) each, and the
trees behind them at their duty)
tile leaves on small inverters (flow estimate   4.0          4.0
at the clock stage, 0.93 mW a tile)
top leaves on small inverters (flow estimate,   2.5          2.5
2.25 mW)
two gates in each tile's running minimum        1.3          1.3
``A_REN`` low while not selected (0.31 pJ a     0.44         0.44
clock edge on ten macros)
==============================================  ===========  ================

Runs
----

Every figure is sign-off's at 160 MHz. Top run 27 and 28 ran only some
checks (``--only``), so their top figures leave the tiles out.

=====================================  ==========  ===========  ==========
layout                                 tile mW     top's own    power_mw
=====================================  ==========  ===========  ==========
release 2.1 (tile run 9, top run 26)   23.233      46.82        139.75
top run 27: ECO 2 folded, ``A_REN``,   23.233      41.77        n/a
gated trees built first
tile run 10: small leaf inverters      22.225      n/a          n/a
tile run 11: two minimum gates         21.906      n/a          n/a
top run 28: 46 new gates, small        21.906      27.63        115.26
leaf inverters, on tile run 11
=====================================  ==========  ===========  ==========

Top run 28 has 50 clock gates with 2,553 flip-flops behind them, and 1,603
on the free ``clk``. Its top flip-flops fell from 24.48 to 13.38 mW and its
clock buffers from 11.33 to 8.12 mW, though it has 1,478 of them against
792. Setup was +0.337 ns and hold +0.124 ns at 160 MHz.

The tile went from 23.233 to 22.225 mW with the small leaf inverters alone
(clock buffers 4.68 to 3.75 mW) and to 21.906 mW with the two gates in the
running minimum, whose control and minimum group fell from 1.37 to 1.00
mW. Tile run 11 passed every check but the record at 160 MHz (setup
+0.535 ns, hold +0.086 ns); the record check failed because the power moved
by more than 2%.

Clock trees
-----------

Built in one pass at the top, the trees behind the clock gates came out
0.6 to 1 ns later than the free registers, which is why release 2.1 moved
its four gates to taps with delay cells. Built first, with the register
tree built after them, they came out within 0.1 ns of the free mean in top
run 28 (all 50 gates), so the taps now serve only SRAM clocks.

Leaf cells were chosen on the layout's own power estimate at the clock
stage (``make flow-power``), judged against the stock choice of the tree
builder:

==========================================  =========  =========
clock stage trial                           tile (mW)  top (mW)
==========================================  =========  =========
stock leaves (``sg13g2_buf_4`` at the top)  5.21       11.77
``sg13g2_inv_4`` leaves                     n/a        10.82
``sg13g2_inv_2`` leaves                     4.28       9.52
inverters only, ``sg13g2_inv_4`` leaves     n/a        10.98
clusters of at most 30 um                   5.36       n/a
buffers of drive 2 and 4 only               5.78       n/a
==========================================  =========  =========

The worst register clock slew with ``sg13g2_inv_2`` leaves was 0.112 ns
(tile) and 0.100 ns (top) at the typical corner, against a limit of 0.15 ns.
The tile's own latency rose by 0.06 ns, so the top's clock balance takes
1.12 ns for it instead of 1.06 ns (top run 29).

SRAM clock edges
----------------

The power check prices each SRAM clock edge by the states of ``A_MEN``,
``A_WEN`` and ``A_REN``, and takes those three pins as independent. In the
wrappers a write comes only with a select, and ``A_REN`` was the inverse
of ``A_WEN``, so release 2.1's figure was 0.80 mW low. With ``A_REN`` now
the select without ``A_WEN``, independence makes a read look three times
rarer than it is, and the check reads the ten macros at 3.08 mW where the
states that the logic gives come to 8.19 mW. The true saving of the change
is 0.42 mW. ``scripts/power_breakdown.py`` prices the edges both ways and
prints the corrected total (an estimate):

===========  ==========  =================
layout       power_mw    SRAM edges as the
                         logic gives them
===========  ==========  =================
release 2.1  139.75      140.55
top run 28   115.26      120.37
===========  ==========  =================

The goal is met on both figures, and the release claims only the
corrected saving of the SRAM change.

Hold and repair cells
---------------------

Top run 28 has 5,508 hold cells against release 2.1's 2,788, for 0.39 mW
against 0.29 mW. Following each chain of hold cells to its load, 1,745
chains end on a flip-flop's scan input (348 in release 2.1) and 772 on a
data input (215). The chains are stitched by place, so a shift path often
runs from a register behind one gate to one behind another, or to a free
one, and the hold repair of the shift mode pads those paths. Ordering the
chains by clock branch would take most of them out, but at 0.1 mW it was
left for later. Repair buffers fell from 4,447 to 3,817 (1.23 to 1.07 mW).
Sizing down on paths with slack after routing was not built: the top's
logic and repair cells draw 2.2 mW and a tile's logic 1.8 mW, so it could
give a few tenths of a mW at most, and the goal was met without it.

Mutants and bench time
----------------------

==========================================  =============  ========  ========
RTL                                         bench (s)      all       control
==========================================  =============  ========  ========
release 2.1 (top)                           41.1           26 of 30  19 of 20
release 2.1 with ECO 2 (top)                39.4 to 44.5   27 of 30  19 of 20
log, stream, merge, smoothing gates (top)   44.0           25 of 30  19 of 20
feed, subtraction, register gates (top)     40.5           26 of 30  19 of 20
tile minimum gates (tile)                   41.6           27 of 30  17 of 20
all levers (top)                            33.6           26 of 30  19 of 20
all levers (tile)                           35.1           28 of 30  17 of 20
==========================================  =============  ========  ========

The bench times were taken on a machine shared with other runs and vary by
a few seconds between identical runs. The draw moves with every edit. The
first set of top gates alone fell to 25 of 30, below the bar of 26: the
draw landed on the test pin of a new gate stuck at 0, which only scan shift
would show, and a mutant in ``match_feed`` that release 2.1 proved harmless
in 1.3 s was no longer settled in the prover's time. With all levers the
top catches 26 of 30, exactly the bar. Its survivors are the test pin of a
gate stuck at 0, ``test_mode`` stuck at 1 at a tile's reset bypass, a block
bank's read select stuck at 1 and ``min_found`` in a tile's running minimum
never reset. None of them changes an output that the bench can see.

What was not run
----------------

Sizing down after routing, chain ordering by clock branch and an antenna
fix at the clock taps were not built. The strict antenna reading of top
run 28 gives a highest ratio of 199.64 with no marker, above the aim of
190.
