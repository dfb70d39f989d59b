ECO runs 1 to 3: the weight hold on release 1.0's top
=====================================================

ECO 1 adds ``CTRL.weight_hold`` to the routed top of release 1.0 (top run
19 on tile run 5). Each run below is ``make LEVEL=des_top ECO=weight_hold``
from the same released database, followed by the ECO configuration's
sign-off run (``signoff/des_top_weight_hold.toml``). The ECO stage itself
takes about 10 seconds, since only the touched nets are routed again.

Run 1: the first plan
---------------------

The first plan took one layout net for each value that the patched cones
need and drew its values evenly. It copied 65 gates and the register,
and the ECO stage removed the 80 gates left dead. Two things failed in the
sign-off run besides the bench, whose ``registers`` case still expected
release 1.0's read-back of ``CTRL``::

    fail fanout/func/slow_1p08V_125C: 4 pins over; worst _19725_/Y 25 (at most 8), _18542_/X 9 (at most 8)
    fail nets_rerouted: 291 (at most 220)

The plan had put 17 new loads on ``_02616_``, a net whose released loads
already reached the limit. The bound of 220 nets had been set from the
patch's cone before the ECO's first sign-off run. It counted the 145 nets at the new cells' pins
and left 75 for the nets of the removed gates, but the released cone that
the ECO replaces goes with 80 nets of its own, and 25 more nets lose a load.
The router also moved the wires of 41 nets that the ECO did not touch,
without changing their connections. Holding those nets did not stop it.

The frozen check also failed at first, because the removed gates count as
changes of placement. They are now named in ``frozen.except``, with the new
register.

Run 2: fan-out
--------------

The plan now counts the loads that each layout net keeps and takes the net
of a value with the most room. A net that is still loaded past 8 gets
buffers for its new loads, and where its released loads leave no room for
them, some of those move onto the buffers too. The equivalence check then
failed::

    1 of 4213 registers' next states differ from the synthesised netlist: u_reg_file.link_rdata[3]

With the choice by room, the plan took ``_01444_`` for a net of the
register decode. The two agree on all 4,096 even draws, since they differ
only when the 10 command address bits are all 0. The new register also sat
on a clock leaf that already had 8 sinks.

Run 3: biased draws
-------------------

The draws now come in eight blocks of 1,024 with shares of ones from 1/128
to 31/32, and the plan then picks ``_01416_``, as the first plan did. The
new register takes the nearest leaf of the same tree with room for one more
sink (``clknet_leaf_208`` in place of ``clknet_leaf_209``). The plan copies
59 gates and adds 4 fan-out buffers, which take 3 released loads. The
sign-off run passed and was recorded::

    SIGNOFF PASS des_top_weight_hold: 31 passed; not applicable: rebuilt, faults, record
    figures: cells_added=64 cells_removed=79 cells_resized=0 cells_moved=0 nets_rerouted=268

The nets rerouted are 64 new nets, 101 released nets with new or lost
connections, the 79 nets of the removed gates, and 24 nets that the router
moved aside. The bound of 300 is the corrected estimate from the cone, about
250 nets that the ECO must route or remove and a fifth more for the router,
and it was set after run 1 had measured 291. The bound of 80 cells and the
0 cells moved are as first set.

=================================  ===========  ===============
figure                             release 1.0  ECO run 3
=================================  ===========  ===============
setup, slow, func (ns)             +1.141       +0.824
setup, fast, func (ns)             +2.664       +2.664
hold, slow, func (ns)              +0.384       +0.384
hold, fast, func (ns)              +0.135       +0.136
hold, worst of both modes (ns)     +0.128       +0.128
weight loop setup, slow / fast     +1.340 /     +0.564 /
(ns)                               +4.605       +4.329
weight loop hold, slow / fast      +0.876 /     +0.897 /
(ns)                               +0.319       +0.320
flat setup, slow / hold, fast      +0.499 /     +0.499 /
(ns)                               +0.086       +0.086
flat skew of ``clk`` (ns)          0.464        0.464
placed cells                       29,522       29,507
cell area (um2)                    498,069      498,093
power (mW)                         119.97       119.98
=================================  ===========  ===============

The hold term costs the loop 0.78 ns at the slow corner in the loop report.
The worst loop paths, into ``w[13]``, now end in the ECO's gates, which are
drive strength 1 and were not repaired. The sign-off run's worst setup path
is now in the loop as well (``u_subtract.correction[1]`` to ``w[13]``,
+0.824 ns), where the loop report, on both levels' netlists with the
sign-off parasitics, reads +0.564 ns. Every other path keeps its released
timing.

Also run on the ECO's layout and passing: flat timing (insertion delay
3.344 to 3.808 ns, SRAM leads 0.269 to 0.333 ns, tile latency 1.163 ns),
the strict antenna reading (no marker, highest ratio 199.85), the scan
shift through all 24 chains (chain 18 is 581 flip-flops long), the
four-state reset check on the final netlist and utilization (52.9% at the
start).
