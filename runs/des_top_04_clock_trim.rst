Top runs 5 to 10: skew across the hierarchy and the clock trim
==============================================================

Run 5 rebuilt run 4's commit on a new machine, with the same tile, and ran
flat timing over both levels' final netlists and parasitics
(``make flat-timing``), which sign-off does not do: it times the top with
the tile's Liberty view. The skew to every flip-flop and SRAM clock pin,
tiles included, missed the 0.6 ns limit::

    FAIL  skew clk                     0.710 ns, limit 0.6 ns (earliest u_vector1.u_macro/A_CLK, latest u_tile0/... ref_value[4]$_DFF_P_/CLK)
    info    SRAMs                      3.051 to 3.218 ns over 10 sinks
    info    top registers              3.261 to 3.683 ns over 4056 sinks
    info    u_tile0                    3.674 to 3.761 ns over 3055 sinks

Causes
------

Sorted by group, the slow-corner arrivals showed three faults:

- The 256 registers behind the four clock gates in ``match_feed`` came at
  3.45 to 3.68 ns, against 3.26 to 3.45 ns for the ungated ones. The clock
  stage hangs each gate on the register tree, and for two gates no net
  within reach was early enough; for another, the rule that prefers a net
  from above chose one 0.43 ns late over one 0.08 ns early.
- The tiles came 0.35 ns after the top's registers. The clock stage
  balanced them on placement estimates, which put the top's registers
  0.22 ns and the tiles 0.12 ns later than the routed, extracted design,
  and the last balancing step overshot by one delay cell.
- With the top's own spread at 0.42 ns and the SRAMs 0.3 ns ahead of it,
  no balance of the tiles alone could meet 0.6 ns.

Fixes
-----

Run 6 moved each clock gate to the head of the register tree with delay
cells of its own, and balanced the tiles in small steps at the end. On
estimates everything met; routed, the skew was 0.731 ns, since the wires
from the head to the window gates, which run round the SRAMs, came out up
to 0.6 ns slower than estimated, and five SRAM leads left their band.

Run 7 added the trim after detailed routing (``flow/des_top/clock_trim.tcl``,
described in the flow's README): the clock stage aims the tiles, the gates'
registers and the SRAM clocks early, and the route stage measures each on
the extracted design and adds small buffers, or takes one of a branch's
own delay cells out, in rounds of an engineering change with every other
cell locked. SRAMs that no tree net can serve early enough move to the head
like the gates. Flat skew fell to 0.411 ns, but flat hold failed at the
SRAMs' data inputs (-0.139 ns, TNS -2.48 ns), because the moved SRAM clocks
were later than the hold repair at global route had counted on.

Run 8 repaired hold once more after the trim, on the extracted design at
both corners (1,002 buffers, 112 cells resized, routed incrementally).
Flat timing passed, and sign-off failed on one pin::

    FAIL  electrical   13 of 19 items passed
            fail fanout/func/slow_1p08V_125C: 1 pins over; worst clock_register_trim11656/X 9 (at most 8)

The buffer at the head drove the register tree, four gates and four SRAMs.
Run 9 hangs the gates and the moved SRAMs on two tap buffers beside the
root buffer, whichever has fewer loads. Its sign-off stopped in eight
checks because a tap buffer and its net had one name (``clock_tap_0``),
which Yosys does not read; run 10 names the buffers ``clock_tap_buffer_N``.

Run 10 gave ``SIGNOFF PASS des_top: 30 passed``, and every own script
passed on its layout.

==================================  ==============  ==============  ==============
figure                              run 5           run 7           run 10
==================================  ==============  ==============  ==============
flat skew clk, slow                 0.710 ns        0.411 ns        0.461 ns
flat insertion delay clk, slow      3.05 to 3.76    2.99 to 3.40    2.90 to 3.36
flat SRAMs, slow                    3.05 to 3.22    2.99 to 3.09    2.90 to 3.04
flat top registers, slow            3.26 to 3.68    3.24 to 3.40    3.20 to 3.35
flat tiles, slow                    3.67 to 3.76    3.23 to 3.32    3.27 to 3.36
SRAM leads, flat, slow              0.21 to 0.30    0.26 to 0.33    0.26 to 0.36
flat setup, slow                    +0.713 ns       +0.713 ns       +0.707 ns
flat hold, fast                     -0.000 ns       -0.139 ns       +0.018 ns
sign-off setup, slow, func          not run         not run         +0.981 ns
sign-off hold, fast                 not run         not run         +0.063 ns
cell area (sign-off)                not run         not run         492,270 um2
power (workload, typical)           not run         not run         119.9 mW
==================================  ==============  ==============  ==============

Run 10's flat timing reads the tile's sign-off netlist and parasitics;
runs 5 and 7 read the tile flow's own. The flat hold of run 5 ended on the
``m_axis_tdata`` outputs, whose budget counts from the register that lies
nearest the mean clock arrival; in the flat view that mean took in the
late tiles. In run 10 the tightest flat hold is inside the top.
The sign-off hold figure is the worst of both modes (shift, at
``u_axil_reset``); functional hold at the fast corner is +0.143 ns.
